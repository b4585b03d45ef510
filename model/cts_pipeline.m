-- Tracker, arbiter and sequencer of one channel, one rule per clk_core edge

const
  DIES: 2;
  WINDOW: 2;
  BEHIND: 1;
  PAGE_DEPTH: 2;
  ENTRIES: 3;
  DEADLINES: 2;
  LAST_SEGMENT: 1;
  COMMIT_LIMIT: 3;
  LINE_SLOTS: 2;
  PAGE_SLOTS: 2;

  -- clk_core cycles from one grant to the next; the failure runs lower it
  SPACING: 8;
  PROGRESS_BOUND: (SPACING > 4 ? SPACING - 1 : 3);

  -- Broken variant for a failure run: 1 makes the die key take the newer of
  -- two window lines with equal deadlines.
  NEWEST_ON_TIE: 0;

type
  Die: 0..DIES-1;
  Id: scalarset(ENTRIES);
  Deadline: 0..DEADLINES-1;
  Segment: 0..LAST_SEGMENT;
  Position: 0..WINDOW-1;

  Request: record
    used: boolean;
    die: Die;
    page: boolean;
    deadline: Deadline;
    last: Segment;
  end;

  -- a candidate as it travels down the arbiter
  Pick: record
    valid: boolean;
    id: Id;
    segment: Segment;
  end;

  Unit: record
    id: Id;
    segment: Segment;
    page: boolean;
    last: boolean;
  end;

  Update: record
    valid: boolean;
    late: boolean;
    die: Die;
    id: Id;
    segment: Segment;
    page: boolean;
  end;

var
  -- request table, written at arrival
  table: array[Id] of Request;

  -- die tracker
  window: array[Die] of array[Position] of Id;
  window_count: array[Die] of 0..WINDOW;
  behind: array[Die] of array[0..BEHIND-1] of Id;
  behind_count: array[Die] of 0..BEHIND;
  pages: array[Die] of array[0..PAGE_DEPTH-1] of Id;
  page_count: array[Die] of 0..PAGE_DEPTH;
  page_next: array[Die] of Segment;
  pending: array[Die] of 0..ENTRIES;

  -- arbiter: key, 16 to 4 (here 2 to 1), 4 to 1, grant
  key: array[Die] of Pick;
  reduced: Pick;
  final: Pick;
  spacing_count: 0..SPACING-1;

  -- grant to tracker update, one or two cycles
  update_early: Update;
  update_late: Update;

  -- sequencer and slots
  committed: array[0..COMMIT_LIMIT-1] of Unit;
  committed_count: 0..COMMIT_LIMIT;
  line_credit: 0..LINE_SLOTS;
  page_credit: 0..PAGE_SLOTS;

  -- checker state: the order-of-service winner seen at the key stage, carried
  -- beside the arbiter, and the next segment each request may be granted
  expected_key: Pick;
  expected_reduced: Pick;
  expected_final: Pick;
  granted_next: array[Id] of 0..LAST_SEGMENT+1;
  waiting: 0..SPACING+3;

-- order of service: earliest deadline, line before page, lower die, oldest
-- in the window

function Before(a_deadline: Deadline; a_page: boolean; a_die: Die; a_position: Position;
                b_deadline: Deadline; b_page: boolean; b_die: Die; b_position: Position): boolean;
begin
  if a_deadline != b_deadline then
    return a_deadline < b_deadline;
  elsif a_page != b_page then
    return !a_page;
  elsif a_die != b_die then
    return a_die < b_die;
  else
    return a_position < b_position;
  end;
end;

function SpecWinner(): Pick;
var
  best: Pick;
  best_page: boolean;
  best_die: Die;
  best_position: Position;
  candidate: Id;
begin
  best.valid := false;
  for d: Die do
    for p: Position do
      if p < window_count[d] & line_credit > 0 then
        candidate := window[d][p];
        if !best.valid then
          best.valid := true;
        elsif !Before(table[candidate].deadline, false, d, p,
                      table[best.id].deadline, best_page, best_die, best_position) then
          candidate := best.id;
        end;
        if candidate = window[d][p] then
          best.id := candidate;
          best.segment := 0;
          best_page := false;
          best_die := d;
          best_position := p;
        end;
      end;
    end;
    if page_count[d] > 0 & page_credit > 0 then
      candidate := pages[d][0];
      if !best.valid then
        best.valid := true;
      elsif !Before(table[candidate].deadline, true, d, 0,
                    table[best.id].deadline, best_page, best_die, best_position) then
        candidate := best.id;
      end;
      if candidate = pages[d][0] then
        best.id := candidate;
        best.segment := page_next[d];
        best_page := true;
        best_die := d;
        best_position := 0;
      end;
    end;
  end;
  return best;
end;

-- arbiter stages as the design builds them

function DieKey(d: Die): Pick;
var k: Pick;
begin
  k.valid := false;
  if line_credit > 0 then
    for p: Position do
      if p < window_count[d] then
        if !k.valid then
          k.valid := true;
          k.id := window[d][p];
          k.segment := 0;
        elsif table[window[d][p]].deadline < table[k.id].deadline
            | (NEWEST_ON_TIE = 1 & table[window[d][p]].deadline = table[k.id].deadline) then
          k.id := window[d][p];
        end;
      end;
    end;
  end;
  if page_count[d] > 0 & page_credit > 0 then
    if !k.valid then
      k.valid := true;
      k.id := pages[d][0];
      k.segment := page_next[d];
    elsif table[pages[d][0]].deadline < table[k.id].deadline then
      k.id := pages[d][0];
      k.segment := page_next[d];
    end;
  end;
  return k;
end;

function Reduce(): Pick;
var r: Pick;
begin
  r.valid := false;
  for d: Die do
    if key[d].valid then
      if !r.valid then
        r := key[d];
      elsif table[key[d].id].deadline < table[r.id].deadline
          | (table[key[d].id].deadline = table[r.id].deadline
             & !table[key[d].id].page & table[r.id].page) then
        r := key[d];
      end;
    end;
  end;
  return r;
end;

-- tracker

procedure RemoveLine(d: Die; id: Id);
var found: boolean;
begin
  found := false;
  for p: Position do
    if p < window_count[d] then
      if window[d][p] = id then
        found := true;
      end;
      if found & p + 1 < window_count[d] then
        window[d][p] := window[d][p+1];
      end;
    end;
  end;
  assert found "granted line is not in its window";
  window_count[d] := window_count[d] - 1;
  undefine window[d][window_count[d]];

  -- refill from the queue behind
  if behind_count[d] > 0 then
    window[d][window_count[d]] := behind[d][0];
    window_count[d] := window_count[d] + 1;
    for b: 0..BEHIND-1 do
      if b + 1 < behind_count[d] then
        behind[d][b] := behind[d][b+1];
      end;
    end;
    behind_count[d] := behind_count[d] - 1;
    undefine behind[d][behind_count[d]];
  end;
end;

procedure ApplyUpdate(u: Update);
begin
  if u.page then
    assert page_count[u.die] > 0 & pages[u.die][0] = u.id "granted page is not the head";
    if u.segment = table[u.id].last then
      for i: 0..PAGE_DEPTH-1 do
        if i + 1 < page_count[u.die] then
          pages[u.die][i] := pages[u.die][i+1];
        end;
      end;
      page_count[u.die] := page_count[u.die] - 1;
      undefine pages[u.die][page_count[u.die]];
      page_next[u.die] := 0;
    else
      page_next[u.die] := u.segment + 1;
    end;
  else
    RemoveLine(u.die, u.id);
  end;
end;

function CommittedKind(page: boolean): 0..COMMIT_LIMIT;
var count: 0..COMMIT_LIMIT;
begin
  count := 0;
  for c: 0..COMMIT_LIMIT-1 do
    if c < committed_count then
      if committed[c].page = page then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function UsedOnDie(d: Die): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for i: Id do
    if table[i].used then
      if table[i].die = d then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The PHY returns a command's first beat at least 8 clk_core cycles after
-- the grant, so the tracker update of that grant has always been applied.
function OldestSettled(): boolean;
begin
  return committed_count > 0
    & !(update_early.valid & update_early.id = committed[0].id & update_early.segment = committed[0].segment)
    & !(update_late.valid & update_late.id = committed[0].id & update_late.segment = committed[0].segment);
end;

function Queued(i: Id): 0..3;
var count: 0..3;
begin
  count := 0;
  for d: Die do
    for p: Position do
      if p < window_count[d] then
        if window[d][p] = i then
          count := count + 1;
        end;
      end;
    end;
    for b: 0..BEHIND-1 do
      if b < behind_count[d] then
        if behind[d][b] = i then
          count := count + 1;
        end;
      end;
    end;
    for q: 0..PAGE_DEPTH-1 do
      if q < page_count[d] then
        if pages[d][q] = i then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function UpdatePending(i: Id): boolean;
begin
  return (update_early.valid & update_early.id = i) | (update_late.valid & update_late.id = i);
end;

function InFlight(i: Id): boolean;
begin
  return exists c: 0..COMMIT_LIMIT-1 do c < committed_count & committed[c].id = i & committed[c].last end;
end;

function Eligible(): boolean;
begin
  return exists d: Die do
    (window_count[d] > 0 & line_credit > 0) | (page_count[d] > 0 & page_credit > 0)
  end;
end;

function FreeId(): Pick;
var r: Pick;
begin
  r.valid := false;
  for i: Id do
    if !r.valid & !table[i].used then
      r.valid := true;
      r.id := i;
    end;
  end;
  return r;
end;

startstate
begin
  undefine table;
  for i: Id do
    table[i].used := false;
    granted_next[i] := 0;
  end;
  undefine window;
  undefine behind;
  undefine pages;
  for d: Die do
    window_count[d] := 0;
    behind_count[d] := 0;
    page_count[d] := 0;
    page_next[d] := 0;
    pending[d] := 0;
    undefine key[d];
    key[d].valid := false;
  end;
  undefine reduced;
  reduced.valid := false;
  undefine final;
  final.valid := false;
  spacing_count := 0;
  undefine update_early;
  update_early.valid := false;
  undefine update_late;
  update_late.valid := false;
  undefine committed;
  committed_count := 0;
  line_credit := LINE_SLOTS;
  page_credit := PAGE_SLOTS;
  waiting := 0;
  undefine expected_key;
  expected_key.valid := false;
  undefine expected_reduced;
  expected_reduced.valid := false;
  undefine expected_final;
  expected_final.valid := false;
end;

-- One clk_core edge. Inputs: a new request (arrive, its die, kind, deadline
-- and last segment), whether this grant's tracker update is late, and whether
-- the PHY finishes its oldest command. The slot of a finished unit is
-- returned in the same edge.

ruleset arrive: boolean; die: Die; page: boolean; deadline: Deadline; last: Segment;
        late: boolean; finish: boolean do
  rule "clk_core edge"
    (arrive | (die = 0 & !page & deadline = 0 & last = 0))
    & (page | last = 0)
    & (!late | (final.valid & spacing_count = 0 & committed_count < COMMIT_LIMIT))
    & (!finish | OldestSettled())
  ==>
  var
    next_key: array[Die] of Pick;
    next_reduced: Pick;
    next_expected_key: Pick;
    grant: boolean;
    u: Unit;
    g: Update;
    slot: Pick;
  begin
    -- arbiter stages from the registers before the edge
    for d: Die do
      next_key[d] := DieKey(d);
    end;
    next_expected_key := SpecWinner();
    next_reduced := Reduce();

    grant := final.valid & spacing_count = 0 & committed_count < COMMIT_LIMIT;

    -- bounded progress: a candidate that can be granted waits at most for
    -- the spacing or for the arbiter's latency
    if grant | !Eligible() | committed_count = COMMIT_LIMIT then
      waiting := 0;
    else
      waiting := waiting + 1;
      assert waiting <= PROGRESS_BOUND "a grantable candidate waits too long";
    end;
    if grant then
      assert expected_final.valid & expected_final.id = final.id & expected_final.segment = final.segment
        "grant breaks the order of service seen at the key stage";
      assert table[final.id].used "grant of a free table entry";
      assert granted_next[final.id] = final.segment "unit granted twice or out of order";
      granted_next[final.id] := granted_next[final.id] + 1;

      u.id := final.id;
      u.segment := final.segment;
      u.page := table[final.id].page;
      u.last := (final.segment = table[final.id].last);

      g.valid := true;
      g.late := late;
      g.die := table[final.id].die;
      g.id := final.id;
      g.segment := final.segment;
      g.page := u.page;

      if u.page then
        assert page_credit > 0 "page slot credit below zero";
        page_credit := page_credit - 1;
      else
        assert line_credit > 0 "line slot credit below zero";
        line_credit := line_credit - 1;
      end;
    end;

    -- tracker updates, older first
    if update_late.valid then
      ApplyUpdate(update_late);
    end;
    undefine update_late;
    update_late.valid := false;
    if update_early.valid then
      if update_early.late then
        update_late := update_early;
      else
        ApplyUpdate(update_early);
      end;
    end;
    undefine update_early;
    update_early.valid := false;
    if grant then
      update_early := g;
    end;

    -- PHY finishes the oldest committed unit
    if finish then
      if committed[0].page then
        page_credit := page_credit + 1;
      else
        line_credit := line_credit + 1;
      end;
      if committed[0].last then
        pending[table[committed[0].id].die] := pending[table[committed[0].id].die] - 1;
        undefine table[committed[0].id];
        table[committed[0].id].used := false;
        granted_next[committed[0].id] := 0;
      end;
      for i: 0..COMMIT_LIMIT-1 do
        if i + 1 < committed_count then
          committed[i] := committed[i+1];
        end;
      end;
      committed_count := committed_count - 1;
      undefine committed[committed_count];
    end;
    if grant then
      committed[committed_count] := u;
      committed_count := committed_count + 1;
    end;

    -- a new request enters its die's queues after the update
    slot := FreeId();
    if arrive & slot.valid then
      if (page & page_count[die] < PAGE_DEPTH)
         | (!page & window_count[die] + behind_count[die] < WINDOW + BEHIND) then
        table[slot.id].used := true;
        table[slot.id].die := die;
        table[slot.id].page := page;
        table[slot.id].deadline := deadline;
        table[slot.id].last := last;
        pending[die] := pending[die] + 1;
        if page then
          pages[die][page_count[die]] := slot.id;
          page_count[die] := page_count[die] + 1;
        elsif window_count[die] < WINDOW then
          window[die][window_count[die]] := slot.id;
          window_count[die] := window_count[die] + 1;
        else
          behind[die][behind_count[die]] := slot.id;
          behind_count[die] := behind_count[die] + 1;
        end;
      end;
    end;

    -- arbiter registers
    if grant then
      spacing_count := SPACING - 1;
    elsif spacing_count > 0 then
      spacing_count := spacing_count - 1;
    end;
    final := reduced;
    expected_final := expected_reduced;
    reduced := next_reduced;
    expected_reduced := expected_key;
    key := next_key;
    expected_key := next_expected_key;
  end;
end;

-- properties

invariant "every entry is queued once, or granted in full and in flight"
  forall i: Id do
    table[i].used
      -> (Queued(i) = 1 & !InFlight(i)) | (InFlight(i) & (Queued(i) = 0 | UpdatePending(i)))
  end;

invariant "credits within their reset values"
  line_credit + CommittedKind(false) = LINE_SLOTS
  & page_credit + CommittedKind(true) = PAGE_SLOTS;

invariant "pending counts match the table"
  forall d: Die do
    pending[d] = UsedOnDie(d)
  end;
