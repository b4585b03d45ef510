-- Page-register protocol between the FTL and one channel

const
  PLANES: 2;
  TAGS: 3;
  ENTRIES: 2;
  PAGE_SHARE: 1;
  LINE_DEPTH: 1;
  PAGE_DEPTH: 1;
  COMMIT_DEPTH: 2;
  LINE_SLOTS: 1;
  PAGE_SLOTS: 1;
  RESPONSE_DEPTH: 1;
  LAST_SEGMENT: 1;

  -- Broken variant for the failure run: 1 counts a request as finished when
  -- its last unit is granted instead of when its last beat leaves the PHY.
  EARLY_RELEASE: 0;

  -- 1 lets the FTL clear and set the channel's CHANNEL_ENABLE bit.
  CHANNEL_CONFIG: 0;

type
  Plane: scalarset(PLANES);
  Tag: scalarset(TAGS);
  Entry: scalarset(ENTRIES);
  Segment: 0..LAST_SEGMENT;

  PacketKind: enum { P_LOAD, P_UNLOAD, P_LINE, P_PAGE, P_BAD_KIND, P_BAD_CONFIG, P_ENABLE, P_DISABLE };
  PlaneState: enum { S_EMPTY, S_LOADED, S_UNLOADING };
  View: enum { V_FREE, V_LOADED, V_UNLOADING, V_RELOAD };
  ResponseKind: enum { R_RELEASE, R_REJECT, R_ERROR };
  Code: enum { C_NONE, C_NOT_LOADED, C_NO_DIE, C_FULL, C_RANGE, C_BAD_KIND, C_LOADED, C_BAD_CONFIG };
  Expect: enum { E_ACCEPT, E_NOT_LOADED, E_NO_DIE, E_RANGE, E_EITHER };

  Packet: record
    valid: boolean;
    kind: PacketKind;
    missing_die: boolean;
    plane: Plane;
    last: Segment;
    in_range: boolean;
    tag: Tag;
    index: Entry;
  end;

  Event: record
    valid: boolean;
    kind: ResponseKind;
    code: Code;
    missing_die: boolean;
    plane: Plane;
    index: Entry;
  end;

  Response: record
    kind: ResponseKind;
    code: Code;
    missing_die: boolean;
    plane: Plane;
    tag: Tag;
  end;

  Request: record
    index: Entry;
    plane: Plane;
    last: Segment;
    next: Segment;
  end;

  Unit: record
    index: Entry;
    segment: Segment;
    last: boolean;
    page: boolean;
    plane: Plane;
  end;

  TableEntry: record
    used: boolean;
    tag: Tag;
    page: boolean;
  end;

  TagState: record
    outstanding: boolean;
    expect: Expect;
    page: boolean;
    plane: Plane;
    last: Segment;
    next: Segment;
  end;

var
  -- FTL
  view: array[Plane] of View;
  tags: array[Tag] of TagState;
  expect_loaded: array[Plane] of 0..1;
  expect_not_loaded: array[Plane] of 0..1;
  expect_no_die: 0..1;
  expect_link_error: Code;

  -- ingress and request table
  link: Packet;
  table: array[Entry] of TableEntry;
  enabled: boolean;

  -- partition
  plane_state: array[Plane] of PlaneState;
  pending: array[Plane] of 0..ENTRIES;
  lines: array[0..LINE_DEPTH-1] of Request;
  line_count: 0..LINE_DEPTH;
  pages: array[0..PAGE_DEPTH-1] of Request;
  page_count: 0..PAGE_DEPTH;
  committed: array[0..COMMIT_DEPTH-1] of Unit;
  committed_count: 0..COMMIT_DEPTH;
  event: Event;

  -- reassembly and response link
  line_credit: 0..LINE_SLOTS;
  page_credit: 0..PAGE_SLOTS;
  line_done: array[0..LINE_SLOTS-1] of Unit;
  line_done_count: 0..LINE_SLOTS;
  page_done: array[0..PAGE_SLOTS-1] of Unit;
  page_done_count: 0..PAGE_SLOTS;
  responses: array[0..RESPONSE_DEPTH-1] of Response;
  response_count: 0..RESPONSE_DEPTH;

-- queue helpers

procedure PushResponse(r: Response);
begin
  responses[response_count] := r;
  response_count := response_count + 1;
end;

procedure PopResponse();
begin
  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < RESPONSE_DEPTH then
      responses[i] := responses[i+1];
    end;
  end;
  undefine responses[RESPONSE_DEPTH-1];
  response_count := response_count - 1;
end;

procedure PopLine(position: 0..LINE_DEPTH-1);
begin
  for i: 0..LINE_DEPTH-1 do
    if i + 1 < LINE_DEPTH then
      if i >= position then
        lines[i] := lines[i+1];
      end;
    end;
  end;
  undefine lines[LINE_DEPTH-1];
  line_count := line_count - 1;
end;

procedure PopPage();
begin
  for i: 0..PAGE_DEPTH-1 do
    if i + 1 < PAGE_DEPTH then
      pages[i] := pages[i+1];
    end;
  end;
  undefine pages[PAGE_DEPTH-1];
  page_count := page_count - 1;
end;

procedure PushCommitted(u: Unit);
begin
  committed[committed_count] := u;
  committed_count := committed_count + 1;
end;

procedure PopCommitted();
begin
  for i: 0..COMMIT_DEPTH-1 do
    if i + 1 < COMMIT_DEPTH then
      committed[i] := committed[i+1];
    end;
  end;
  undefine committed[COMMIT_DEPTH-1];
  committed_count := committed_count - 1;
end;

procedure SendEvent(kind: ResponseKind; code: Code; missing_die: boolean; plane: Plane);
begin
  event.valid := true;
  event.kind := kind;
  event.code := code;
  event.missing_die := missing_die;
  event.plane := plane;
end;

function PageEntries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if table[e].used & table[e].page then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeEntryExists(): boolean;
begin
  return exists e: Entry do !table[e].used end;
end;

function CommittedOfKind(page: boolean): 0..COMMIT_DEPTH;
var count: 0..COMMIT_DEPTH;
begin
  count := 0;
  for i: 0..COMMIT_DEPTH-1 do
    if i < committed_count then
      if committed[i].page = page then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function FreeTag(t: Tag): boolean;
begin
  return !tags[t].outstanding;
end;

-- FTL side: a REJECT or a unit is checked against what was expected when the
-- request was sent

function RejectAllowed(t: Tag; code: Code): boolean;
begin
  switch code
  case C_FULL:
    return tags[t].expect = E_ACCEPT | tags[t].expect = E_EITHER
         | (tags[t].page & (tags[t].expect = E_NOT_LOADED | tags[t].expect = E_NO_DIE));
  case C_NOT_LOADED:
    return tags[t].expect = E_NOT_LOADED | tags[t].expect = E_EITHER;
  case C_NO_DIE:
    return tags[t].expect = E_NO_DIE;
  case C_RANGE:
    return tags[t].expect = E_RANGE;
  else
    return false;
  end;
end;

function RequestExpect(plane: Plane; in_range: boolean): Expect;
begin
  if !in_range then
    return E_RANGE;
  elsif view[plane] = V_LOADED then
    return E_ACCEPT;
  elsif view[plane] = V_RELOAD then
    return E_EITHER;
  else
    return E_NOT_LOADED;
  end;
end;

startstate
begin
  for p: Plane do
    view[p] := V_FREE;
    expect_loaded[p] := 0;
    expect_not_loaded[p] := 0;
    plane_state[p] := S_EMPTY;
    pending[p] := 0;
  end;
  for t: Tag do
    undefine tags[t];
    tags[t].outstanding := false;
  end;
  expect_no_die := 0;
  expect_link_error := C_NONE;

  undefine link;
  link.valid := false;
  for e: Entry do
    undefine table[e];
    table[e].used := false;
  end;
  enabled := true;

  undefine lines;
  line_count := 0;
  undefine pages;
  page_count := 0;
  undefine committed;
  committed_count := 0;
  undefine event;
  event.valid := false;

  line_credit := LINE_SLOTS;
  page_credit := PAGE_SLOTS;
  undefine line_done;
  line_done_count := 0;
  undefine page_done;
  page_done_count := 0;
  undefine responses;
  response_count := 0;
end;

-- FTL sends

ruleset p: Plane do
  rule "FTL sends LOAD"
    !link.valid & view[p] != V_RELOAD & !(view[p] = V_LOADED & expect_loaded[p] = 1)
  ==>
  begin
    switch view[p]
    case V_FREE:
      view[p] := V_LOADED;
    case V_LOADED:
      expect_loaded[p] := 1;
    case V_UNLOADING:
      -- sent before RELEASE came back, so the answer depends on timing
      view[p] := V_RELOAD;
    end;
    link.valid := true;
    link.kind := P_LOAD;
    link.missing_die := false;
    link.plane := p;
  end;

  rule "FTL sends UNLOAD"
    !link.valid & view[p] != V_RELOAD & !(view[p] != V_LOADED & expect_not_loaded[p] = 1)
  ==>
  begin
    if view[p] = V_LOADED then
      view[p] := V_UNLOADING;
    else
      expect_not_loaded[p] := 1;
    end;
    link.valid := true;
    link.kind := P_UNLOAD;
    link.missing_die := false;
    link.plane := p;
  end;
end;

procedure SendRequest(t: Tag; page: boolean; last: Segment; in_range: boolean);
begin
  tags[t].outstanding := true;
  tags[t].page := page;
  tags[t].last := last;
  tags[t].next := 0;
  link.valid := true;
  link.kind := (page ? P_PAGE : P_LINE);
  link.last := last;
  link.in_range := in_range;
  link.tag := t;
end;

ruleset t: Tag; p: Plane; page: boolean; last: Segment; in_range: boolean do
  rule "FTL sends LINE or PAGE"
    !link.valid & FreeTag(t) & (page | last = 0)
  ==>
  begin
    SendRequest(t, page, last, in_range);
    tags[t].expect := RequestExpect(p, in_range);
    tags[t].plane := p;
    link.missing_die := false;
    link.plane := p;
  end;
end;

ruleset t: Tag; page: boolean; in_range: boolean do
  rule "FTL sends LINE or PAGE for a missing die"
    !link.valid & FreeTag(t)
  ==>
  begin
    SendRequest(t, page, 0, in_range);
    tags[t].expect := (in_range ? E_NO_DIE : E_RANGE);
    link.missing_die := true;
  end;
end;

ruleset unload: boolean do
  rule "FTL sends LOAD or UNLOAD for a missing die"
    !link.valid & expect_no_die = 0
  ==>
  begin
    expect_no_die := 1;
    link.valid := true;
    link.kind := (unload ? P_UNLOAD : P_LOAD);
    link.missing_die := true;
  end;
end;

ruleset config: boolean do
  rule "FTL sends an unknown kind or CONFIG to an unknown address"
    !link.valid & expect_link_error = C_NONE
  ==>
  begin
    expect_link_error := (config ? C_BAD_CONFIG : C_BAD_KIND);
    link.valid := true;
    link.kind := (config ? P_BAD_CONFIG : P_BAD_KIND);
  end;
end;

ruleset on: boolean do
  rule "FTL writes CHANNEL_ENABLE"
    CHANNEL_CONFIG = 1 & !link.valid
  ==>
  begin
    link.valid := true;
    link.kind := (on ? P_ENABLE : P_DISABLE);
  end;
end;

-- die tracker

procedure Track(packet: Packet);
var
  p: Plane;
  q: Request;
begin
  if packet.missing_die then
    event.valid := true;
    event.kind := ((packet.kind = P_LINE | packet.kind = P_PAGE) ? R_REJECT : R_ERROR);
    event.code := C_NO_DIE;
    event.missing_die := true;
    if event.kind = R_REJECT then
      event.index := packet.index;
    end;
  else
    p := packet.plane;
    switch packet.kind
    case P_LOAD:
      if plane_state[p] = S_EMPTY then
        plane_state[p] := S_LOADED;
      else
        SendEvent(R_ERROR, C_LOADED, false, p);
      end;
    case P_UNLOAD:
      if plane_state[p] = S_LOADED then
        plane_state[p] := S_UNLOADING;
      else
        SendEvent(R_ERROR, C_NOT_LOADED, false, p);
      end;
    case P_LINE, P_PAGE:
      if plane_state[p] != S_LOADED then
        SendEvent(R_REJECT, C_NOT_LOADED, false, p);
        event.index := packet.index;
      elsif (packet.kind = P_LINE & line_count = LINE_DEPTH)
          | (packet.kind = P_PAGE & page_count = PAGE_DEPTH) then
        SendEvent(R_REJECT, C_FULL, false, p);
        event.index := packet.index;
      else
        q.index := packet.index;
        q.plane := p;
        q.last := packet.last;
        q.next := 0;
        if packet.kind = P_LINE then
          lines[line_count] := q;
          line_count := line_count + 1;
        else
          pages[page_count] := q;
          page_count := page_count + 1;
        end;
        pending[p] := pending[p] + 1;
      end;
    end;
  end;
end;

-- ingress, with the tracker's step in the same rule: the partition holds the
-- link while its event register is full

rule "ingress answers or forwards the link's packet"
  link.valid
==>
var
  r: Response;
  packet: Packet;
  stall: boolean;
  allocated: boolean;
begin
  stall := false;
  switch link.kind
  case P_BAD_KIND, P_BAD_CONFIG:
    if response_count < RESPONSE_DEPTH then
      r.kind := R_ERROR;
      r.code := (link.kind = P_BAD_KIND ? C_BAD_KIND : C_BAD_CONFIG);
      PushResponse(r);
    else
      stall := true;
    end;
  case P_ENABLE, P_DISABLE:
    enabled := (link.kind = P_ENABLE);
  case P_LINE, P_PAGE:
    if !link.in_range | (link.kind = P_PAGE & PageEntries() >= PAGE_SHARE) then
      if response_count < RESPONSE_DEPTH then
        r.kind := R_REJECT;
        r.code := (link.in_range ? C_FULL : C_RANGE);
        r.missing_die := link.missing_die;
        r.tag := link.tag;
        PushResponse(r);
      else
        stall := true;
      end;
    elsif FreeEntryExists() & !event.valid then
      allocated := false;
      for e: Entry do
        if !table[e].used & !allocated then
          allocated := true;
          table[e].used := true;
          table[e].tag := link.tag;
          table[e].page := (link.kind = P_PAGE);
          packet := link;
          packet.index := e;
          Track(packet);
        end;
      end;
    else
      -- no table entry, or the partition is busy
      stall := true;
    end;
  else
    if event.valid then
      stall := true;
    else
      Track(link);
    end;
  end;
  if !stall then
    undefine link;
    link.valid := false;
  end;
end;

ruleset p: Plane do
  rule "tracker releases an unloaded plane"
    plane_state[p] = S_UNLOADING & pending[p] = 0 & !event.valid
  ==>
  begin
    assert (forall i: 0..LINE_DEPTH-1 do i >= line_count | lines[i].plane != p end)
         & (forall i: 0..PAGE_DEPTH-1 do i >= page_count | pages[i].plane != p end)
         & (forall i: 0..COMMIT_DEPTH-1 do i >= committed_count | committed[i].plane != p end)
      "RELEASE while a unit of the plane has not left the PHY";
    plane_state[p] := S_EMPTY;
    SendEvent(R_RELEASE, C_NONE, false, p);
  end;
end;

-- arbiter and sequencer, with the order of service left free

ruleset i: 0..LINE_DEPTH-1 do
  rule "grant a line"
    enabled & i < line_count & committed_count < COMMIT_DEPTH & line_credit > 0
  ==>
  var u: Unit;
  begin
    u.index := lines[i].index;
    u.segment := 0;
    u.last := true;
    u.page := false;
    u.plane := lines[i].plane;
    if EARLY_RELEASE = 1 then
      pending[u.plane] := pending[u.plane] - 1;
    end;
    PopLine(i);
    PushCommitted(u);
    line_credit := line_credit - 1;
  end;
end;

rule "grant the page head's next segment"
  enabled & page_count > 0 & committed_count < COMMIT_DEPTH & page_credit > 0
==>
var u: Unit;
begin
  u.index := pages[0].index;
  u.segment := pages[0].next;
  u.last := (pages[0].next = pages[0].last);
  u.page := true;
  u.plane := pages[0].plane;
  if u.last then
    if EARLY_RELEASE = 1 then
      pending[u.plane] := pending[u.plane] - 1;
    end;
    PopPage();
  else
    pages[0].next := pages[0].next + 1;
  end;
  PushCommitted(u);
  page_credit := page_credit - 1;
end;

rule "PHY returns the eighth beat of the oldest command"
  committed_count > 0
==>
var u: Unit;
begin
  u := committed[0];
  assert plane_state[u.plane] != S_EMPTY "unit read from a plane that is not loaded";
  assert view[u.plane] != V_FREE "unit read after the FTL received RELEASE";
  if u.last & EARLY_RELEASE = 0 then
    pending[u.plane] := pending[u.plane] - 1;
  end;
  PopCommitted();
  if u.page then
    page_done[page_done_count] := u;
    page_done_count := page_done_count + 1;
  else
    line_done[line_done_count] := u;
    line_done_count := line_done_count + 1;
  end;
end;

-- top: events, reassembly and the decoder

rule "top takes the partition's event"
  event.valid & response_count < RESPONSE_DEPTH
==>
var r: Response;
begin
  r.kind := event.kind;
  r.code := event.code;
  r.missing_die := event.missing_die;
  if !event.missing_die then
    r.plane := event.plane;
  end;
  if event.kind = R_REJECT then
    assert table[event.index].used "REJECT for a free table entry";
    r.tag := table[event.index].tag;
    undefine table[event.index];
    table[event.index].used := false;
  end;
  PushResponse(r);
  undefine event;
  event.valid := false;
end;

ruleset page: boolean do
  rule "decoder takes the oldest complete unit of a kind"
    (page & page_done_count > 0) | (!page & line_done_count > 0)
  ==>
  var
    u: Unit;
    t: Tag;
  begin
    if page then
      u := page_done[0];
      for i: 0..PAGE_SLOTS-1 do
        if i + 1 < PAGE_SLOTS then
          page_done[i] := page_done[i+1];
        end;
      end;
      undefine page_done[PAGE_SLOTS-1];
      page_done_count := page_done_count - 1;
      page_credit := page_credit + 1;
    else
      u := line_done[0];
      for i: 0..LINE_SLOTS-1 do
        if i + 1 < LINE_SLOTS then
          line_done[i] := line_done[i+1];
        end;
      end;
      undefine line_done[LINE_SLOTS-1];
      line_done_count := line_done_count - 1;
      line_credit := line_credit + 1;
    end;

    -- header from the table entry
    assert table[u.index].used "unit for a free table entry";
    assert table[u.index].page = u.page "unit kind differs from its entry";
    t := table[u.index].tag;
    assert tags[t].outstanding "unit for a tag the FTL is not waiting for";
    assert tags[t].expect = E_ACCEPT | tags[t].expect = E_EITHER "unit for a request that should be refused";
    assert tags[t].page = u.page & tags[t].plane = u.plane "unit carries another request's data";
    assert tags[t].next = u.segment "segment out of order";
    assert u.last = (u.segment = tags[t].last) "last flag on the wrong segment";

    if u.last then
      undefine table[u.index];
      table[u.index].used := false;
      undefine tags[t];
      tags[t].outstanding := false;
    else
      tags[t].next := tags[t].next + 1;
    end;
  end;
end;

-- FTL receives

rule "FTL takes a response"
  response_count > 0
==>
var
  r: Response;
  p: Plane;
begin
  r := responses[0];
  PopResponse();
  switch r.kind
  case R_RELEASE:
    p := r.plane;
    assert view[p] = V_UNLOADING | view[p] = V_RELOAD "RELEASE the FTL did not ask for";
    view[p] := (view[p] = V_RELOAD ? V_LOADED : V_FREE);
  case R_REJECT:
    assert tags[r.tag].outstanding "REJECT for a tag the FTL is not waiting for";
    assert tags[r.tag].next = 0 "REJECT after a unit of the request";
    assert RejectAllowed(r.tag, r.code) "REJECT with a code the FTL did not expect";
    undefine tags[r.tag];
    tags[r.tag].outstanding := false;
  case R_ERROR:
    switch r.code
    case C_BAD_KIND, C_BAD_CONFIG:
      assert expect_link_error = r.code "unexpected ERROR BAD_KIND or BAD_CONFIG";
      expect_link_error := C_NONE;
    case C_NO_DIE:
      assert r.missing_die & expect_no_die = 1 "unexpected ERROR NO_DIE";
      expect_no_die := 0;
    case C_LOADED:
      p := r.plane;
      if expect_loaded[p] = 1 then
        expect_loaded[p] := 0;
      else
        -- the early LOAD was judged before the release
        assert view[p] = V_RELOAD "unexpected ERROR LOADED";
        view[p] := V_UNLOADING;
      end;
    case C_NOT_LOADED:
      p := r.plane;
      assert expect_not_loaded[p] = 1 "unexpected ERROR NOT_LOADED";
      expect_not_loaded[p] := 0;
    else
      error "ERROR with an unknown code";
    end;
  end;
end;

-- properties

invariant "every slot is free, committed or complete"
  line_credit + CommittedOfKind(false) + line_done_count = LINE_SLOTS
  & page_credit + CommittedOfKind(true) + page_done_count = PAGE_SLOTS;

invariant "every used table entry belongs to an outstanding tag"
  forall e: Entry do
    !table[e].used | tags[table[e].tag].outstanding
  end;

invariant "a tag holds at most one table entry"
  forall e: Entry do forall f: Entry do
    e = f | !table[e].used | !table[f].used | table[e].tag != table[f].tag
  end end;

liveness "every request completes or is rejected and the table drains"
  !link.valid & !event.valid & response_count = 0
  & committed_count = 0 & line_done_count = 0 & page_done_count = 0
  & (forall e: Entry do !table[e].used end)
  & (forall t: Tag do !tags[t].outstanding end)
  & (forall p: Plane do view[p] != V_UNLOADING & view[p] != V_RELOAD end)
  & (forall p: Plane do expect_loaded[p] = 0 & expect_not_loaded[p] = 0 end)
  & expect_no_die = 0 & expect_link_error = C_NONE;
