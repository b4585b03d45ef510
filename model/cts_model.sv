// Reference model of the channel group, written from the interface specification.
// It follows every packet taken on the FTL link, every PHY command and beat and every
// unit on the decoder bus, and judges each against the rules of the specification.
// Where the bench cannot know an internal time exactly (the time counter, a queue
// that the arbiter may already have drained), the model keeps a range and only fails
// a result that no time in that range allows.
package cts_model_pkg;

  // packet kinds
  localparam int KIND_CONFIG = 1;
  localparam int KIND_LOAD = 2;
  localparam int KIND_UNLOAD = 3;
  localparam int KIND_LINE = 4;
  localparam int KIND_PAGE = 5;

  // response kinds and codes
  localparam int RSP_RELEASE = 1;
  localparam int RSP_REJECT = 2;
  localparam int RSP_ERROR = 3;
  localparam int REJECT_NOT_LOADED = 1;
  localparam int REJECT_NO_DIE = 2;
  localparam int REJECT_FULL = 3;
  localparam int REJECT_RANGE = 4;
  localparam int ERROR_BAD_KIND = 1;
  localparam int ERROR_NO_DIE = 2;
  localparam int ERROR_LOADED = 3;
  localparam int ERROR_NOT_LOADED = 4;
  localparam int ERROR_BAD_CONFIG = 5;

  // sizes
  localparam int CHANNELS = 4;
  localparam int MAX_DIES = 16;
  localparam int PLANES = 4;
  localparam int LINE_QUEUE_DEPTH = 12;
  localparam int LINE_WINDOW = 4;
  localparam int PAGE_QUEUE_DEPTH = 9;
  localparam int TABLE_ENTRIES = 256;
  localparam int LINE_SLOTS = 32;
  localparam int PAGE_SLOTS = 96;
  localparam int COMMITTED = 3;

  // Cycles between a packet on the link and the partition acting on it, and the
  // reset synchronizer's delay, both unknown to the bench. The deadline range of
  // every request is widened by this much.
  localparam int TIME_SLACK_CYCLES = 16;

  // A candidate younger than this (clk_core cycles) is not used as evidence that a
  // grant was out of order outside strict mode, because the arbiter may not have
  // seen it yet and up to 3 units may already be committed.
  localparam int GRANT_HORIZON = 80;

  // A complete unit that has been the oldest of its channel and kind for longer than
  // this (clk_core cycles) must have been a candidate of the output pick.
  localparam int OUTPUT_HORIZON = 48;

  // Slots the bench cannot see: up to 3 grants not yet at the PHY and a unit being
  // picked for the bus. A kind closer to full than this may be passed over.
  localparam int SLOT_MARGIN = 6;

  // dec_clk edges after rst_dec_n rises in which the block may not yet have seen it
  localparam int RELEASE_WINDOW = 3;

  typedef enum int {PLANE_IDLE, PLANE_LOADED, PLANE_UNLOADING} plane_state_t;

  // page-register contents, one number per LOAD that the model accepts
  int unsigned generation [CHANNELS][MAX_DIES][PLANES];
  int unsigned generation_counter = 1;

  function automatic logic [127:0] make_packet(int kind, int channel, int die, int plane, int line,
                                               int last, int budget, int tag, int config_data);
    logic [127:0] packet;
    packet = '0;
    packet[127:124] = 4'(kind);
    packet[121:120] = 2'(channel);
    packet[115:112] = 4'(die);
    packet[109:108] = 2'(plane);
    packet[103:96] = 8'(line);
    packet[87:80] = 8'(last);
    packet[79:64] = 16'(budget);
    packet[63:48] = 16'(tag);
    packet[31:0] = 32'(config_data);
    return packet;
  endfunction

  // Every beat is a bijective mix of its address, beat number and page generation,
  // so a beat of another line, another load or another position never same_address.
  function automatic logic [63:0] beat_data(int channel, int die, int plane, int line, int beat,
                                            int unsigned page_generation);
    logic [63:0] x;
    x = {page_generation[15:0], 16'(channel), 8'(die), 8'(plane), 8'(line), 8'(beat)};
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic int signed24(int value);
    logic [23:0] bits;
    bits = 24'(value);
    return int'($signed(bits));
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CONFIG: return "CONFIG";
      KIND_LOAD: return "LOAD";
      KIND_UNLOAD: return "UNLOAD";
      KIND_LINE: return "LINE";
      KIND_PAGE: return "PAGE";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string response_name(int kind, int code);
    string names [4][6];
    if (kind < 1 || kind > 3 || code < 0 || code > 5) return $sformatf("response %0d/%0d", kind, code);
    names[1] = '{"RELEASE", "RELEASE?", "RELEASE?", "RELEASE?", "RELEASE?", "RELEASE?"};
    names[2] = '{"REJECT 0", "REJECT NOT_LOADED", "REJECT NO_DIE", "REJECT FULL", "REJECT RANGE", "REJECT 5"};
    names[3] = '{"ERROR 0", "ERROR BAD_KIND", "ERROR NO_DIE", "ERROR LOADED", "ERROR NOT_LOADED", "ERROR BAD_CONFIG"};
    return names[kind][code];
  endfunction

  function automatic longint code_bit(int kind, int code);
    return longint'(1) << (kind * 16 + code);
  endfunction

  // no response at all is allowed
  localparam longint SILENT = 64'd1;

  class cts_request;
    int tag;
    int kind;
    int channel;
    int die;
    int plane;
    int line;
    int last;
    int budget;
    int link_seq;
    longint accept_cycle;
    int deadline;
    int slack;
    int unsigned page_generation;

    // progress
    int granted;
    int returned;
    int delivered;
    int index = -1;
    longint finished_edge;
    longint eligible_cycle;
    longint entry_cycle;
    int commands_at_accept;
    bit check_bound;
    bit maybe_rejected;
    bit rejected;
    bit confirmed;
    bit repeat_allowed [int];
    bit repeat_required [int];

    function bit is_line();
      return kind == KIND_LINE;
    endfunction

    function int units();
      return last + 1;
    endfunction

    function string name();
      return $sformatf("%s tag %0d (ch %0d die %0d plane %0d line %0d last %0d budget %0d)",
                       kind_name(kind), tag, channel, die, plane, line, last, budget);
    endfunction
  endclass

  class cts_unit;
    cts_request request;
    int segment;
    longint issue_cycle;
    longint complete_cycle;
    longint head_cycle;
    longint delivered_edge;

    function int line();
      return request.line + segment;
    endfunction
  endclass

  class cts_expect;
    int seq;
    int group;
    int channel;
    int die;
    int plane;
    longint codes;
    int packet_kind;
    cts_request request;
    bit done;

    function bit definite();
      return (codes & SILENT) == 0;
    endfunction
  endclass

  class cts_model;
    int errors;
    int max_errors = 10;
    bit verbose;

    // dies below dies_low are served, dies at or above dies_high are refused
    int dies_low = 8;
    int dies_high = 16;

    // LOAD and UNLOAD to a die between the two may be answered either way
    bit probe_dies;

    // configuration
    int tick_div;
    int channel_enable;
    int page_share;
    longint enable_cycle [CHANNELS];
    longint disable_cycle [CHANNELS];

    // time
    longint cycle;
    real tick_base;
    longint tick_base_cycle;
    int tick_div_changes;
    longint dec_edge;

    // page registers and queues
    plane_state_t plane_state [CHANNELS][MAX_DIES][PLANES];
    int plane_units [CHANNELS][MAX_DIES][PLANES];
    int unload_seq [CHANNELS][MAX_DIES][PLANES];
    cts_request line_queue [CHANNELS][MAX_DIES][$];
    cts_request page_queue [CHANNELS][MAX_DIES][$];
    cts_request requests [int];
    bit old_tags [int];
    int page_entries;

    // units between the PHY and the decoder
    cts_unit issued [CHANNELS][$];
    int beat_count [CHANNELS];
    cts_unit complete [CHANNELS][2][$];
    cts_unit recent [$];
    int slots_used [CHANNELS][2];
    int commands [CHANNELS];
    int index_owner [TABLE_ENTRIES];
    longint last_dec_release_edge = -1000;

    // units that may come again after rst_dec_n stand first in their channel and kind
    int repeats_pending [CHANNELS][2];
    longint repeats_until [CHANNELS][2];

    // responses
    cts_expect expected [$];
    int link_seq;
    int units_delivered;
    int page_units_delivered;
    int repeats_delivered;
    int responses_seen;

    // strict order of service for preloaded queues
    bit strict_order [CHANNELS];

    function new();
      reset_all();
    endfunction

    // A run stops at max_errors, because later checks only repeat the first fault.
    function void fail(string text);
      errors++;
      $display("BENCH FAIL at %t: %s", $realtime, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string text);
      if (verbose) $display("%t model: %s", $realtime, text);
    endfunction

    // reset

    function void reset_all();
      foreach (requests[tag]) old_tags[tag] = 1;
      requests.delete();
      tick_div = 15;
      channel_enable = 4'b1111;
      page_share = 192;
      cycle = 0;
      tick_base = 0.0;
      tick_base_cycle = 0;
      tick_div_changes = 0;
      page_entries = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        repeats_pending[c] = '{0, 0};
        enable_cycle[c] = 0;
        issued[c].delete();
        beat_count[c] = 0;
        complete[c][0].delete();
        complete[c][1].delete();
        slots_used[c][0] = 0;
        slots_used[c][1] = 0;
        for (int d = 0; d < MAX_DIES; d++) begin
          line_queue[c][d].delete();
          page_queue[c][d].delete();
          for (int p = 0; p < PLANES; p++) begin
            plane_state[c][d][p] = PLANE_IDLE;
            plane_units[c][d][p] = 0;
          end
        end
      end
      for (int i = 0; i < TABLE_ENTRIES; i++) index_owner[i] = -1;
      recent.delete();
      expected.delete();
    endfunction

    function void clock();
      cycle++;
    endfunction

    // time

    function real ticks_now();
      return tick_base + real'(cycle - tick_base_cycle) / real'(tick_div + 1);
    endfunction

    function int time_slack();
      return (TIME_SLACK_CYCLES + tick_div) / (tick_div + 1) + 1 + tick_div_changes;
    endfunction

    function void set_tick_div(int value);
      tick_base = ticks_now();
      tick_base_cycle = cycle;
      if (value != tick_div) tick_div_changes++;
      tick_div = value;
    endfunction

    function int time_estimate();
      return int'(longint'(ticks_now()) & 64'hFFFFFF);
    endfunction

    // order of service

    // 1 when a goes before b for every time the bench cannot tell apart. The last tie
    // rule is the lower die inside a channel and the lower channel at the output.
    function bit definitely_before(cts_request a, cts_request b, bit at_output = 0);
      int diff;
      int low;
      int high;
      bit a_wins_tie;
      diff = signed24(a.deadline - b.deadline);
      low = diff - a.slack - b.slack;
      high = diff + a.slack + b.slack;

      // time only moves forward along the link
      if (a.link_seq < b.link_seq && a.budget - b.budget < high) high = a.budget - b.budget;
      if (b.link_seq < a.link_seq && a.budget - b.budget > low) low = a.budget - b.budget;

      if (a.is_line() != b.is_line()) a_wins_tie = a.is_line();
      else if (at_output) a_wins_tie = a.channel < b.channel;
      else if (a.is_line() && a.die == b.die) a_wins_tie = a.link_seq < b.link_seq;
      else a_wins_tie = a.die < b.die;

      if (high < 0) return 1;
      if (high == 0 && a_wins_tie) return 1;
      return 0;
    endfunction

    function void window_lines(int channel, int die, ref cts_request lines [$]);
      lines.delete();
      for (int i = 0; i < line_queue[channel][die].size(); i++) begin
        if (lines.size() < LINE_WINDOW) lines.push_back(line_queue[channel][die][i]);
      end
    endfunction

    function void candidates(int channel, ref cts_request list [$]);
      cts_request lines [$];
      list.delete();
      for (int d = 0; d < MAX_DIES; d++) begin
        window_lines(channel, d, lines);
        foreach (lines[i]) list.push_back(lines[i]);
        if (page_queue[channel][d].size() > 0) list.push_back(page_queue[channel][d][0]);
      end
    endfunction

    function void enter_window(int channel, int die);
      if (line_queue[channel][die].size() >= LINE_WINDOW) begin
        cts_request moved;
        moved = line_queue[channel][die][LINE_WINDOW - 1];
        if (moved.eligible_cycle < cycle) moved.eligible_cycle = cycle;
      end
    endfunction

    // Slots in use: units seen at the PHY and not yet delivered, and delivered units
    // still in their retry window.
    function int slots_busy(int channel, int kind);
      int count;
      count = slots_used[channel][kind];
      foreach (recent[i]) begin
        if (recent[i].request.channel == channel && (recent[i].request.is_line() ? 0 : 1) == kind &&
            dec_edge - recent[i].delivered_edge <= 4) count++;
      end
      return count;
    endfunction

    // the PHY of channel took a command
    function void command(int channel, int die, int plane, int line);
      cts_request list [$];
      cts_request same_address [$];
      cts_request chosen;
      int segment;
      cts_unit unit;

      commands[channel]++;
      last_command_cycle[channel] = cycle;
      if (!channel_enable[channel] && cycle - disable_cycle[channel] > GRANT_HORIZON)
        fail($sformatf("channel %0d issued a command %0d cycles after CHANNEL_ENABLE cleared its bit",
                       channel, cycle - disable_cycle[channel]));

      candidates(channel, list);
      foreach (list[i]) begin
        cts_request r;
        r = list[i];
        if (r.die != die || r.plane != plane) continue;
        if (r.is_line() && r.line == line) same_address.push_back(r);
        if (!r.is_line() && r.line + r.granted == line) same_address.push_back(r);
      end
      if (same_address.size() == 0) begin
        fail($sformatf("channel %0d command die %0d plane %0d line %0d matches no eligible unit (plane %s)",
                       channel, die, plane, line, plane_state[channel][die][plane].name()));
        return;
      end

      // of several units at one address, take the one the rules put first
      chosen = same_address[0];
      foreach (same_address[i]) begin
        if (definitely_before(same_address[i], chosen)) chosen = same_address[i];
      end

      // order check
      foreach (list[i]) begin
        cts_request other;
        bit counts;
        other = list[i];
        if (other == chosen || other.maybe_rejected) continue;
        counts = definitely_before(other, chosen);
        if (!strict_order[channel]) begin
          longint since;
          since = other.eligible_cycle;
          if (enable_cycle[channel] > since) since = enable_cycle[channel];
          if (other.entry_cycle > since) since = other.entry_cycle;
          if (cycle - since < GRANT_HORIZON) counts = 0;
          if (slots_busy(channel, other.is_line() ? 0 : 1) > (other.is_line() ? LINE_SLOTS : PAGE_SLOTS) - SLOT_MARGIN)
            counts = 0;
        end
        if (counts) begin
          fail($sformatf("channel %0d granted %s segment %0d (deadline %0d) before %s (deadline %0d, eligible for %0d cycles, slots in use %0d lines %0d pages, time %0d)",
                         channel, chosen.name(), chosen.is_line() ? 0 : chosen.granted, chosen.deadline,
                         other.name(), other.deadline, cycle - other.eligible_cycle,
                         slots_busy(channel, 0), slots_busy(channel, 1), time_estimate()));
          break;
        end
      end

      if (chosen.check_bound && chosen.granted == 0) begin
        int others;
        others = commands[channel] - 1 - chosen.commands_at_accept;
        if (others > COMMITTED)
          fail($sformatf("%s issued after %0d other commands of its channel, at most %0d allowed",
                         chosen.name(), others, COMMITTED));
        else note($sformatf("%s issued after %0d other commands", chosen.name(), others));
      end

      // take the unit off its queue
      segment = chosen.is_line() ? 0 : chosen.granted;
      chosen.granted++;
      if (chosen.maybe_rejected) confirm(chosen);
      if (chosen.is_line()) begin
        int position;
        position = -1;
        for (int i = 0; i < line_queue[channel][die].size(); i++) if (line_queue[channel][die][i] == chosen) position = i;
        line_queue[channel][die].delete(position);
        enter_window(channel, die);
      end else if (chosen.granted == chosen.units()) begin
        void'(page_queue[channel][die].pop_front());
        if (page_queue[channel][die].size() > 0) page_queue[channel][die][0].eligible_cycle = cycle;
      end

      unit = new();
      unit.request = chosen;
      unit.segment = segment;
      unit.issue_cycle = cycle;
      issued[channel].push_back(unit);
      slots_used[channel][chosen.is_line() ? 0 : 1]++;
      note($sformatf("ch %0d command %s segment %0d", channel, chosen.name(), segment));
    endfunction

    // the PHY of channel returned a beat
    function void beat(int channel);
      cts_unit unit;
      if (issued[channel].size() == 0) begin
        fail($sformatf("channel %0d returned a beat with no command outstanding", channel));
        return;
      end
      beat_count[channel]++;
      if (beat_count[channel] < 8) return;
      beat_count[channel] = 0;
      unit = issued[channel].pop_front();
      unit.complete_cycle = cycle;
      unit.head_cycle = cycle;
      note($sformatf("ch %0d returned %s segment %0d", channel, unit.request.name(), unit.segment));
      unit.request.returned++;
      plane_units[channel][unit.request.die][unit.request.plane]--;
      complete[channel][unit.request.is_line() ? 0 : 1].push_back(unit);
    endfunction

    // FTL link

    function cts_expect add_expect(int group, int channel, int die, int plane, longint codes,
                                   int packet_kind, cts_request request);
      cts_expect e;
      e = new();
      e.seq = link_seq;
      e.group = group;
      e.channel = channel;
      e.die = die;
      e.plane = plane;
      e.codes = codes;
      e.packet_kind = packet_kind;
      e.request = request;
      expected.push_back(e);
      return e;
    endfunction

    // 0 served, 1 refused, 2 cannot tell
    function int die_refused(int die);
      if (die < dies_low) return 0;
      if (die >= dies_high) return 1;
      return 2;
    endfunction

    function void packet(logic [127:0] data);
      int kind;
      int channel;
      int die;
      int plane;
      int line;
      int last;
      int budget;
      int tag;
      kind = int'(data[127:124]);
      channel = int'(data[121:120]);
      die = int'(data[115:112]);
      plane = int'(data[109:108]);
      line = int'(data[103:96]);
      last = int'(data[87:80]);
      budget = int'(data[79:64]);
      tag = int'(data[63:48]);
      link_seq++;
      note($sformatf("link %s ch %0d die %0d plane %0d line %0d last %0d budget %0d tag %0d",
                     kind_name(kind), channel, die, plane, line, last, budget, tag));

      case (kind)
        KIND_CONFIG: config_packet(line, int'(data[31:0]));
        KIND_LOAD: load_packet(channel, die, plane);
        KIND_UNLOAD: unload_packet(channel, die, plane);
        KIND_LINE, KIND_PAGE: request_packet(kind, channel, die, plane, line, last, budget, tag);
        default: void'(add_expect(0, channel, die, plane, code_bit(RSP_ERROR, ERROR_BAD_KIND), kind, null));
      endcase
    endfunction

    function void config_packet(int address, int value);
      case (address)
        0: set_tick_div(value & 8'hFF);
        1: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (value[c] && !channel_enable[c]) enable_cycle[c] = cycle;
            if (!value[c] && channel_enable[c]) disable_cycle[c] = cycle;
          end
          channel_enable = value & 4'hF;
        end
        2: page_share = value & 9'h1FF;
        default: void'(add_expect(0, 0, 0, 0, code_bit(RSP_ERROR, ERROR_BAD_CONFIG), KIND_CONFIG, null));
      endcase
    endfunction

    function void load_packet(int channel, int die, int plane);
      int refused;
      refused = die_refused(die);
      if (refused == 1) begin
        void'(add_expect(1 + channel, channel, die, plane, code_bit(RSP_ERROR, ERROR_NO_DIE), KIND_LOAD, null));
        return;
      end
      if (refused == 2) begin
        if (!probe_dies) fail($sformatf("bench sent LOAD to die %0d before the die count was known", die));
        void'(add_expect(1 + channel, channel, die, plane, code_bit(RSP_ERROR, ERROR_NO_DIE) | SILENT, KIND_LOAD, null));
      end
      if (plane_state[channel][die][plane] != PLANE_IDLE) begin
        longint codes;
        codes = code_bit(RSP_ERROR, ERROR_LOADED);
        if (release_possible(channel, die, plane)) begin
          fail($sformatf("bench sent LOAD to ch %0d die %0d plane %0d while its RELEASE may be in flight",
                         channel, die, plane));
        end
        void'(add_expect(1 + channel, channel, die, plane, codes, KIND_LOAD, null));
        return;
      end
      plane_state[channel][die][plane] = PLANE_LOADED;
      generation[channel][die][plane] = generation_counter;
      generation_counter++;
    endfunction

    function bit release_possible(int channel, int die, int plane);
      return plane_state[channel][die][plane] == PLANE_UNLOADING && plane_units[channel][die][plane] == 0;
    endfunction

    function void unload_packet(int channel, int die, int plane);
      int refused;
      refused = die_refused(die);
      if (refused == 1) begin
        void'(add_expect(1 + channel, channel, die, plane, code_bit(RSP_ERROR, ERROR_NO_DIE), KIND_UNLOAD, null));
        return;
      end
      if (refused == 2) begin
        if (!probe_dies) fail($sformatf("bench sent UNLOAD to die %0d before the die count was known", die));
        void'(add_expect(1 + channel, channel, die, plane, code_bit(RSP_ERROR, ERROR_NO_DIE) | SILENT, KIND_UNLOAD, null));
        if (plane_state[channel][die][plane] == PLANE_LOADED) begin
          plane_state[channel][die][plane] = PLANE_UNLOADING;
          unload_seq[channel][die][plane] = link_seq;
        end
        return;
      end
      if (plane_state[channel][die][plane] != PLANE_LOADED) begin
        void'(add_expect(1 + channel, channel, die, plane, code_bit(RSP_ERROR, ERROR_NOT_LOADED), KIND_UNLOAD, null));
        return;
      end
      plane_state[channel][die][plane] = PLANE_UNLOADING;
      unload_seq[channel][die][plane] = link_seq;
    endfunction

    function void request_packet(int kind, int channel, int die, int plane, int line, int last, int budget, int tag);
      cts_request r;
      longint codes;
      bit accept_possible;
      int refused;
      int queued;
      int in_flight;

      if (requests.exists(tag) || old_tags.exists(tag)) fail($sformatf("bench reused host tag %0d", tag));

      r = new();
      r.tag = tag;
      r.kind = kind;
      r.channel = channel;
      r.die = die;
      r.plane = plane;
      r.line = line;
      r.last = last;
      r.budget = budget;
      r.link_seq = link_seq;
      r.accept_cycle = cycle;
      r.eligible_cycle = cycle;
      // A request taken while every table entry may be held waits in the
      // ingress for one, so it is not yet a candidate of its channel.
      // Packets behind such a request wait with it, since dispatch is in link order.
      r.entry_cycle = (entries_held() >= TABLE_ENTRIES - 2 || entry_waiters() > 0) ? 64'h7FFF_FFFF_FFFF : cycle;
      r.deadline = (time_estimate() + budget) & 24'hFFFFFF;
      r.slack = time_slack();
      r.page_generation = generation[channel][die][plane];
      r.commands_at_accept = commands[channel];

      // ingress checks
      codes = 0;
      accept_possible = 1;
      if (kind == KIND_LINE && last != 0) begin
        codes |= code_bit(RSP_REJECT, REJECT_RANGE);
        accept_possible = 0;
      end
      if (kind == KIND_PAGE && line + last > 255) begin
        codes |= code_bit(RSP_REJECT, REJECT_RANGE);
        accept_possible = 0;
      end
      // entries of delivered pages may still be in their retry window
      if (kind == KIND_PAGE && page_entries + page_entries_retiring() + 1 > page_share) begin
        codes |= code_bit(RSP_REJECT, REJECT_FULL);
        if (page_entries + 1 > page_share) accept_possible = 0;
      end

      // partition checks
      refused = die_refused(die);
      if (refused == 2) fail($sformatf("bench sent %s to die %0d before the die count was known", kind_name(kind), die));
      if (refused == 1) begin
        codes |= code_bit(RSP_REJECT, REJECT_NO_DIE);
        accept_possible = 0;
      end else if (plane_state[channel][die][plane] != PLANE_LOADED) begin
        codes |= code_bit(RSP_REJECT, REJECT_NOT_LOADED);
        accept_possible = 0;
      end else begin
        queued = kind == KIND_LINE ? line_queue[channel][die].size() : page_queue[channel][die].size();
        in_flight = grants_possible(channel);
        if (queued >= (kind == KIND_LINE ? LINE_QUEUE_DEPTH : PAGE_QUEUE_DEPTH)) begin
          codes |= code_bit(RSP_REJECT, REJECT_FULL);
          if (queued - in_flight >= (kind == KIND_LINE ? LINE_QUEUE_DEPTH : PAGE_QUEUE_DEPTH)) accept_possible = 0;
        end
      end

      if (accept_possible) begin
        if (codes != 0) begin
          codes |= SILENT;
          r.maybe_rejected = 1;
        end
        enqueue(r);
      end else begin
        r.rejected = 1;
      end
      requests[tag] = r;
      if (codes != 0) void'(add_expect(codes == code_bit(RSP_REJECT, REJECT_NOT_LOADED) ||
                                       codes == code_bit(RSP_REJECT, REJECT_NO_DIE) ? 1 + channel : -1,
                                       channel, die, plane, codes, kind, r));
    endfunction

    // grants the partition may have made that the PHY has not shown yet
    function int grants_possible(int channel);
      if (!channel_enable[channel] && cycle - disable_cycle[channel] > GRANT_HORIZON && issued_recently(channel) == 0)
        return 0;
      return COMMITTED + 1;
    endfunction

    longint last_command_cycle [CHANNELS];

    function int issued_recently(int channel);
      return cycle - last_command_cycle[channel] < GRANT_HORIZON;
    endfunction

    function int page_entries_retiring();
      int count;
      count = 0;
      foreach (requests[tag]) begin
        cts_request r;
        r = requests[tag];
        if (!r.is_line() && !r.rejected && r.delivered == r.units() && dec_edge - r.finished_edge < 8) count++;
      end
      return count;
    endfunction

    function void enqueue(cts_request r);
      if (!r.is_line()) page_entries++;
      plane_units[r.channel][r.die][r.plane] += r.units();
      if (r.is_line()) begin
        line_queue[r.channel][r.die].push_back(r);
        if (line_queue[r.channel][r.die].size() > LINE_WINDOW) r.eligible_cycle = 64'h7FFF_FFFF_FFFF;
      end else begin
        page_queue[r.channel][r.die].push_back(r);
        if (page_queue[r.channel][r.die].size() > 1) r.eligible_cycle = 64'h7FFF_FFFF_FFFF;
      end
    endfunction

    function void confirm(cts_request r);
      r.maybe_rejected = 0;
      r.confirmed = 1;
      foreach (expected[i]) begin
        if (expected[i].request == r) expected[i].done = 1;
      end
    endfunction

    function void unqueue(cts_request r);
      int position;
      if (!r.is_line()) page_entries--;
      plane_units[r.channel][r.die][r.plane] -= r.units();
      position = -1;
      if (r.is_line()) begin
        for (int i = 0; i < line_queue[r.channel][r.die].size(); i++) if (line_queue[r.channel][r.die][i] == r) position = i;
        if (position >= 0) begin
          line_queue[r.channel][r.die].delete(position);
          if (position < LINE_WINDOW) enter_window(r.channel, r.die);
        end
      end else begin
        for (int i = 0; i < page_queue[r.channel][r.die].size(); i++) if (page_queue[r.channel][r.die][i] == r) position = i;
        if (position >= 0) page_queue[r.channel][r.die].delete(position);
      end
      if (position < 0) fail($sformatf("REJECT for %s after one of its units was issued", r.name()));
    endfunction

    // responses

    function void check_group_order(cts_expect e);
      if (e.group < 0) return;
      foreach (expected[i]) begin
        if (expected[i] == e) break;
        if (expected[i].group == e.group && !expected[i].done && expected[i].definite())
          fail($sformatf("%s for ch %0d die %0d plane %0d (link packet %0d) came after a later one (link packet %0d)",
                         response_name(code_kind(expected[i].codes), code_value(expected[i].codes)),
                         expected[i].channel, expected[i].die, expected[i].plane, expected[i].seq, e.seq));
      end
    endfunction

    function int code_kind(longint codes);
      for (int b = 16; b < 64; b++) if (codes[b]) return b / 16;
      return 0;
    endfunction

    function int code_value(longint codes);
      for (int b = 16; b < 64; b++) if (codes[b]) return b % 16;
      return 0;
    endfunction

    function void response(logic [31:0] word);
      int kind;
      int channel;
      int die;
      int plane;
      int code;
      int tag;
      kind = int'(word[31:28]);
      channel = int'(word[27:26]);
      die = int'(word[25:22]);
      plane = int'(word[21:20]);
      code = int'(word[19:16]);
      tag = int'(word[15:0]);
      responses_seen++;
      note($sformatf("response %s ch %0d die %0d plane %0d tag %0d", response_name(kind, code), channel, die, plane, tag));

      case (kind)
        RSP_RELEASE: release_response(channel, die, plane, code, tag);
        RSP_REJECT: reject_response(channel, die, plane, code, tag);
        RSP_ERROR: error_response(channel, die, plane, code, tag);
        default: fail($sformatf("response word %h has unknown kind %0d", word, kind));
      endcase
      while (expected.size() > 0 && expected[0].done) void'(expected.pop_front());
    endfunction

    function void release_response(int channel, int die, int plane, int code, int tag);
      cts_expect e;
      if (code != 0 || tag != 0) fail($sformatf("RELEASE with code %0d host tag %0d", code, tag));
      if (plane_state[channel][die][plane] != PLANE_UNLOADING) begin
        fail($sformatf("RELEASE for ch %0d die %0d plane %0d, which is %s", channel, die, plane,
                       plane_state[channel][die][plane].name()));
        return;
      end
      if (plane_units[channel][die][plane] != 0)
        fail($sformatf("RELEASE for ch %0d die %0d plane %0d with %0d units not yet returned by the PHY",
                       channel, die, plane, plane_units[channel][die][plane]));
      foreach (expected[i]) begin
        e = expected[i];
        if (e.seq >= unload_seq[channel][die][plane]) break;
        if (e.group == 1 + channel && !e.done && e.definite())
          fail($sformatf("RELEASE for ch %0d die %0d plane %0d came before %s for link packet %0d",
                         channel, die, plane, response_name(code_kind(e.codes), code_value(e.codes)), e.seq));
      end
      plane_state[channel][die][plane] = PLANE_IDLE;
      if (die >= dies_low) dies_low = die + 1;
    endfunction

    function void reject_response(int channel, int die, int plane, int code, int tag);
      cts_request r;
      cts_expect e;
      if (!requests.exists(tag)) begin
        fail($sformatf("REJECT %0d for host tag %0d, which %s", code, tag,
                       old_tags.exists(tag) ? "was sent before the last reset" : "was never sent"));
        return;
      end
      r = requests[tag];
      e = null;
      foreach (expected[i]) if (expected[i].request == r && !expected[i].done) e = expected[i];
      if (e == null) begin
        fail($sformatf("%s for %s, which should be served", response_name(RSP_REJECT, code), r.name()));
        return;
      end
      if ((e.codes & code_bit(RSP_REJECT, code)) == 0)
        fail($sformatf("%s for %s, expected mask %h", response_name(RSP_REJECT, code), r.name(), e.codes));
      if (channel != r.channel || die != r.die || plane != r.plane)
        fail($sformatf("REJECT for %s names ch %0d die %0d plane %0d", r.name(), channel, die, plane));
      if (code == REJECT_NO_DIE && die < dies_high) dies_high = die;
      check_group_order(e);
      e.done = 1;
      if (r.maybe_rejected) unqueue(r);
      r.maybe_rejected = 0;
      r.rejected = 1;
    endfunction

    function void error_response(int channel, int die, int plane, int code, int tag);
      cts_expect found;
      if (tag != 0) fail($sformatf("ERROR %0d with host tag %0d", code, tag));
      found = null;
      foreach (expected[i]) begin
        cts_expect e;
        e = expected[i];
        if (e.done || e.request != null) continue;
        if ((e.codes & code_bit(RSP_ERROR, code)) == 0) continue;
        if (e.channel != channel || e.die != die || e.plane != plane) continue;
        found = e;
        break;
      end
      if (found == null) begin
        fail($sformatf("unexpected %s for ch %0d die %0d plane %0d", response_name(RSP_ERROR, code), channel, die, plane));
        return;
      end
      if (code == ERROR_NO_DIE && die < dies_high) dies_high = die;
      if (code == ERROR_NO_DIE && !found.definite()) plane_state[channel][die][plane] = PLANE_IDLE;
      check_group_order(found);
      found.done = 1;
    endfunction

    // decoder bus

    function void decoder_clock(longint edge_number);
      dec_edge = edge_number;
    endfunction

    function void unit_taken(logic [35:0] header, logic [511:0] data, longint edge_number);
      int tag;
      int index;
      int segment;
      int channel;
      bit page;
      bit last;
      cts_request r;
      cts_unit unit;
      int kind;
      int position;

      tag = int'(header[35:20]);
      index = int'(header[19:12]);
      segment = int'(header[11:4]);
      channel = int'(header[3:2]);
      page = header[1];
      last = header[0];
      note($sformatf("decoder edge %0d took tag %0d segment %0d index %0d ch %0d", edge_number, tag, segment, index, channel));

      if (!requests.exists(tag)) begin
        fail($sformatf("decoder unit for host tag %0d, which %s", tag,
                       old_tags.exists(tag) ? "was sent before the last rst_n" : "was never sent"));
        return;
      end
      r = requests[tag];
      if (r.rejected) fail($sformatf("decoder unit for rejected %s", r.name()));
      if (channel != r.channel || page != !r.is_line() || segment > r.last || last != (segment == r.last))
        fail($sformatf("header %h does not fit %s (channel %0d page %0d segment %0d last %0d)",
                       header, r.name(), channel, page, segment, last));
      if (r.index < 0) begin
        if (index_owner[index] >= 0 && requests.exists(index_owner[index])) begin
          cts_request owner;
          owner = requests[index_owner[index]];
          if (owner != r && owner.delivered < owner.units())
            fail($sformatf("%s uses table entry %0d, still held by %s", r.name(), index, owner.name()));
        end
        r.index = index;
        index_owner[index] = tag;
      end else if (index != r.index) begin
        fail($sformatf("%s segment %0d has table entry %0d, earlier units had %0d", r.name(), segment, index, r.index));
      end

      for (int b = 0; b < 8; b++) begin
        logic [63:0] want;
        want = beat_data(r.channel, r.die, r.plane, r.line + segment, b, r.page_generation);
        if (data[64 * b +: 64] != want) begin
          fail($sformatf("%s segment %0d beat %0d data %h, expected %h", r.name(), segment, b, data[64 * b +: 64], want));
          break;
        end
      end

      // The block sees a short rst_dec_n only after the pin rises, so a unit taken in
      // the first dec_clk cycles after release may be sent again, and one taken out of
      // segment order there must be.
      if (edge_number - last_dec_release_edge <= RELEASE_WINDOW) begin
        bit ahead;
        ahead = segment > r.delivered;
        if (segment == r.delivered) begin
          kind = r.is_line() ? 0 : 1;
          ahead = complete[r.channel][kind].size() == 0 || complete[r.channel][kind][0].request != r ||
                  complete[r.channel][kind][0].segment != segment;
        end
        if (ahead) begin
          note($sformatf("tag %0d segment %0d taken just after rst_dec_n, ahead of an older unit", tag, segment));
          return;
        end
        if (segment == r.delivered) allow_repeat(r, segment);
      end

      // a unit already taken may come again only after rst_dec_n
      if (segment < r.delivered) begin
        if (!r.repeat_allowed.exists(segment)) begin
          fail($sformatf("%s segment %0d delivered twice", r.name(), segment));
        end else begin
          r.repeat_allowed.delete(segment);
          repeats_pending[r.channel][r.is_line() ? 0 : 1]--;

          // a repeat just before another rst_dec_n may come once more
          unit = new();
          unit.request = r;
          unit.segment = segment;
          unit.delivered_edge = edge_number;
          recent.push_back(unit);
          while (recent.size() > 32) void'(recent.pop_front());
          if (r.repeat_required.exists(segment)) r.repeat_required.delete(segment);
          repeats_delivered++;
        end
        return;
      end
      if (segment != r.delivered) begin
        fail($sformatf("%s segment %0d delivered before segment %0d", r.name(), segment, r.delivered));
        return;
      end

      // in grant order within its channel and kind
      kind = r.is_line() ? 0 : 1;
      position = -1;
      for (int i = 0; i < complete[r.channel][kind].size(); i++) begin
        if (complete[r.channel][kind][i].request == r && complete[r.channel][kind][i].segment == segment) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("%s segment %0d reached the decoder before all its beats left the PHY", r.name(), segment));
        return;
      end
      if (position > 0) begin
        cts_unit head;
        head = complete[r.channel][kind][0];
        if (head.request.die == r.die && head.request.plane == r.plane && head.line() == r.line + segment) begin
          // two units at one address, matched to their commands the other way round
          complete[r.channel][kind][position].request = head.request;
          complete[r.channel][kind][position].segment = head.segment;
          head.request = r;
          head.segment = segment;
          position = 0;
        end else begin
          fail($sformatf("%s segment %0d overtook %s segment %0d of the same channel and kind",
                         r.name(), segment, head.request.name(), head.segment));
        end
      end
      unit = complete[r.channel][kind][position];
      complete[r.channel][kind].delete(position);
      if (position == 0 && complete[r.channel][kind].size() > 0 && complete[r.channel][kind][0].head_cycle < cycle)
        complete[r.channel][kind][0].head_cycle = cycle;

      check_output_order(r, edge_number);

      unit.delivered_edge = edge_number;
      recent.push_back(unit);
      while (recent.size() > 32) void'(recent.pop_front());
      if (r.maybe_rejected) confirm(r);
      r.delivered++;
      units_delivered++;
      if (r.delivered == r.units()) release_entry_waits();
      if (!r.is_line()) page_units_delivered++;
      slots_used[r.channel][kind]--;
      if (r.delivered == r.units()) begin
        r.finished_edge = edge_number;
        if (!r.is_line()) page_entries--;
      end
    endfunction

    function void check_output_order(cts_request r, longint edge_number);
      if (edge_number - last_dec_release_edge < 24) return;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          cts_unit head;
          if (complete[c][k].size() == 0) continue;
          // A unit to be sent again after rst_dec_n is back at the head of its
          // ring, and leaves by the usual pick, however late its deadline.
          if (repeats_pending[c][k] > 0) continue;
          head = complete[c][k][0];
          if (head.request == r) continue;
          if (cycle - head.head_cycle < OUTPUT_HORIZON) continue;
          if (definitely_before(head.request, r, 1) && !(c == r.channel && k == (r.is_line() ? 0 : 1))) begin
            fail($sformatf("decoder took %s (deadline %0d) while %s segment %0d (deadline %0d) was complete",
                           r.name(), r.deadline, head.request.name(), head.segment, head.request.deadline));
            return;
          end
        end
      end
    endfunction

    // rst_dec_n asserted after decoder edge number edge_number
    function void decoder_reset(longint edge_number);
      note($sformatf("rst_dec_n asserted after decoder edge %0d", edge_number));
      foreach (recent[i]) begin
        cts_unit unit;
        unit = recent[i];
        if (unit.delivered_edge >= edge_number - 4) begin
          allow_repeat(unit.request, unit.segment);
          if (unit.delivered_edge == edge_number) unit.request.repeat_required[unit.segment] = 1;
        end
      end
      recent.delete();
    endfunction

    function void allow_repeat(cts_request r, int segment);
      int kind;
      if (r.repeat_allowed.exists(segment)) return;
      kind = r.is_line() ? 0 : 1;
      r.repeat_allowed[segment] = 1;
      repeats_pending[r.channel][kind]++;
      repeats_until[r.channel][kind] = dec_edge + 64;
    endfunction

    function void decoder_release(longint edge_number);
      note($sformatf("rst_dec_n released after decoder edge %0d", edge_number));
      last_dec_release_edge = edge_number;
    endfunction

    // table entries that may still be held: taken, not rejected, and not
    // yet past the retry window of the last unit
    function int entries_held();
      int count;
      count = 0;
      foreach (requests[tag]) begin
        cts_request r;
        r = requests[tag];
        if (r.rejected) continue;
        if (r.delivered < r.units() || dec_edge - r.finished_edge < 8) count++;
      end
      return count;
    endfunction

    function int entry_waiters();
      int count;
      count = 0;
      foreach (requests[tag]) if (requests[tag].entry_cycle == 64'h7FFF_FFFF_FFFF) count++;
      return count;
    endfunction

    // Each freed entry lets the oldest waiting request go on, in link order,
    // and the requests behind it that need no entry of their own are not
    // told apart: the first waiter is released, the rest wait for more frees.
    function void release_entry_waits();
      cts_request oldest;
      oldest = null;
      foreach (requests[tag]) begin
        if (requests[tag].entry_cycle != 64'h7FFF_FFFF_FFFF) continue;
        if (oldest == null || requests[tag].link_seq < oldest.link_seq) oldest = requests[tag];
      end
      if (oldest != null) oldest.entry_cycle = cycle;
    endfunction

    // state for the tests

    function int outstanding();
      int count;
      count = 0;
      foreach (requests[tag]) begin
        cts_request r;
        r = requests[tag];
        if (!r.rejected && r.delivered < r.units()) count++;
        if (r.repeat_required.size() > 0) count++;
      end
      foreach (expected[i]) if (!expected[i].done && expected[i].definite()) count++;
      for (int c = 0; c < CHANNELS; c++)
        for (int d = 0; d < MAX_DIES; d++)
          for (int p = 0; p < PLANES; p++)
            if (plane_state[c][d][p] == PLANE_UNLOADING) count++;
      return count;
    endfunction

    function int loaded(int channel, int die, int plane);
      return plane_state[channel][die][plane] == PLANE_LOADED;
    endfunction

    // units queued on the channel and not yet seen at its PHY
    function int channel_backlog(int channel);
      int count;
      count = 0;
      for (int d = 0; d < MAX_DIES; d++) begin
        count += line_queue[channel][d].size();
        for (int i = 0; i < page_queue[channel][d].size(); i++)
          count += page_queue[channel][d][i].units() - page_queue[channel][d][i].granted;
      end
      return count;
    endfunction

    // 1 when a queued request of the plane already covers one of the lines, so that a
    // command could not tell the two apart
    function bit address_busy(int channel, int die, int plane, int line, int last);
      cts_request r;
      for (int i = 0; i < line_queue[channel][die].size(); i++) begin
        r = line_queue[channel][die][i];
        if (r.plane == plane && r.line >= line && r.line <= line + last) return 1;
      end
      for (int i = 0; i < page_queue[channel][die].size(); i++) begin
        r = page_queue[channel][die][i];
        if (r.plane == plane && r.line + r.last >= line && r.line <= line + last) return 1;
      end
      return 0;
    endfunction

    function int line_queued(int channel, int die);
      return line_queue[channel][die].size();
    endfunction

    function int page_queued(int channel, int die);
      return page_queue[channel][die].size();
    endfunction

    function void final_check();
      int missing;
      missing = 0;
      foreach (requests[tag]) begin
        cts_request r;
        r = requests[tag];
        if (r.rejected) continue;
        if (r.delivered < r.units() || r.maybe_rejected) begin
          missing++;
          if (missing <= 3) fail($sformatf("%s delivered %0d of %0d units (granted %0d, returned %0d)",
                                           r.name(), r.delivered, r.units(), r.granted, r.returned));
        end
        foreach (r.repeat_required[segment])
          fail($sformatf("%s segment %0d was on the bus just before rst_dec_n and was not sent again", r.name(), segment));
      end
      if (missing > 3) fail($sformatf("%0d requests not delivered in full", missing));
      foreach (expected[i]) begin
        if (!expected[i].done && expected[i].definite())
          fail($sformatf("no %s for link packet %0d (%s ch %0d die %0d plane %0d)",
                         response_name(code_kind(expected[i].codes), code_value(expected[i].codes)),
                         expected[i].seq, kind_name(expected[i].packet_kind),
                         expected[i].channel, expected[i].die, expected[i].plane));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (issued[c].size() != 0) fail($sformatf("channel %0d: %0d commands not returned by the PHY", c, issued[c].size()));
        for (int d = 0; d < MAX_DIES; d++)
          for (int p = 0; p < PLANES; p++)
            if (plane_state[c][d][p] == PLANE_UNLOADING)
              fail($sformatf("no RELEASE for ch %0d die %0d plane %0d", c, d, p));
      end
    endfunction
  endclass

  // the one model of the bench, made by the bench top
  cts_model model;

endpackage
