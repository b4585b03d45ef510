// Decoder bus testbench of cts_group: output pick, credits and both resets, judged at the ports
`timescale 1ns / 1ps

module cts_bus_tb;

  import cts_model_pkg::*;

  // run controls
  real period_ns;
  string test;
  int seed;
  int next_tag = 1;
  bit traffic_stop;

  // clocks and resets
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic rst_dec_n = 1'b1;

  // design ports
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [3:0]   phy_clk;
  logic [3:0]   phy_rst_n;
  logic [3:0]   phy_cmd_valid;
  logic [3:0][3:0] phy_cmd_die;
  logic [3:0][1:0] phy_cmd_plane;
  logic [3:0][7:0] phy_cmd_line;
  logic [3:0]   phy_cmd_ready;
  logic [3:0]   phy_rd_valid;
  logic [3:0][63:0] phy_rd_data;
  logic         dec_clk;
  logic         dec_valid;
  logic [511:0] dec_data;
  logic [35:0]  dec_tag;
  logic         dec_credit;
  logic         ftl_req_valid;
  logic [127:0] ftl_req_data;
  logic         ftl_req_ready;
  logic         ftl_rsp_valid;
  logic [31:0]  ftl_rsp_data;
  logic         ftl_rsp_ready;

  cts_group dut (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rst_dec_n      (rst_dec_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy0_clk       (phy_clk[0]),
    .phy0_rst_n     (phy_rst_n[0]),
    .phy0_cmd_valid (phy_cmd_valid[0]),
    .phy0_cmd_die   (phy_cmd_die[0]),
    .phy0_cmd_plane (phy_cmd_plane[0]),
    .phy0_cmd_line  (phy_cmd_line[0]),
    .phy0_cmd_ready (phy_cmd_ready[0]),
    .phy0_rd_valid  (phy_rd_valid[0]),
    .phy0_rd_data   (phy_rd_data[0]),
    .phy1_clk       (phy_clk[1]),
    .phy1_rst_n     (phy_rst_n[1]),
    .phy1_cmd_valid (phy_cmd_valid[1]),
    .phy1_cmd_die   (phy_cmd_die[1]),
    .phy1_cmd_plane (phy_cmd_plane[1]),
    .phy1_cmd_line  (phy_cmd_line[1]),
    .phy1_cmd_ready (phy_cmd_ready[1]),
    .phy1_rd_valid  (phy_rd_valid[1]),
    .phy1_rd_data   (phy_rd_data[1]),
    .phy2_clk       (phy_clk[2]),
    .phy2_rst_n     (phy_rst_n[2]),
    .phy2_cmd_valid (phy_cmd_valid[2]),
    .phy2_cmd_die   (phy_cmd_die[2]),
    .phy2_cmd_plane (phy_cmd_plane[2]),
    .phy2_cmd_line  (phy_cmd_line[2]),
    .phy2_cmd_ready (phy_cmd_ready[2]),
    .phy2_rd_valid  (phy_rd_valid[2]),
    .phy2_rd_data   (phy_rd_data[2]),
    .phy3_clk       (phy_clk[3]),
    .phy3_rst_n     (phy_rst_n[3]),
    .phy3_cmd_valid (phy_cmd_valid[3]),
    .phy3_cmd_die   (phy_cmd_die[3]),
    .phy3_cmd_plane (phy_cmd_plane[3]),
    .phy3_cmd_line  (phy_cmd_line[3]),
    .phy3_cmd_ready (phy_cmd_ready[3]),
    .phy3_rd_valid  (phy_rd_valid[3]),
    .phy3_rd_data   (phy_rd_data[3]),
    .dec_clk        (dec_clk),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_tag        (dec_tag),
    .dec_credit     (dec_credit),
    .ftl_req_valid  (ftl_req_valid),
    .ftl_req_data   (ftl_req_data),
    .ftl_req_ready  (ftl_req_ready),
    .ftl_rsp_valid  (ftl_rsp_valid),
    .ftl_rsp_data   (ftl_rsp_data),
    .ftl_rsp_ready  (ftl_rsp_ready)
  );

  // bench parts
  cts_ftl_driver ftl (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .ftl_req_valid (ftl_req_valid),
    .ftl_req_data  (ftl_req_data),
    .ftl_req_ready (ftl_req_ready),
    .ftl_rsp_valid (ftl_rsp_valid),
    .ftl_rsp_data  (ftl_rsp_data),
    .ftl_rsp_ready (ftl_rsp_ready)
  );

  for (genvar c = 0; c < 4; c++) begin : phy
    cts_phy_model #(.CHANNEL(c)) model_phy (
      .rst_n     (rst_n),
      .phy_clk   (phy_clk[c]),
      .phy_rst_n (phy_rst_n[c]),
      .cmd_valid (phy_cmd_valid[c]),
      .cmd_die   (phy_cmd_die[c]),
      .cmd_plane (phy_cmd_plane[c]),
      .cmd_line  (phy_cmd_line[c]),
      .cmd_ready (phy_cmd_ready[c]),
      .rd_valid  (phy_rd_valid[c]),
      .rd_data   (phy_rd_data[c])
    );
  end

  cts_bus_decoder decoder (
    .rst_dec_n  (rst_dec_n),
    .dec_clk    (dec_clk),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_tag    (dec_tag),
    .dec_credit (dec_credit)
  );

  cts_scoreboard scoreboard (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .rst_dec_n     (rst_dec_n),
    .ftl_req_valid (ftl_req_valid),
    .ftl_req_data  (ftl_req_data),
    .ftl_req_ready (ftl_req_ready),
    .ftl_rsp_valid (ftl_rsp_valid),
    .ftl_rsp_data  (ftl_rsp_data),
    .ftl_rsp_ready (ftl_rsp_ready),
    .dec_clk       (dec_clk),
    .dec_valid     (dec_valid),
    .phy_clk       (phy_clk),
    .phy_rst_n     (phy_rst_n),
    .phy_cmd_valid (phy_cmd_valid),
    .phy_cmd_die   (phy_cmd_die),
    .phy_cmd_plane (phy_cmd_plane),
    .phy_cmd_line  (phy_cmd_line),
    .phy_cmd_ready (phy_cmd_ready),
    .phy_rd_valid  (phy_rd_valid)
  );

  // Requests and units as the ports show them

  class bus_request;
    int tag;
    int kind;
    int channel;
    int die;
    int plane;
    int line;
    int last;
    int budget;
    bit accepted;
    bit rejected;
    bit lost;
    realtime lost_time;
    realtime accept_time;
    int taken [int];
    longint first_edge [int];
    longint last_edge [int];

    function bit is_page();
      return kind == KIND_PAGE;
    endfunction

    function int units();
      return last + 1;
    endfunction

    function string name();
      return $sformatf("%s tag %0d (ch %0d die %0d plane %0d line %0d last %0d budget %0d)",
                       kind_name(kind), tag, channel, die, plane, line, last, budget);
    endfunction
  endclass

  class bus_unit;
    bus_request request;
    int segment;
    realtime complete_time;

    function string name();
      return request.is_page() ? $sformatf("page tag %0d segment %0d (ch %0d)", request.tag, segment, request.channel)
                               : $sformatf("line tag %0d (ch %0d die %0d line %0d)", request.tag, request.channel,
                                           request.die, request.line);
    endfunction
  endclass

  bus_request requests [int];

  // units sent and not yet commanded, by address
  bus_unit waiting_command [bit [15:0]][$];

  // commands at each PHY
  bus_unit issued [4][$];
  int beats [4];

  // complete units not yet taken, by channel and kind, in order of eighth beats
  bus_unit rings [4][2][$];

  // After this many clk_core cycles past its eighth beat a unit must be a candidate
  // of the output pick: the completion latency plus the pick and the bus register.
  localparam int MARGIN_CYCLES = 64 + 16;

  // credit modes of the decoder
  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_DELAYED = 2;
  localparam int CREDIT_RANDOM = 3;

  // checks in force
  bit check_ring_order;
  bit check_deadline_pick;
  bit check_page_pick;
  bit check_stop;
  int stop_limit = 200;

  // the page of the pick_page run
  bus_request pick_page_request;
  int next_segment;

  // decoder resets, for repeated units
  longint reset_edges [$];
  longint release_edges [$];

  // rising dec_clk edges and rst_dec_n changes at the ports, edge n at index n
  realtime edge_times [$] = '{0.0};
  realtime fall_times [$];
  realtime rise_times [$];
  bit bus_quiet;
  int edges_released;

  // bus cycles of each unit at the ports, by host tag and segment, and the unit of each edge
  longint bus_edges [bit [23:0]][$];
  bit [23:0] bus_units [longint];
  bit check_resend;
  int resends_due;
  int resends_not_due;

  // rst_n at the bus: the unit on it at the fall, and what the bus does next
  bit cut_checks;
  bit cut_quiet;
  longint cut_quiet_from;
  int cut_released_edges;
  bit cut_changed;
  bit cut_window;
  bit bus_valid_now;
  logic [35:0] bus_tag_now;
  bit cut_valid;
  logic [35:0] cut_tag;
  realtime cut_time;
  bit [23:0] cut_units [longint];
  int cuts_held;
  int cuts_cleared;
  realtime dec_edge_time = -1.0;
  realtime reset_fall_time = -1.0;

  bit trace;

  int processed;
  int picks_judged;
  int units_taken;
  int repeats_taken;
  int stall_cycles;
  bit stop_reported;

  function automatic bit [15:0] address_key(int channel, int die, int plane, int line);
    return {2'(channel), 4'(die), 2'(plane), 8'(line)};
  endfunction

  function automatic bit address_free(int channel, int die, int plane, int line, int last);
    for (int k = line; k <= line + last; k++) begin
      bit [15:0] key;
      key = address_key(channel, die, plane, k);
      if (waiting_command.exists(key) && waiting_command[key].size() > 0) return 0;
    end
    return 1;
  endfunction

  // link: acceptance time
  function automatic void packet_taken(logic [127:0] packet);
    int kind;
    int tag;
    kind = int'(packet[127:124]);
    tag = int'(packet[63:48]);
    if ((kind == KIND_LINE || kind == KIND_PAGE) && requests.exists(tag)) begin
      requests[tag].accepted = 1;
      requests[tag].accept_time = $realtime;
    end
  endfunction

  always @(posedge clk_core) begin
    if (rst_n && ftl_req_valid && ftl_req_ready) packet_taken(ftl_req_data);
  end

  // responses: the bench sends nothing to be rejected
  function automatic void response_taken(logic [31:0] word);
    bus_request r;
    int tag;
    if (word[31:28] != 4'(RSP_REJECT)) return;
    tag = int'(word[15:0]);
    if (!requests.exists(tag)) return;
    r = requests[tag];
    r.rejected = 1;
    model.fail($sformatf("REJECT code %0d for %s, which the bench sent to be served", word[19:16], r.name()));
    for (int s = 0; s <= r.last; s++) begin
      bit [15:0] key;
      key = address_key(r.channel, r.die, r.plane, r.line + s);
      if (!waiting_command.exists(key)) continue;
      for (int i = 0; i < waiting_command[key].size(); i++) begin
        if (waiting_command[key][i].request == r) begin
          waiting_command[key].delete(i);
          break;
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (rst_n && ftl_rsp_valid && ftl_rsp_ready) response_taken(ftl_rsp_data);
  end

  // commands and eighth beats at the PHY pins
  function automatic void phy_command(int channel, int die, int plane, int line);
    bit [15:0] key;
    key = address_key(channel, die, plane, line);
    if (!waiting_command.exists(key) || waiting_command[key].size() == 0)
      model.fail($sformatf("bench: phy%0d command die %0d plane %0d line %0d matches no unit sent", channel, die, plane, line));
    else issued[channel].push_back(waiting_command[key].pop_front());
  endfunction

  function automatic void phy_beat(int channel);
    bus_unit unit;
    beats[channel]++;
    if (beats[channel] < 8) return;
    beats[channel] = 0;
    if (issued[channel].size() == 0) begin
      model.fail($sformatf("bench: phy%0d gave eight beats with no command outstanding", channel));
      return;
    end
    unit = issued[channel].pop_front();
    unit.complete_time = $realtime;
    rings[channel][unit.request.is_page()].push_back(unit);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : monitor
    always @(posedge phy_clk[c]) begin
      if (rst_n && phy_rst_n[c]) begin
        if (phy_cmd_valid[c] && phy_cmd_ready[c])
          phy_command(c, int'(phy_cmd_die[c]), int'(phy_cmd_plane[c]), int'(phy_cmd_line[c]));
        if (phy_rd_valid[c]) phy_beat(c);
      end
    end
  end

  // All work in progress is lost with rst_n.
  always @(negedge rst_n) begin
    foreach (requests[tag]) begin
      if (!requests[tag].lost) begin
        requests[tag].lost = 1;
        requests[tag].lost_time = $realtime;
      end
    end
    waiting_command.delete();
    for (int c = 0; c < 4; c++) begin
      issued[c].delete();
      rings[c][0].delete();
      rings[c][1].delete();
      beats[c] = 0;
    end
  end

  // decoder reset hooks of the reference model
  always @(negedge rst_dec_n) begin
    if (trace) $display("%t rst_dec_n falls after edge %0d", $realtime, decoder.edge_number);
    reset_edges.push_back(decoder.edge_number);
    if (rst_n) model.decoder_reset(decoder.edge_number);
  end

  always @(posedge rst_dec_n) begin
    if (trace) $display("%t rst_dec_n rises after edge %0d", $realtime, decoder.edge_number);
    if (release_edges.size() < reset_edges.size()) release_edges.push_back(decoder.edge_number);
    if (rst_n) model.decoder_release(decoder.edge_number);
  end

  // dec_valid is 0 from the fall of rst_dec_n to the second dec_clk edge after its rise
  always @(negedge rst_dec_n) begin
    fall_times.push_back($realtime);
    bus_quiet = 1;
    edges_released = 0;
    if (trace) trace_reset();
    #0.001;
    if (dec_valid !== 1'b0)
      model.fail($sformatf("rst_dec_n: dec_valid is %b 1 ps after rst_dec_n fell at %t", dec_valid, fall_times[$]));
  end

  always @(posedge rst_dec_n) begin
    if (rise_times.size() < fall_times.size()) rise_times.push_back($realtime);
  end

  always @(posedge dec_clk) begin
    longint edge_number;
    edge_times.push_back($realtime);
    edge_number = edge_times.size() - 1;
    dec_edge_time = $realtime;
    if (cut_quiet && edge_number >= cut_quiet_from) begin
      if (dec_valid !== 1'b0)
        model.fail($sformatf("rst_n: dec_valid is %b at dec_clk edge %0d (%t), rst_n fell at %t and the bus must be empty up to the second edge after the release",
                             dec_valid, edge_number, $realtime, cut_time));
      if (rst_n === 1'b1) cut_released_edges++;
      if (cut_released_edges == 2) cut_quiet = 0;
    end
    if (bus_quiet) begin
      if (dec_valid !== 1'b0)
        model.fail($sformatf("rst_dec_n: dec_valid is %b at dec_clk edge %0d (%t), rst_dec_n fell at %t%s",
                             dec_valid, edge_number, $realtime, fall_times[$],
                             rise_times.size() == fall_times.size() ? $sformatf(" and rose at %t", rise_times[$]) : ""));
      if (rst_dec_n === 1'b1) begin
        edges_released++;
        if (edges_released == 2) bus_quiet = 0;
      end
    end

    // the unit of the cycle that starts at this edge
    #0.001;
    if (decoder.edge_number != edge_number)
      model.fail($sformatf("bench: dec_clk edge %0d at %t is edge %0d of the decoder", edge_number, $realtime,
                           decoder.edge_number));
    if (dec_valid === 1'b1) bus_cycle(edge_number, dec_tag);
    bus_valid_now = dec_valid === 1'b1;
    bus_tag_now = dec_tag;
  end

  // rst_n clears dec_valid at once, unless a rising dec_clk edge comes at the
  // first clk_core edge after the fall: then the unit stays on the bus, with
  // its header, up to that edge. Either way the bus is empty from there up to
  // the second dec_clk edge after the release.
  always @(negedge rst_n) begin
    if (cut_checks) begin
      longint next_edge;
      bit held_now;
      bit cleared_now;

      cut_valid = bus_valid_now;
      cut_tag = bus_tag_now;
      cut_time = $realtime;
      cut_quiet = 0;
      next_edge = edge_times.size();
      decoder.cut_pending = 1;
      if (cut_valid) cut_units[next_edge] = {cut_tag[35:20], cut_tag[11:4]};
      #0.001;
      held_now = dec_valid === cut_valid && (!cut_valid || dec_tag === cut_tag);
      cleared_now = dec_valid === 1'b0;
      cut_changed = 0;
      cut_window = 1;
      @(posedge clk_core);
      #0.001;
      if (edge_times.size() > next_edge) begin
        if (!held_now || cut_changed)
          model.fail($sformatf("rst_n fell at %t in the clk_core cycle before dec_clk edge %0d, and dec_valid %b tag %h did not stay to the edge",
                               cut_time, next_edge, cut_valid, cut_tag));
        if (cut_valid) cuts_held++;
        cut_quiet_from = next_edge + 1;
      end else begin
        if (!cleared_now)
          model.fail($sformatf("rst_n fell at %t with no dec_clk edge at the next clk_core edge, and dec_valid was %b 1 ps later",
                               cut_time, dec_valid));
        if (cut_valid) cuts_cleared++;
        cut_quiet_from = next_edge;
      end
      if (rst_dec_n === 1'b1) begin
        cut_released_edges = 0;
        cut_quiet = 1;
      end
    end
  end

  always @(dec_valid or dec_tag) begin
    if (cut_window) cut_changed = 1;
  end

  always @(posedge clk_core) cut_window = 0;

  // dec_valid changes only at a rising dec_clk edge or when a reset falls
  always @(negedge rst_n or negedge rst_dec_n) reset_fall_time = $realtime;

  // judged half a picosecond later, once every event of the time step is in
  always @(dec_valid) begin
    if (cut_checks) begin
      fork
        begin
          realtime changed;
          logic value;
          changed = $realtime;
          value = dec_valid;
          #0.0005;
          if (changed != dec_edge_time && changed != reset_fall_time)
            model.fail($sformatf("dec_valid changed to %b at %t, neither at a rising dec_clk edge (last at %t) nor when a reset fell",
                                 value, changed, dec_edge_time));
        end
      join_none
    end
  end

  // the decoder reset takes the bus over
  always @(negedge rst_dec_n) cut_quiet = 0;

  function automatic void bus_cycle(longint edge_number, logic [35:0] header);
    bit [23:0] key;
    key = {header[35:20], header[11:4]};
    if (check_resend && bus_edges.exists(key)) judge_resend(key, edge_number);
    bus_edges[key].push_back(edge_number);
    bus_units[edge_number] = key;
  endfunction

  // time of an edge, far in the future for one still to come
  function automatic realtime edge_time(longint edge_number);
    return edge_number < edge_times.size() ? edge_times[edge_number] : 1.0e15;
  endfunction

  // first fall of rst_dec_n after the edge, or -1
  function automatic int fall_after(longint edge_number);
    foreach (fall_times[i]) if (fall_times[i] > edge_times[edge_number]) return i;
    return -1;
  endfunction

  // A unit on the bus from edge E is sent again exactly when rst_dec_n falls before edge E + 4.
  function automatic bit resend_due(longint edge_number, int reset);
    return reset >= 0 && fall_times[reset] < edge_time(edge_number + 4);
  endfunction

  function automatic string unit_key_name(bit [23:0] key);
    return $sformatf("tag %0d segment %0d", key[23:8], key[7:0]);
  endfunction

  function automatic void judge_resend(bit [23:0] key, longint edge_number);
    longint previous;
    int reset;
    previous = bus_edges[key][$];
    reset = fall_after(previous);
    if (reset < 0 || fall_times[reset] > edge_times[edge_number])
      model.fail($sformatf("resend: %s on the bus again from dec_clk edge %0d (%t), before from edge %0d (%t), with no rst_dec_n fall between",
                           unit_key_name(key), edge_number, edge_times[edge_number], previous, edge_times[previous]));
    else if (!resend_due(previous, reset))
      model.fail($sformatf("resend: %s on the bus again from dec_clk edge %0d (%t), before from edge %0d (%t), rst_dec_n fell at %t, not before edge %0d (%t)",
                           unit_key_name(key), edge_number, edge_times[edge_number], previous, edge_times[previous],
                           fall_times[reset], previous + 4, edge_times[previous + 4]));
  endfunction

  // every bus cycle that a reset caught is followed by a resend, the others by none
  function automatic void resend_final();
    foreach (bus_edges[key]) begin
      for (int i = 0; i < bus_edges[key].size(); i++) begin
        longint edge_number;
        int reset;
        edge_number = bus_edges[key][i];
        reset = fall_after(edge_number);
        if (resend_due(edge_number, reset)) begin
          resends_due++;
          if (i == bus_edges[key].size() - 1)
            model.fail($sformatf("resend: %s on the bus from dec_clk edge %0d (%t), rst_dec_n fell at %t before edge %0d, and it never came again",
                                 unit_key_name(key), edge_number, edge_times[edge_number], fall_times[reset],
                                 edge_number + 4));
        end else if (reset >= 0 && fall_times[reset] < edge_time(edge_number + 8)) begin
          resends_not_due++;
        end
      end
    end
  endfunction

  // the last edges before a fall and the units they carried
  function automatic void trace_reset();
    longint last_edge;
    last_edge = edge_times.size() - 1;
    $display("%t rst_dec_n falls, last dec_clk edge %0d at %t", $realtime, last_edge, edge_times[last_edge]);
    for (longint e = last_edge - 5; e <= last_edge; e++) begin
      if (e < 1) continue;
      $display("  edge %0d at %t: %s, edge %0d %s, %s", e, edge_times[e],
               bus_units.exists(e) ? unit_key_name(bus_units[e]) : "no unit", e + 4,
               e + 4 <= last_edge ? $sformatf("at %t", edge_times[e + 4]) : "to come",
               $realtime < edge_time(e + 4) ? "resend due" : "no resend");
    end
  endfunction

  // A unit may come twice when its first bus cycle lay close to a decoder reset.
  function automatic bit repeat_allowed(longint first_edge, longint edge_number);
    foreach (reset_edges[i]) begin
      longint release_edge;
      release_edge = i < release_edges.size() ? release_edges[i] : 64'h7FFF_FFFF_FFFF;
      if (first_edge >= reset_edges[i] - 6 && first_edge <= release_edge + 4 && edge_number > release_edge) return 1;
    end
    return 0;
  endfunction

  // deadline of a strictly earlier than b, for every time counter the ports allow
  function automatic bit strictly_earlier(bus_request a, bus_request b);
    real ticks;
    ticks = real'(a.budget - b.budget) + (a.accept_time - b.accept_time) / (16.0 * period_ns);
    return ticks < -3.0;
  endfunction

  // units taken by the decoder, in order
  always @(posedge clk_core) begin
    while (processed < decoder.taken.size()) begin
      unit_on_bus(decoder.taken[processed].tag, decoder.taken[processed].segment, decoder.taken[processed].channel,
                  decoder.taken[processed].page, decoder.taken[processed].last, decoder.taken[processed].edge_taken,
                  decoder.taken[processed].time_taken);
      processed++;
    end
    check_progress();
  end

  function automatic void unit_on_bus(int tag, int segment, int channel, bit page, bit last, longint edge_taken,
                                      realtime time_taken);
    bus_request r;
    bus_unit unit;
    int kind;
    int position;

    if (!requests.exists(tag)) begin
      model.fail($sformatf("decoder took a unit with host tag %0d, which was never sent", tag));
      return;
    end
    r = requests[tag];
    if (trace) $display("%t bus: edge %0d tag %0d segment %0d channel %0d page %0d", time_taken, edge_taken, tag, segment,
                        channel, page);
    if (!bus_units.exists(edge_taken - 1) || bus_units[edge_taken - 1] != {16'(tag), 8'(segment)})
      model.fail($sformatf("bench: decoder took tag %0d segment %0d at dec_clk edge %0d, not the unit on the bus from edge %0d",
                           tag, segment, edge_taken, edge_taken - 1));
    if (r.lost && time_taken > r.lost_time &&
        !(cut_units.exists(edge_taken) && cut_units[edge_taken] == {16'(tag), 8'(segment)})) begin
      model.fail($sformatf("decoder took %s segment %0d at dec_clk edge %0d, sent before the last rst_n and not on the bus when it fell",
                           r.name(), segment, edge_taken));
      return;
    end
    if (channel != r.channel || page != r.is_page() || segment > r.last ||
        last != (segment == r.last)) begin
      model.fail($sformatf("decoder took a header that does not fit %s: channel %0d page %0d segment %0d last %0d",
                           r.name(), channel, page, segment, last));
      return;
    end

    // a unit seen before
    if (r.taken.exists(segment)) begin
      if (!check_resend && !repeat_allowed(r.last_edge[segment], edge_taken))
        model.fail($sformatf("decoder took %s segment %0d again at dec_clk edge %0d, first at edge %0d, with no decoder reset near it",
                             r.name(), segment, edge_taken, r.first_edge[segment]));
      r.taken[segment]++;
      r.last_edge[segment] = edge_taken;
      repeats_taken++;
      return;
    end
    r.taken[segment] = 1;
    r.first_edge[segment] = edge_taken;
    r.last_edge[segment] = edge_taken;
    units_taken++;
    stall_cycles = 0;

    // taken before an rst_n that has cleared the rings since
    if (r.lost) return;

    // off its ring
    kind = r.is_page();
    position = -1;
    for (int i = 0; i < rings[r.channel][kind].size(); i++) begin
      if (rings[r.channel][kind][i].request == r && rings[r.channel][kind][i].segment == segment) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      model.fail($sformatf("decoder took %s segment %0d before its eighth beat left phy%0d", r.name(), segment, r.channel));
      return;
    end
    unit = rings[r.channel][kind][position];
    if (position > 0 && check_ring_order)
      model.fail($sformatf("decoder took %s ahead of %s, whose eighth beat came first on phy%0d",
                           unit.name(), rings[r.channel][kind][0].name(), r.channel));
    if (check_deadline_pick) deadline_pick(unit, edge_taken, time_taken);
    rings[r.channel][kind].delete(position);
    if (check_page_pick) page_pick(unit, edge_taken, time_taken);
  endfunction

  // the page's next segment leaves first once it has been complete for the margin
  function automatic void page_pick(bus_unit unit, longint edge_taken, realtime time_taken);
    bus_unit next;
    if (pick_page_request == null) return;
    if (unit.request == pick_page_request) begin
      if (unit.segment != next_segment)
        model.fail($sformatf("pick_page: segment %0d of the page left while segment %0d was unsent", unit.segment, next_segment));
      if ((time_taken - unit.complete_time) / period_ns > MARGIN_CYCLES) picks_judged++;
      next_segment = unit.segment + 1;
      return;
    end
    next = null;
    for (int i = 0; i < rings[1][1].size(); i++) begin
      if (rings[1][1][i].request == pick_page_request && rings[1][1][i].segment == next_segment) begin
        next = rings[1][1][i];
        break;
      end
    end
    if (next != null && (time_taken - next.complete_time) / period_ns > MARGIN_CYCLES)
      model.fail($sformatf("pick_page: decoder took %s at dec_clk edge %0d while page segment %0d of channel 1 (deadline earlier) had its eighth beat %0d cycles before",
                           unit.name(), edge_taken, next_segment, int'((time_taken - next.complete_time) / period_ns)));
  endfunction

  // no ring head with a strictly earlier deadline is passed over once it is old enough
  function automatic void deadline_pick(bus_unit unit, longint edge_taken, realtime time_taken);
    bit judged;
    judged = 0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++) begin
        bus_unit head;
        if (rings[c][k].size() == 0) continue;
        head = rings[c][k][0];
        if (head == unit) continue;
        if ((time_taken - head.complete_time) / period_ns <= MARGIN_CYCLES) continue;
        if (!judged) picks_judged++;
        judged = 1;
        if (strictly_earlier(head.request, unit.request)) begin
          int apart;
          apart = int'((head.request.accept_time - unit.request.accept_time) / period_ns);
          model.fail($sformatf("pick: decoder took %s (budget %0d) at dec_clk edge %0d while %s (budget %0d, accepted %0d cycles %s it) had been complete for %0d cycles",
                               unit.name(), unit.request.budget, edge_taken, head.name(), head.request.budget,
                               apart < 0 ? -apart : apart, apart < 0 ? "before" : "after",
                               int'((time_taken - head.complete_time) / period_ns)));
          return;
        end
      end
    end
  endfunction

  // With complete units waiting and room in the decoder, a unit must leave.
  function automatic void check_progress();
    int waiting;
    waiting = 0;
    for (int c = 0; c < 4; c++) waiting += rings[c][0].size() + rings[c][1].size();
    if (check_stop && rst_n && rst_dec_n && waiting > 0 && decoder.held() < 8) begin
      stall_cycles++;
      if (stall_cycles > stop_limit && !stop_reported) begin
        stop_reported = 1;
        model.fail($sformatf("stop: no unit left for %0d cycles while %0d complete units waited and the decoder held %0d",
                             stop_limit, waiting, decoder.held()));
      end
    end else begin
      stall_cycles = 0;
    end
  endfunction

  // clk_core from the sign-off period
  initial begin
    model = new();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 60000;
    #1;
    repeat (limit) @(posedge clk_core);
    model.fail($sformatf("watchdog: run %s still going after %0d clk_core cycles", test, limit));
    finish_run();
  end

  // small steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic int add_request(int kind, int channel, int die, int plane, int line, int last, int budget);
    bus_request r;
    r = new();
    r.tag = next_tag;
    next_tag++;
    if (next_tag > 65535) model.fail("host tags exhausted");
    r.kind = kind;
    r.channel = channel;
    r.die = die;
    r.plane = plane;
    r.line = line;
    r.last = last;
    r.budget = budget;
    requests[r.tag] = r;

    // Addresses are taken when the request is sent, so that no later request can share one.
    for (int s = 0; s <= last; s++) begin
      bus_unit unit;
      unit = new();
      unit.request = r;
      unit.segment = s;
      waiting_command[address_key(channel, die, plane, line + s)].push_back(unit);
    end
    ftl.push(make_packet(kind, channel, die, plane, line, last, budget, r.tag, 0));
    return r.tag;
  endfunction

  function automatic int send_line(int channel, int die, int plane, int line, int budget);
    return add_request(KIND_LINE, channel, die, plane, line, 0, budget);
  endfunction

  function automatic int send_page(int channel, int die, int plane, int line, int last, int budget);
    return add_request(KIND_PAGE, channel, die, plane, line, last, budget);
  endfunction

  task automatic load_planes(int dies, int planes);
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < dies; d++)
        for (int p = 0; p < planes; p++)
          if (!model.loaded(c, d, p)) ftl.push(make_packet(KIND_LOAD, c, d, p, 0, 0, 0, 0, 0));
    wait_link();
  endtask

  task automatic wait_link(int limit = 20000);
    int waited;
    waited = 0;
    while ((ftl.waiting() > 0 || ftl_req_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) model.fail($sformatf("FTL link did not take %0d packets in %0d cycles", ftl.waiting(), limit));
    @(posedge clk_core);
  endtask

  function automatic int units_missing(bit report);
    int missing;
    missing = 0;
    foreach (requests[tag]) begin
      bus_request r;
      r = requests[tag];
      if (r.lost || r.rejected) continue;
      if (!r.accepted) begin
        missing++;
        if (report && missing <= 4) model.fail($sformatf("%s was never taken by the FTL link", r.name()));
        continue;
      end
      for (int s = 0; s <= r.last; s++) begin
        if (!r.taken.exists(s)) begin
          missing++;
          if (report && missing <= 4) model.fail($sformatf("%s segment %0d never reached the decoder", r.name(), s));
        end
      end
    end
    return missing;
  endfunction

  // every accepted unit since the last rst_n at the decoder, with credits flowing
  task automatic wait_delivered(int limit = 20000);
    int waited;
    wait_link(limit);
    waited = 0;
    while (units_missing(0) > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      model.fail($sformatf("%0d units not at the decoder %0d cycles after the link went quiet", units_missing(0), limit));
      void'(units_missing(1));
    end
    cycles(40);
  endtask

  // rst_n alone, asserted in clk_core cycle phase (0 to 3) of a clk_dec cycle and held length cycles
  task automatic reset_core(int length, int phase);
    @(posedge dec_clk);
    repeat (phase) @(posedge clk_core);
    #(0.1);
    rst_n = 1'b0;
    traffic_stop = 1;
    #(length * period_ns);
    ftl.flush_request = 1'b1;
    rst_n = 1'b1;

    // the driver drops its queue at the next edge, so nothing is pushed before it
    cycles(2);
  endtask

  // both resets, the decoder released first
  task automatic reset_both();
    @(posedge clk_core);
    #(0.1);
    rst_n = 1'b0;
    #(period_ns);
    rst_dec_n = 1'b0;
    #(8 * period_ns);
    ftl.flush_request = 1'b1;
    rst_dec_n = 1'b1;
    #(4 * period_ns);
    rst_n = 1'b1;
    decoder.mode = CREDIT_PROMPT;
    cycles(20);
  endtask

  // tests

  // LINEs for channel 3 at random gaps of 2 to 9 cycles, while its queues have room
  task automatic channel3_lines();
    int line;
    int die;
    line = 0;
    die = 0;
    while (!traffic_stop) begin
      cycles(2 + $urandom % 8);
      if (model.line_queued(3, die) < 10 && address_free(3, die, 0, line, 0)) begin
        void'(send_line(3, die, 0, line, 20000));
        die = 1 - die;
        line = (line + 1) % 256;
      end
    end
  endtask

  // A page of channel 1 with an early deadline against LINEs of channels 2 and 3.
  task automatic run_pick_page();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 12;
    load_planes(2, 1);
    check_ring_order = 1;
    check_page_pick = 1;
    check_stop = 1;
    for (int round = 0; round < rounds; round++) begin
      int waited;
      decoder.mode = CREDIT_HOLD;
      next_segment = 0;
      pick_page_request = requests[send_page(1, 0, 0, 0, 90, 100)];

      // a random start of the LINEs moves their completions against the segments
      cycles($urandom % 32);
      for (int i = 0; i < 24; i++) void'(send_line(2, i % 2, 0, 100 + i, 5000));
      wait_link();
      traffic_stop = 0;
      fork
        channel3_lines();
        begin
          cycles(500);
          decoder.release_all();
          waited = 0;
          while (next_segment <= 90 && waited < 6000) begin
            @(posedge clk_core);
            waited++;
          end
          if (next_segment <= 90)
            model.fail($sformatf("pick_page: round %0d: only %0d of 91 page segments reached the decoder", round, next_segment));
          cycles(300);
          traffic_stop = 1;
        end
      join
      wait_delivered();
      $display("pick_page round %0d: %0d units taken so far", round, units_taken);
    end
    pick_page_request = null;
  endtask

  // random LINEs and PAGEs on every channel, budgets spread so that deadlines cross
  task automatic random_traffic(int limit, int backlog, int page_last_max);
    int elapsed;
    elapsed = 0;
    while (!traffic_stop && elapsed < limit) begin
      int c;
      int d;
      int p;
      int queued;
      c = $urandom % 4;
      d = $urandom % 4;
      p = $urandom % 2;
      queued = 0;
      for (int k = 0; k < 4; k++) queued += model.line_queued(c, k) + model.page_queued(c, k);
      if (queued < backlog) begin
        int budget;
        budget = ($urandom % 4 == 0) ? $urandom % 40 : 100 + $urandom % 2000;
        if ($urandom % 2 == 0) begin
          int line;
          line = $urandom % 256;
          if (model.line_queued(c, d) < 8 && address_free(c, d, p, line, 0)) void'(send_line(c, d, p, line, budget));
        end else begin
          int first;
          int last;
          last = $urandom % (page_last_max + 1);
          first = $urandom % (256 - last);
          if (model.page_queued(c, d) < 4 && address_free(c, d, p, first, last))
            void'(send_page(c, d, p, first, last, budget));
        end
      end
      while (ftl.waiting() > 1) @(posedge clk_core);
      @(posedge clk_core);
      elapsed++;
    end
  endtask

  task automatic run_pick_random();
    int length;
    if (!$value$plusargs("cycles=%d", length)) length = 20000;
    load_planes(4, 2);
    check_ring_order = 1;
    check_deadline_pick = 1;
    check_stop = 1;
    decoder.mode = CREDIT_PROMPT;
    traffic_stop = 0;

    // Credits are now and then held for a while, so that many complete units wait
    // and the pick decides which of them leaves first.
    fork
      random_traffic(length, 12, 15);
      while (!traffic_stop) begin
        cycles(300 + $urandom % 500);
        decoder.mode = CREDIT_HOLD;
        if (trace) $display("%t decoder holds its credits", $realtime);
        cycles(100 + $urandom % 300);
        if (trace) $display("%t decoder returns its credits", $realtime);
        decoder.release_all($urandom % 2 ? CREDIT_RANDOM : CREDIT_PROMPT);
      end
    join_any
    traffic_stop = 1;
    decoder.release_all();
    wait_delivered();
  endtask

  // rst_dec_n in every clk_core phase of a clk_dec cycle, at lengths 4 to 7 cycles
  task automatic run_dec_reset_short();
    int order [$];
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 3;
    for (int i = 0; i < 16 * rounds; i++) order.push_back(i);
    order.shuffle();
    load_planes(4, 2);
    check_stop = 1;
    check_resend = 1;
    decoder.mode = CREDIT_PROMPT;
    traffic_stop = 0;
    fork
      random_traffic(1000000, 20, 7);
      begin
        foreach (order[i]) begin
          int phase;
          int length;
          bit after_unit;
          phase = order[i] % 4;
          length = 4 + (order[i] / 4) % 4;
          after_unit = (order[i] / 16) % 2 == 0;
          repeat (10 + $urandom % 40) @(posedge dec_clk);

          // just after a dec_clk edge that put a unit on the bus, or any edge
          if (after_unit) begin
            do begin
              @(posedge dec_clk);
              #(0.01);
            end while (!dec_valid);
          end else begin
            @(posedge dec_clk);
          end
          repeat (phase) @(posedge clk_core);
          #(0.1);
          decoder.mode = CREDIT_HOLD;
          rst_dec_n = 1'b0;
          #(length * period_ns);
          rst_dec_n = 1'b1;

          // The decoder keeps what it takes for a while, then credits it all, now and
          // then more slowly than the bus runs.
          repeat (40) @(posedge dec_clk);
          decoder.delay = 4 + $urandom % 4;
          decoder.release_all($urandom % 4 == 0 ? CREDIT_DELAYED : CREDIT_PROMPT);
        end
        traffic_stop = 1;
      end
    join
    wait_delivered();
    resend_final();
    $display("dec_reset_short: %0d decoder resets, %0d units, %0d repeats, %0d resends due, %0d not due with the fall within 8 edges, most held %0d",
             order.size(), units_taken, repeats_taken, resends_due, resends_not_due, decoder.most_held);
  endtask

  // rst_n alone while the decoder holds eight units of requests sent before it
  task automatic reset_held_case(string name, int phase);
    int waited;
    longint due [$];

    $display("case %s phase %0d", name, phase);
    reset_both();
    load_planes(2, 1);
    decoder.mode = CREDIT_HOLD;
    for (int i = 0; i < 16; i++) void'(send_line(i % 4, (i / 4) % 2, 0, 10 + i, 1000));
    wait_link();
    waited = 0;
    while (decoder.held() < 8 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (decoder.held() < 8) model.fail($sformatf("case %s: the decoder holds only %0d units before rst_n", name, decoder.held()));
    cycles(200);

    check_stop = 0;
    reset_core(5, phase);
    case (name)
      "b": begin
        for (int i = 0; i < 8; i++) due.push_back(decoder.edge_number);
        decoder.release_oldest(8, due);
      end
      "c": begin
        // 50 to 200 clk_core cycles after the release, in dec_clk edges
        for (int i = 0; i < 8; i++) due.push_back(decoder.edge_number + 13 + $urandom % 38);
        due.sort();
        decoder.release_oldest(8, due);
      end
      default: ;
    endcase
    load_planes(2, 1);
    if (name == "c") begin
      cycles(250);
      check_stop = 1;
    end
    for (int i = 0; i < 16; i++) void'(send_line(i % 4, (i / 4) % 2, 0, 40 + i, 1000));
    wait_link();
    cycles(800);
    $display("case %s phase %0d: the decoder holds %0d units, %0d units taken in the run", name, phase, decoder.held(), units_taken);
    decoder.release_all();
    wait_delivered(3000);
    check_stop = 0;
    model.final_check();
  endtask

  // rst_n alone inside the bus cycle of the first unit after a reset. The
  // cycle starts at clk_core edge C, rst_n falls before_ns ahead of edge
  // C + offset and is held 5 cycles, and the decoder captures lead_ns ahead
  // of each dec_clk edge. Afterwards the decoder holds its credits while 16
  // units wait, and it must get exactly 8 of them.
  task automatic reset_cut_case(int offset, real before_ns, real lead_ns);
    int waited;
    realtime start;
    string name;

    name = $sformatf("fall %.2f ns before edge C+%0d, capture %.1f ns ahead", before_ns, offset, lead_ns);
    reset_both();
    decoder.lead = lead_ns;
    decoder.mode = CREDIT_PROMPT;
    load_planes(2, 1);
    for (int i = 0; i < 16; i++) void'(send_line(i % 4, (i / 4) % 2, 0, 10 + i, 1000));

    // first unit on the bus
    waited = 0;
    do begin
      @(posedge dec_clk);
      start = $realtime;
      #0.001;
      waited++;
    end while (dec_valid !== 1'b1 && waited < 2000);
    if (dec_valid !== 1'b1) model.fail($sformatf("case %s: no unit on the bus", name));

    check_stop = 0;
    #(start + offset * period_ns - before_ns - $realtime);
    rst_n = 1'b0;
    traffic_stop = 1;
    #(5 * period_ns);
    ftl.flush_request = 1'b1;
    rst_n = 1'b1;

    // the credit of a unit taken across the reset comes back
    cycles(60);
    if (decoder.held() != 0)
      model.fail($sformatf("case %s: the decoder still holds %0d units with prompt credits", name, decoder.held()));

    decoder.mode = CREDIT_HOLD;
    load_planes(2, 1);
    for (int i = 0; i < 16; i++) void'(send_line(i % 4, (i / 4) % 2, 0, 40 + i, 1000));
    wait_link();
    waited = 0;
    while (decoder.held() < 8 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    cycles(400);
    if (decoder.held() != 8)
      model.fail($sformatf("case %s: the decoder holds %0d units after 16 were sent with its credits held, not 8",
                           name, decoder.held()));
    $display("case %s: %0d unit taken at the edge after the fall, the decoder holds %0d", name,
             decoder.cut_edges.size(), decoder.held());
    decoder.cut_edges.delete();
    decoder.release_all();
    wait_delivered(3000);
    model.final_check();
    decoder.lead = 0.0;
  endtask

  task automatic run_core_reset_cut();
    real leads [3] = '{0.0, 0.3, 1.4};
    int offset;
    real before_ns;
    real lead_ns;

    // one case alone
    if ($value$plusargs("cut_offset=%d", offset)) begin
      if (!$value$plusargs("cut_before_ns=%f", before_ns)) before_ns = 0.1;
      if (!$value$plusargs("cut_lead_ns=%f", lead_ns)) lead_ns = 0.3;
      reset_cut_case(offset, before_ns, lead_ns);
      return;
    end

    for (offset = 1; offset <= 4; offset++)
      foreach (leads[i]) begin
        reset_cut_case(offset, 0.1, leads[i]);
        reset_cut_case(offset, period_ns - 0.1, leads[i]);
      end
  endtask

  task automatic run_core_reset_held();
    for (int phase = 0; phase < 4; phase++) begin
      reset_held_case("a", phase);
      reset_held_case("b", phase);
      reset_held_case("c", phase);
    end
  endtask

  // end of every run

  task automatic finish_run();
    if (ftl.waiting() > 0) model.fail($sformatf("%0d packets never taken by the FTL link", ftl.waiting()));
    void'(units_missing(1));
    model.final_check();
    $display("run %s seed %0d: %0d units taken, %0d repeats, most held %0d, %0d decoder credits, %0d picks judged, %0t",
             test, seed, units_taken, repeats_taken, decoder.most_held, decoder.credits_returned, picks_judged, $realtime);
    if (model.errors > 0) $display("BENCH FAIL %0d errors", model.errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // main

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "pick_page";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("verbose")) model.verbose = 1;
    void'($value$plusargs("max_errors=%d", model.max_errors));
    trace = $test$plusargs("trace");
    $display("run %s, seed %0d", test, seed);

    // The block starts in shift mode under both resets, so that scan_clk clears the
    // registers of the divided clocks too before clk_core takes over.
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    rst_dec_n = 1'b0;
    repeat (8) #5 scan_clk = ~scan_clk;
    test_mode = 1'b0;
    scan_en = 1'b0;

    // scan_clk runs on as in functional use
    fork
      forever #5 scan_clk = ~scan_clk;
    join_none

    #(2.3 * period_ns);
    rst_dec_n = 1'b1;
    repeat (8) @(posedge clk_core);
    #(0.1);
    rst_n = 1'b1;
    cycles(20);
    cut_checks = 1;

    case (test)
      "pick_page": run_pick_page();
      "pick_random": run_pick_random();
      "dec_reset_short": run_dec_reset_short();
      "core_reset_held": run_core_reset_held();
      "core_reset_cut": run_core_reset_cut();
      default: model.fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
