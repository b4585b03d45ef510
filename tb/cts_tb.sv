// Top-level testbench of cts_group. One run per +test, checked against the reference model.
`timescale 1ns / 1ps

module cts_tb;

  import cts_model_pkg::*;

  // run controls
  real period_ns;
  string test;
  int seed;
  int next_tag = 1;
  bit traffic_stop;
  bit traffic_running;

  // clocks and resets
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic rst_dec_n = 1'b0;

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

    cts_clock_checker #(.NAME($sformatf("phy%0d_clk", c))) phy_clock_check (
      .clk_core (clk_core),
      .clock    (phy_clk[c])
    );
  end

  cts_clock_checker #(.NAME("dec_clk")) dec_clock_check (
    .clk_core (clk_core),
    .clock    (dec_clk)
  );

  cts_decoder_model decoder (
    .rst_n      (rst_n),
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

  // responses in link order, for directed checks
  bit log_responses;
  logic [31:0] response_log [$];

  always @(posedge clk_core) begin
    if (log_responses && ftl_rsp_valid && ftl_rsp_ready) response_log.push_back(ftl_rsp_data);
  end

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

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag++;
    if (next_tag > 65535) model.fail("host tags exhausted");
    return tag;
  endfunction

  function automatic int send_line(int channel, int die, int plane, int line, int budget);
    int tag;
    tag = new_tag();
    ftl.push(make_packet(KIND_LINE, channel, die, plane, line, 0, budget, tag, 0));
    return tag;
  endfunction

  function automatic int send_page(int channel, int die, int plane, int line, int last, int budget);
    int tag;
    tag = new_tag();
    ftl.push(make_packet(KIND_PAGE, channel, die, plane, line, last, budget, tag, 0));
    return tag;
  endfunction

  function automatic void send_load(int channel, int die, int plane);
    ftl.push(make_packet(KIND_LOAD, channel, die, plane, 0, 0, 0, 0, 0));
  endfunction

  function automatic void send_unload(int channel, int die, int plane);
    ftl.push(make_packet(KIND_UNLOAD, channel, die, plane, 0, 0, 0, 0, 0));
  endfunction

  function automatic void send_config(int address, int value);
    ftl.push(make_packet(KIND_CONFIG, 0, 0, 0, address, 0, 0, 0, value));
  endfunction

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

  task automatic throttle(int depth);
    while (ftl.waiting() > depth) @(posedge clk_core);
  endtask

  // everything accepted is delivered, answered and released
  task automatic wait_quiet(int limit = 20000);
    int waited;
    wait_link(limit);
    waited = 0;
    while (model.outstanding() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) model.fail($sformatf("%0d requests, responses or releases still outstanding after %0d cycles",
                                              model.outstanding(), limit));
    cycles(40);
  endtask

  task automatic unload_all();
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < 16; d++)
        for (int p = 0; p < 4; p++)
          if (model.loaded(c, d, p)) send_unload(c, d, p);
  endtask

  task automatic load_planes(int channels, int dies, int planes);
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < dies; d++)
        for (int p = 0; p < planes; p++)
          if (channels[c] && !model.loaded(c, d, p)) send_load(c, d, p);
    wait_link();
  endtask

  task automatic normal_flow();
    decoder.credit_mode = 0;
    decoder.credit_in_reset = 0;
    ftl.response_mode = 0;
  endtask

  // rst_n asserted offset ns from now, released length clk_core periods later
  task automatic reset_core(int length, real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    traffic_stop = 1;
    #(length * period_ns);
    ftl.flush_request = 1'b1;
    rst_n = 1'b1;
  endtask

  // rst_dec_n asserted in clk_core cycle phase (0 to 3) of a clk_dec cycle
  task automatic reset_decoder(int length, int phase);
    @(posedge dec_clk);
    repeat (phase) @(posedge clk_core);
    #(0.1);
    rst_dec_n = 1'b0;
    #(length * period_ns);
    rst_dec_n = 1'b1;
  endtask

  // random requests over loaded planes of dies 0 to 3, until traffic_stop
  task automatic random_traffic(int channels, int cycles_limit, int page_last_max);
    int elapsed;
    traffic_running = 1;
    traffic_stop = 0;
    elapsed = 0;
    while (!traffic_stop && elapsed < cycles_limit) begin
      int c;
      int d;
      int p;
      c = $urandom % 4;
      d = $urandom % 4;
      p = $urandom % 2;
      if (channels[c]) begin
        if (!model.loaded(c, d, p)) begin
          if (model.plane_state[c][d][p] == PLANE_IDLE) send_load(c, d, p);
        end else if ($urandom % 100 < 2) begin
          send_unload(c, d, p);
        end else if ($urandom % 2 == 0) begin
          int line;
          line = $urandom % 256;
          if (model.line_queued(c, d) < 8 && !model.address_busy(c, d, p, line, 0))
            void'(send_line(c, d, p, line, random_budget()));
        end else begin
          int first;
          int last;
          first = $urandom % 256;
          last = $urandom % (page_last_max + 1);
          if (first + last > 255) first = 255 - last;
          if (model.page_queued(c, d) < 5 && !model.address_busy(c, d, p, first, last))
            void'(send_page(c, d, p, first, last, random_budget()));
        end
      end
      throttle(1);
      @(posedge clk_core);
      elapsed++;
    end
    traffic_running = 0;
  endtask

  function automatic int random_budget();
    case ($urandom % 4)
      0: return $urandom % 64;
      1: return 64 + $urandom % 1024;
      2: return 1024 + $urandom % 8192;
      default: return 65535 - $urandom % 256;
    endcase
  endfunction

  // end of every run

  // With credits withheld, 256 LINEs are taken, plus one for each unit that the decoder
  // took meanwhile, since that unit's entry is freed after its retry window. The link
  // may take up to two more into the ingress skid buffer before ftl_req_ready falls.
  localparam int INGRESS_DEPTH = 2;

  task automatic table_check();
    int held;
    int offered;
    int taken;
    int delivered_before;
    int stalled;
    longint accepted_before;

    normal_flow();
    send_config(1, 4'b1111);
    load_planes(4'b1111, 8, 1);
    wait_quiet();
    decoder.credit_mode = 1;
    delivered_before = model.units_delivered;
    accepted_before = ftl.accepted;
    offered = 0;
    for (int i = 0; i < 300; i++) begin
      void'(send_line(i % 4, (i / 4) % 8, 0, i % 256, 60000));
      offered++;
    end

    // wait for the link to stop
    stalled = 0;
    while (stalled < 400) begin
      longint previous;
      previous = ftl.accepted;
      @(posedge clk_core);
      if (ftl.accepted == previous) stalled++;
      else stalled = 0;
    end
    taken = int'(ftl.accepted - accepted_before);
    held = taken - (model.units_delivered - delivered_before);
    if (held < TABLE_ENTRIES || held > TABLE_ENTRIES + INGRESS_DEPTH)
      model.fail($sformatf("request table took %0d LINEs while the decoder took %0d units, so it held %0d (256 to %0d allowed)",
                           taken, model.units_delivered - delivered_before, held, TABLE_ENTRIES + INGRESS_DEPTH));
    else $display("table check: %0d LINEs taken, %0d units delivered meanwhile", taken, model.units_delivered - delivered_before);

    decoder.credit_mode = 0;
    wait_quiet();
    unload_all();
    wait_quiet();
  endtask

  task automatic finish_run();
    if (ftl.waiting() > 0) model.fail($sformatf("%0d packets never taken by the FTL link", ftl.waiting()));
    model.final_check();
    $display("run %s: %0d packets, %0d units delivered, %0d repeats, %0d responses, %0t",
             test, scoreboard.packets_taken, model.units_delivered, model.repeats_delivered, model.responses_seen, $realtime);
    if (model.errors > 0) $display("BENCH FAIL %0d errors", model.errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Credits return after a stall. Every page segment held has a later deadline than
  // the urgent LINE, so none may leave before it.
  task automatic urgent_after_stall(int tag);
    int pages_before;
    int waited;
    pages_before = model.page_units_delivered;
    decoder.credit_mode = 0;
    waited = 0;
    while (model.requests[tag].delivered == 0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.page_units_delivered != pages_before)
      model.fail($sformatf("%0d page segments with later deadlines left before %s after the credit stall",
                           model.page_units_delivered - pages_before, model.requests[tag].name()));
  endtask

  // runs

  // sustained lines and pages on all four channels
  task automatic run_workload();
    int requested;
    int target;
    int first;
    int last_index;
    real rate;

    load_planes(4'b1111, 8, 2);
    decoder.record_edges = 1;
    requested = 0;
    target = 1800;
    while (requested < target) begin
      int c;
      int least;
      c = 0;
      least = 1 << 30;
      for (int k = 0; k < 4; k++) begin
        if (model.channel_backlog(k) < least) begin
          least = model.channel_backlog(k);
          c = k;
        end
      end
      if (least < 40) begin
        int d;
        int p;
        d = $urandom % 8;
        p = $urandom % 2;
        if ($urandom % 2 == 0) begin
          int line;
          line = $urandom % 256;
          if (model.line_queued(c, d) < 8 && !model.address_busy(c, d, p, line, 0)) begin
            void'(send_line(c, d, p, line, 100 + $urandom % 1500));
            requested++;
          end
        end else if (model.page_queued(c, d) < 4) begin
          int line;
          int last;
          last = 3 + $urandom % 13;
          line = $urandom % (256 - last);
          if (!model.address_busy(c, d, p, line, last)) begin
            void'(send_page(c, d, p, line, last, 500 + $urandom % 4000));
            requested += last + 1;
          end
        end
      end
      throttle(1);
      @(posedge clk_core);
    end
    wait_quiet();
    decoder.record_edges = 0;

    // rate from the 100th unit to the 100th before the last
    first = 99;
    last_index = decoder.taken_edges.size() - 101;
    if (last_index <= first) begin
      model.fail($sformatf("workload delivered only %0d units", decoder.taken_edges.size()));
    end else begin
      rate = real'(last_index - first) / real'(decoder.taken_edges[last_index] - decoder.taken_edges[first]);
      $display("FIGURE line_rate %0.4f", rate);
      if (rate < 0.995) model.fail($sformatf("line_rate %0.4f is below 0.995", rate));
    end
    unload_all();
    wait_quiet();
  endtask

  // preemption and deadline order with preloaded queues
  task automatic run_preempt();
    int urgent;
    int stall_line;

    // strict order: preload channel 0 while it is disabled
    send_config(1, 4'b1110);
    load_planes(4'b0001, 4, 1);
    cycles(100);
    model.strict_order[0] = 1;

    // die 0: six lines, the window holds the first four
    void'(send_line(0, 0, 0, 10, 500));
    void'(send_line(0, 0, 0, 11, 400));
    void'(send_line(0, 0, 0, 12, 300));
    void'(send_line(0, 0, 0, 13, 200));
    void'(send_line(0, 0, 0, 14, 100));
    void'(send_line(0, 0, 0, 15, 40));

    // die 1: pages and a line of one budget, so the line wins the tie
    void'(send_line(0, 1, 0, 20, 250));
    void'(send_page(0, 1, 0, 30, 3, 250));
    void'(send_page(0, 1, 0, 40, 2, 250));

    // die 2: four pages behind which a line with an early deadline waits
    for (int i = 0; i < 4; i++) void'(send_page(0, 2, 0, 64 * i, 7, 3000));
    void'(send_line(0, 2, 0, 200, 30));

    // die 3: budgets near the maximum
    void'(send_page(0, 3, 0, 100, 3, 65535));
    void'(send_line(0, 3, 0, 110, 65000));
    void'(send_line(0, 3, 0, 111, 65535));
    void'(send_line(0, 3, 0, 112, 65534));
    wait_link();
    cycles(50);
    send_config(1, 4'b1111);
    wait_quiet();

    // Deadlines count ticks of TICK_DIV + 1 cycles: after 1,600 cycles (100 ticks) a
    // budget of 50 is earlier than a budget of 200 given before the wait.
    send_config(1, 4'b1110);
    wait_link();
    void'(send_line(0, 0, 0, 60, 200));
    void'(send_line(0, 1, 0, 61, 230));
    wait_link();
    cycles(1600);
    void'(send_line(0, 2, 0, 62, 50));
    void'(send_line(0, 3, 0, 63, 160));
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();
    model.strict_order[0] = 0;

    // a late line with the earliest deadline, while pages stream on its die
    for (int i = 0; i < 4; i++) void'(send_page(0, 2, 0, 32 * i, 31, 3000));
    wait_link();
    cycles(300);
    urgent = send_line(0, 2, 0, 250, 20);
    wait_link();
    model.requests[urgent].check_bound = 1;
    cycles(300);
    urgent = send_line(0, 3, 0, 251, 20);
    wait_link();
    model.requests[urgent].check_bound = 1;
    wait_quiet();

    // deadlines on both sides of 2^16 ticks, with the time counter past 200 ticks
    while (model.time_estimate() < 200) cycles(100);
    send_config(1, 4'b1110);
    wait_link();
    cycles(100);
    model.strict_order[0] = 1;
    void'(send_page(0, 0, 0, 0, 3, 65469));
    void'(send_line(0, 1, 0, 10, 65400));
    void'(send_page(0, 2, 0, 20, 3, 257));
    void'(send_line(0, 3, 0, 30, 512));
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();
    model.strict_order[0] = 0;

    // a die whose line queue once held more than its window takes a late LINE into the window
    send_config(1, 4'b1110);
    wait_link();
    cycles(100);
    for (int i = 0; i < 7; i++) void'(send_line(0, 1, 0, 70 + i, 900 + i));
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();
    void'(send_page(0, 0, 0, 100, 47, 60000));
    wait_link();
    cycles(200);
    urgent = send_line(0, 1, 0, 90, 300);
    wait_link();
    model.requests[urgent].check_bound = 1;
    wait_quiet();

    // a new page head with a late deadline must not keep the key of the page before it
    send_config(1, 4'b1110);
    wait_link();
    cycles(100);
    model.strict_order[0] = 1;
    void'(send_page(0, 1, 0, 0, 2, 300));
    void'(send_page(0, 1, 0, 10, 11, 65435));
    void'(send_line(0, 2, 0, 40, 700));
    void'(send_line(0, 2, 0, 41, 900));
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();
    model.strict_order[0] = 0;

    // a late LINE and a late PAGE against a page whose deadline is above 2^16 ticks
    void'(send_page(0, 0, 0, 100, 63, 65469));
    wait_link();
    cycles(300);
    urgent = send_line(0, 1, 0, 7, 400);
    wait_link();
    model.requests[urgent].check_bound = 1;
    cycles(300);
    urgent = send_page(0, 2, 0, 8, 1, 400);
    wait_link();
    model.requests[urgent].check_bound = 1;
    wait_quiet();

    // an entry that becomes overdue during a long credit stall must leave first
    load_planes(4'b0010, 2, 1);
    decoder.credit_mode = 1;
    void'(send_page(1, 0, 0, 0, 40, 3000));
    wait_link();
    cycles(200);
    stall_line = send_line(1, 1, 0, 77, 5);
    wait_link();
    cycles(4000);
    urgent_after_stall(stall_line);
    wait_quiet();
    unload_all();
    wait_quiet();
  endtask

  // Waits until the model's time reaches target, counted in 24-bit signed order
  // so that a target past the wrap is reached after it. A step that starts late
  // fails, because it would no longer straddle the wrap.
  task automatic wait_time(int target);
    if (signed24(model.time_estimate() - target) > 2)
      model.fail($sformatf("wrap run: time %0d already past %0d", model.time_estimate(), target & 24'hFFFFFF));
    while (signed24(model.time_estimate() - target) < 0) cycles(4);
  endtask

  // Deadline order, preemption and an overdue entry across the 24-bit wrap. The
  // time counter starts at +time_start, written by tb/cts_time_start.sv, about
  // 300 ticks before the wrap. Budgets are given as the ticks left to the wrap
  // plus an offset, so each deadline lands at that offset from the wrap. Where
  // +time_start_optional allows a counter left unwritten, the same steps run
  // at the same times with no wrap between them.
  task automatic run_wrap();
    int start;
    int wrap_time;
    int ahead;
    int urgent;
    int stall_line;

    if (!$value$plusargs("time_start=%d", start)) model.fail("wrap run without +time_start");
    wrap_time = 0;
    if (signed24(model.time_estimate() - start) < 0 || signed24(model.time_estimate() - start) > 4) begin
      wrap_time = (-start) & 24'hFFFFFF;
      if ($test$plusargs("time_start_optional"))
        $display("wrap run: time counter not written (the design has no cts_ftl_ingress to bind to), time %0d",
                 model.time_estimate());
      else
        model.fail($sformatf("wrap run: time counter not written, time %0d against +time_start=%0d",
                             model.time_estimate(), start));
    end

    // strict order of deadlines on both sides of the wrap
    wait_time(wrap_time - 300);
    send_config(1, 4'b1110);
    load_planes(4'b0001, 4, 2);
    cycles(100);
    model.strict_order[0] = 1;
    ahead = signed24(wrap_time - model.time_estimate());
    void'(send_line(0, 0, 0, 10, ahead - 18));
    void'(send_line(0, 0, 1, 11, ahead + 42));
    void'(send_line(0, 0, 0, 12, ahead - 38));
    void'(send_line(0, 0, 1, 13, ahead + 62));
    void'(send_page(0, 1, 0, 20, 1, ahead + 22));
    void'(send_line(0, 1, 1, 21, ahead + 2));
    void'(send_line(0, 2, 0, 30, 65535));
    void'(send_page(0, 2, 1, 40, 2, 65000));
    void'(send_line(0, 2, 0, 31, ahead - 200));

    // ties just past the wrap: arrival order, then the line
    void'(send_line(0, 3, 0, 50, ahead + 17));
    void'(send_line(0, 3, 1, 51, ahead + 17));
    void'(send_page(0, 3, 0, 60, 1, ahead + 17));
    wait_link();
    cycles(50);
    send_config(1, 4'b1111);
    wait_quiet();
    model.strict_order[0] = 0;

    // Pages whose deadlines lie past the wrap stream on die 2. A late LINE and a
    // late PAGE with deadlines before the wrap are earlier, although their
    // deadlines are the larger numbers.
    for (int i = 0; i < 4; i++) void'(send_page(0, 2, 0, 32 * i, 15, 3000));
    wait_link();
    cycles(300);
    urgent = send_line(0, 3, 0, 250, 20);
    wait_link();
    model.requests[urgent].check_bound = 1;
    cycles(300);
    urgent = send_page(0, 1, 1, 8, 1, 40);
    wait_link();
    model.requests[urgent].check_bound = 1;
    wait_quiet();

    // A page of channel 1 ends past the wrap and a LINE just before it. Credits
    // are withheld until the LINE is overdue and the time has wrapped.
    wait_time(wrap_time - 160);
    load_planes(4'b0010, 2, 1);
    decoder.credit_mode = 1;
    void'(send_page(1, 0, 0, 0, 40, 3000));
    wait_link();
    cycles(200);
    stall_line = send_line(1, 1, 0, 77, 5);
    wait_link();

    // Meanwhile channel 0 holds requests of both sides while the time wraps, and
    // takes more after it. When the channel is enabled most of them are overdue,
    // and they must leave in strict order.
    wait_time(wrap_time - 60);
    send_config(1, 4'b1110);
    wait_link();
    model.strict_order[0] = 1;
    ahead = signed24(wrap_time - model.time_estimate());
    void'(send_line(0, 0, 0, 70, ahead - 40));
    void'(send_line(0, 0, 1, 71, ahead + 112));
    void'(send_line(0, 1, 0, 72, ahead - 20));
    void'(send_page(0, 1, 1, 80, 1, ahead + 30));
    void'(send_line(0, 2, 0, 73, ahead + 70));
    void'(send_page(0, 3, 1, 90, 0, ahead - 50));
    wait_link();
    wait_time(wrap_time + 100);
    void'(send_line(0, 2, 1, 74, 0));
    void'(send_line(0, 3, 0, 75, 50));
    void'(send_page(0, 1, 0, 100, 1, 0));
    wait_link();
    send_config(1, 4'b1111);
    wait_time(wrap_time + 130);
    urgent_after_stall(stall_line);
    wait_quiet();
    model.strict_order[0] = 0;
    unload_all();
    wait_quiet();
  endtask

  // units granted out of arrival order, every header checked
  task automatic run_order();
    send_config(1, 4'b0000);
    load_planes(4'b1111, 4, 2);
    cycles(100);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) begin
        void'(send_line(c, i % 4, i % 2, 16 * i + c, 2000 - 200 * i));
        if (i % 3 == 0) void'(send_page(c, (i + 1) % 4, 1, 8 * i, 4, 1900 - 200 * i));
      end
    end
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();
    fork
      random_traffic(4'b1111, 3000, 15);
    join
    wait_quiet();
    unload_all();
    wait_quiet();

    // cases from the model checking of the pipeline and the protocol
    // Two lines of one die with one deadline leave in arrival order. The slow
    // tick keeps both deadlines equal.
    send_config(0, 255);
    send_config(1, 4'b1110);
    load_planes(4'b0001, 1, 1);
    cycles(50);
    void'(send_line(0, 0, 0, 20, 900));
    void'(send_line(0, 0, 0, 21, 900));
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();

    // a lone line to an idle channel gives exactly one command and one unit
    void'(send_line(0, 0, 0, 22, 300));
    wait_quiet();

    // UNLOAD right behind a line: RELEASE only after the line's last beat
    send_load(1, 3, 2);
    void'(send_line(1, 3, 2, 40, 200));
    send_unload(1, 3, 2);
    wait_quiet();
    send_config(0, 15);
    unload_all();
    wait_quiet();
  endtask

  // rst_n alone in mid-burst with the PHY queue full
  task automatic run_reset_core();
    real offsets [3] = '{0.1, 0.25, 0.6};
    find_dies();
    for (int round = 0; round < 3; round++) begin
      int c;
      int waited;
      c = round % 4;
      load_planes(4'b1111, 4, 1);
      for (int d = 0; d < 4; d++) void'(send_page(c, d, 0, 0, 63, 1000));
      for (int k = 0; k < 4; k++) if (k != c) void'(send_page(k, 0, 0, 100, 31, 1000));

      // a page head of a high die that the reset must clear
      for (int k = 0; k < 4; k++) begin
        send_load(k, model.dies_low - 2, 0);
        void'(send_page(k, model.dies_low - 2, 0, 0, 63, 60000));
      end
      wait_link();

      // PHY holding three commands and a beat on the bus
      waited = 0;
      while (!(phy_cmd_ready[c] == 1'b0 && phy_rd_valid[c] == 1'b1 && phy_rst_n[c]) && waited < 5000) begin
        @(posedge phy_clk[c]);
        waited++;
      end
      if (waited >= 5000) model.fail($sformatf("channel %0d never filled its PHY queue", c));
      reset_core(8, offsets[round]);
      normal_flow();

      // new traffic after the reset
      load_planes(4'b1111, 4, 1);
      for (int k = 0; k < 4; k++) begin
        void'(send_line(k, 1, 0, 5, 300));
        void'(send_page(k, 2, 0, 9, 6, 400));
      end
      wait_quiet();
      unload_all();
      wait_quiet();
    end
  endtask

  // rst_dec_n alone in each clk_core cycle of a clk_dec cycle
  task automatic run_reset_dec();
    load_planes(4'b1111, 4, 2);
    fork
      random_traffic(4'b1111, 30000, 7);
      begin
        for (int round = 0; round < 10; round++) begin
          cycles(150 + $urandom % 100);
          if (round < 4) begin
            reset_decoder(4, round);
          end else if (round < 8) begin
            // just after a unit was on the bus
            while (!(dec_valid && rst_dec_n)) @(posedge dec_clk);
            @(posedge dec_clk);
            repeat (round - 4) @(posedge clk_core);
            #(0.1);
            rst_dec_n = 1'b0;
            #(4 * period_ns);
            rst_dec_n = 1'b1;
          end else begin
            // long reset with dec_credit held at 1, which must be ignored
            decoder.credit_in_reset = 1;
            reset_decoder(40, round % 4);
            decoder.credit_in_reset = 0;
          end
        end
        traffic_stop = 1;
      end
    join
    wait_quiet();
    unload_all();
    wait_quiet();
  endtask

  // both resets together in mid-traffic
  task automatic run_reset_both();
    for (int round = 0; round < 3; round++) begin
      load_planes(4'b1111, 4, 2);
      fork
        random_traffic(4'b1111, 100000, 15);
        begin
          cycles(400 + 200 * round);
          #(0.2);
          rst_dec_n = 1'b0;
          #(0.1 * round);
          reset_core(4 + 4 * round, 0.0);
          #(period_ns * round);
          rst_dec_n = 1'b1;
        end
      join
      normal_flow();
      load_planes(4'b1111, 4, 2);
      fork
        random_traffic(4'b1111, 600, 7);
      join
      wait_quiet();
      unload_all();
      wait_quiet();
    end
  endtask

  // each reset at its minimum length from a random state, and an access just after
  task automatic run_reset_min();
    for (int round = 0; round < 6; round++) begin
      int which;
      which = round % 3;
      load_planes(4'b1111, 4, 2);
      fork
        random_traffic(4'b1111, 100000, 15);
        begin
          cycles(100 + $urandom % 1200);
          if (which == 0) begin
            // rst_n, with a LOAD on the link in the first cycle after it rises
            int c;
            c = $urandom % 4;
            @(negedge clk_core);
            #(0.1);
            rst_n = 1'b0;
            traffic_stop = 1;
            ftl.flush_request = 1'b1;
            repeat (3) @(posedge clk_core);
            @(negedge clk_core);
            ftl.push(make_packet(KIND_LOAD, c, 3, 3, 0, 0, 0, 0, 0));
            @(posedge clk_core);
            #(0.1);
            rst_n = 1'b1;
            void'(send_line(c, 3, 3, 33, 100));
          end else if (which == 1) begin
            decoder.credit_in_reset = $urandom % 2;
            reset_decoder(4, $urandom % 4);
            decoder.credit_in_reset = 0;
            traffic_stop = 1;
          end else begin
            traffic_stop = 1;
            @(posedge dec_clk);
            repeat ($urandom % 4) @(posedge clk_core);
            #(0.1);
            rst_dec_n = 1'b0;
            reset_core(4, 0.0);
            rst_dec_n = 1'b1;
          end
        end
      join
      normal_flow();
      wait_quiet();
      unload_all();
      wait_quiet();
    end
  endtask

  // Answers that the ingress decides itself (BAD_KIND, BAD_CONFIG, RANGE and FULL for
  // PAGE_SHARE) queue behind a held response link and must leave in link order. With
  // PAGE_SHARE at 0 every PAGE in range is refused FULL by the ingress, and a PAGE that
  // also runs past line 255 gets RANGE, the first code of the list. Dies stay below 8,
  // which every DIES has.
  task automatic ingress_answers_held();
    logic [31:0] want [$];
    logic [31:0] got [$];
    int bad_kinds [4] = '{0, 6, 9, 15};
    int tags [$];
    longint taken_before;

    send_config(2, 0);
    wait_quiet();
    ftl.response_mode = 1;
    response_log.delete();
    log_responses = 1;
    taken_before = scoreboard.packets_taken;
    for (int i = 0; i < 16; i++) begin
      int c;
      int d;
      int p;
      int tag;
      c = i % 4;
      d = (3 * i) % 8;
      p = (i / 4) % 4;
      case (i % 4)
        0: begin
          ftl.push(make_packet(bad_kinds[(i / 4) % 4], c, d, p, 0, 0, 0, 0, 0));
          want.push_back({4'(RSP_ERROR), 2'(c), 4'(d), 2'(p), 4'(ERROR_BAD_KIND), 16'd0});
        end
        1: begin
          tag = new_tag();
          tags.push_back(tag);
          ftl.push(make_packet(KIND_LINE, c, d, p, 10 + i, 1 + i, 100, tag, 0));
          want.push_back({4'(RSP_REJECT), 2'(c), 4'(d), 2'(p), 4'(REJECT_RANGE), 16'(tag)});
        end
        2: begin
          send_config(3 + 17 * i, i);
          want.push_back({4'(RSP_ERROR), 2'd0, 4'd0, 2'd0, 4'(ERROR_BAD_CONFIG), 16'd0});
        end
        default: begin
          tag = new_tag();
          tags.push_back(tag);
          if ((i / 4) % 2 == 0) begin
            ftl.push(make_packet(KIND_PAGE, c, d, p, 200 + i, 60, 100, tag, 0));
            want.push_back({4'(RSP_REJECT), 2'(c), 4'(d), 2'(p), 4'(REJECT_RANGE), 16'(tag)});
          end else begin
            ftl.push(make_packet(KIND_PAGE, c, d, p, 16 * i, 3, 100, tag, 0));
            want.push_back({4'(RSP_REJECT), 2'(c), 4'(d), 2'(p), 4'(REJECT_FULL), 16'(tag)});
          end
        end
      endcase
    end
    cycles(300);
    if (ftl_rsp_valid !== 1'b1)
      model.fail("no response offered while 16 ingress answers wait behind the held response link");
    $display("ingress answers held: the link took %0d of 16 packets while the response link was held",
             scoreboard.packets_taken - taken_before);
    ftl.response_mode = 0;
    wait_quiet();
    log_responses = 0;

    foreach (response_log[i]) begin
      logic [31:0] word;
      word = response_log[i];
      if ((word[31:28] == RSP_ERROR && (word[19:16] == ERROR_BAD_KIND || word[19:16] == ERROR_BAD_CONFIG)) ||
          (word[31:28] == RSP_REJECT && word[15:0] inside {tags}))
        got.push_back(word);
    end
    if (got.size() != want.size()) begin
      model.fail($sformatf("%0d ingress answers seen, %0d sent", got.size(), want.size()));
    end else begin
      foreach (want[i])
        if (got[i] != want[i])
          model.fail($sformatf("ingress answer %0d is %h, %h expected in link order", i, got[i], want[i]));
    end
    send_config(2, 192);
    wait_link();
  endtask

  // stalled credits and a stalled response link
  task automatic run_stall();
    int urgent;

    // credits withheld while all channels fill their slots
    load_planes(4'b1111, 4, 2);
    decoder.credit_mode = 1;
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < 4; d++) begin
        void'(send_page(c, d, d % 2, 16 * d, 15, 3000 + 100 * d));
        void'(send_line(c, d, 0, 200 + d, 2500));
      end
    wait_link();
    cycles(2000);

    // an urgent LINE behind page segments with later deadlines
    urgent = send_line(2, 0, 1, 99, 50);
    wait_link();
    cycles(1500);
    urgent_after_stall(urgent);
    wait_quiet();

    // random credits
    decoder.credit_mode = 2;
    fork
      random_traffic(4'b1111, 3000, 15);
    join
    decoder.credit_mode = 0;
    wait_quiet();

    // responses held while REJECTs accumulate
    ftl.response_mode = 1;
    for (int i = 0; i < 40; i++) void'(send_line(i % 4, 5, 3, i, 100));
    for (int c = 0; c < 4; c++) void'(send_line(c, 1, 0, 7, 100));
    cycles(3000);
    ftl.response_mode = 0;
    wait_quiet();

    // answers of the ingress held in its own queue
    ingress_answers_held();

    // random response ready
    ftl.response_mode = 2;
    for (int i = 0; i < 30; i++) void'(send_line(i % 4, 6, 2, i, 100));
    fork
      random_traffic(4'b1111, 2000, 7);
    join
    ftl.response_mode = 0;
    wait_quiet();
    unload_all();
    wait_quiet();
  endtask

  // the die count from the answers to LOAD and UNLOAD
  task automatic find_dies();
    for (int d = 8; d < 16; d++) begin
      model.probe_dies = 1;
      send_load(2, d, 0);
      send_unload(2, d, 0);
      wait_quiet();
      model.probe_dies = 0;
    end
    if (model.dies_low != model.dies_high)
      model.fail($sformatf("die count not settled: served below %0d, refused from %0d", model.dies_low, model.dies_high));
    $display("DIES found: %0d", model.dies_low);
  endtask

  // every REJECT and ERROR code, and dies at or above DIES
  task automatic run_errors();
    int dies;

    // kinds and configuration addresses that do not exist
    ftl.push(make_packet(0, 1, 2, 3, 0, 0, 0, 0, 0));
    ftl.push(make_packet(6, 2, 5, 1, 0, 0, 0, 0, 0));
    ftl.push(make_packet(7, 3, 15, 2, 0, 0, 0, 0, 0));
    ftl.push(make_packet(15, 0, 9, 0, 0, 0, 0, 0, 0));
    send_config(3, 1);
    send_config(255, 7);
    wait_quiet();

    // page register state
    load_planes(4'b0011, 2, 2);
    send_load(0, 0, 0);
    send_unload(0, 1, 3);
    void'(send_line(0, 1, 3, 0, 100));
    void'(send_page(1, 0, 2, 0, 3, 100));
    void'(send_line(0, 0, 0, 5, 100));

    // RANGE at the ingress
    ftl.push(make_packet(KIND_LINE, 0, 0, 1, 6, 1, 100, new_tag(), 0));
    void'(send_page(1, 1, 0, 250, 10, 100));
    void'(send_page(1, 1, 0, 200, 55, 100));
    void'(send_page(1, 1, 0, 201, 55, 100));
    wait_quiet();

    // UNLOAD while units are queued, then a LINE, LOAD and UNLOAD to the unloading plane
    send_config(1, 4'b1110);
    void'(send_page(0, 1, 0, 0, 7, 100));
    send_unload(0, 1, 0);
    void'(send_line(0, 1, 0, 9, 100));
    send_load(0, 1, 0);
    send_unload(0, 1, 0);
    wait_link();
    cycles(200);
    send_config(1, 4'b1111);
    wait_quiet();

    find_dies();
    dies = model.dies_low;

    // every die at or above DIES refused, every die below served
    for (int d = 0; d < 16; d++) begin
      int c;
      c = d % 4;
      send_load(c, d, 1);
      void'(send_line(c, d, 1, d, 100));
      void'(send_page(c, d, 1, d, 2, 200));
      send_unload(c, d, 1);
      wait_link();
    end
    wait_quiet();

    release_first();
    release_among_rejects();
    count_under_traffic();
    die_sweep();
  endtask

  // Every plane of every die of one channel at a time, in strict order. Deadlines
  // lie 7 or 8 ticks apart, so a key or compare that is off by 8 ticks reorders
  // them. Lines 3 and 5 reach window slot 3 while the line above them in slot 2
  // is later, and their deadlines differ by 8, so one of them has deadline bit 3
  // at 0 and the other at 1. The last four lines and the second page share one
  // budget and meet in window slots 2 and 3 behind two later lines, so a tie must
  // go to arrival order and then to the line.
  task automatic die_sweep();
    int line_budgets [12] = '{700, 700, 391, 384, 399, 392, 405, 419, 600, 600, 600, 600};
    for (int c = 0; c < 4; c++) begin
      send_config(1, 4'b1111 & ~(1 << c));
      load_planes(1 << c, 16, 4);
      cycles(100);
      model.strict_order[c] = 1;
      for (int d = 0; d < 16; d++) begin
        for (int k = 0; k < 12; k++) void'(send_line(c, d, k % 4, 8 + k, line_budgets[k]));
        void'(send_page(c, d, 2, 100, 1, 412));
        void'(send_page(c, d, 3, 120, 1, 600));
        void'(send_page(c, d, 1, 140, 0, 630));
      end
      for (int d = 0; d < 16; d++)
        for (int p = 0; p < 4; p++) send_unload(c, d, p);
      wait_link();
      send_config(1, 4'b1111);

      // rewriting TICK_DIV must leave CHANNEL_ENABLE alone
      send_config(0, 15);
      wait_quiet();
      model.strict_order[c] = 0;
    end
  endtask

  // An UNLOAD with nothing queued, sent while the channel has no response pending,
  // is answered by RELEASE before the REJECT of a LINE right behind it. Every plane
  // of every channel is tried, after a round of ties on the loaded planes.
  task automatic release_first();
    int release_at [4][16][4];
    int reject_at [4][16][4];
    load_planes(4'b1111, 16, 4);
    wait_quiet();

    // Ties in window slots 0, 2 and 3 around a later line in slot 1. The slow tick
    // gives the four lines of a die one deadline.
    send_config(1, 4'b0000);
    send_config(0, 255);
    wait_link();
    cycles(50);
    model.strict_order = '{1, 1, 1, 1};
    for (int d = 0; d < 16; d++)
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 4; k++) void'(send_line(c, d, 0, 200 + k, k == 1 ? 330 : 300));
    wait_link();
    send_config(1, 4'b1111);
    wait_quiet();
    model.strict_order = '{0, 0, 0, 0};
    send_config(0, 15);

    response_log.delete();
    log_responses = 1;
    for (int d = 0; d < 16; d++)
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          send_unload(c, d, p);
          void'(send_line(c, d, p, 3, 100));
        end
        wait_link();
        cycles(8);
      end
    wait_quiet();
    log_responses = 0;

    foreach (release_at[c, d, p]) begin
      release_at[c][d][p] = -1;
      reject_at[c][d][p] = -1;
    end
    foreach (response_log[i]) begin
      int c;
      int d;
      int p;
      c = response_log[i][27:26];
      d = response_log[i][25:22];
      p = response_log[i][21:20];
      if (response_log[i][31:28] == RSP_RELEASE && release_at[c][d][p] < 0) release_at[c][d][p] = i;
      if (response_log[i][31:28] == RSP_REJECT && reject_at[c][d][p] < 0) reject_at[c][d][p] = i;
    end
    foreach (release_at[c, d, p])
      if (release_at[c][d][p] < 0 || reject_at[c][d][p] < release_at[c][d][p])
        model.fail($sformatf("ch %0d die %0d plane %0d: UNLOAD with nothing queued answered at response %0d, the LINE behind it at %0d",
                             c, d, p, release_at[c][d][p], reject_at[c][d][p]));
  endtask

  // A plane drains while REJECTs of its channel pass one every 5 cycles, so RELEASE
  // and a REJECT are sometimes ready in the same cycle. Both must come. The first
  // REJECT moves by one cycle in each pair of rounds to move the collision. A round
  // gives an even number of events, and the second round of a pair starts with one
  // REJECT more, so the collision meets both parities of the event FIFO slot.
  task automatic release_among_rejects();
    for (int round = 0; round < 40; round++) begin
      int c;
      c = round % 4;
      if ((round / 4) % 2 == 1) begin
        void'(send_line(c, 12, 0, 100, 100));
        wait_quiet();
      end
      send_load(c, 11, 0);
      void'(send_page(c, 11, 0, 16 * (round % 16), 1, 100));
      send_unload(c, 11, 0);
      wait_link();
      cycles(round / 8);
      for (int i = 0; i < 23; i++) begin
        void'(send_line(c, 12, 0, i, 100));
        cycles(5);
      end
      wait_quiet();
    end
  endtask

  // LINEs accepted for die 15 while a page of die 14 completes its units, so an
  // accept and the last beat of another plane's unit often fall in one cycle. The
  // planes must still be released once they are drained and unloaded.
  task automatic count_under_traffic();
    for (int c = 0; c < 4; c++) begin
      send_load(c, 14, 0);
      send_load(c, 15, 0);
      void'(send_page(c, 14, 0, 0, 63, 100));
    end
    for (int i = 0; i < 192; i++) begin
      void'(send_line(i % 4, 15, 0, i / 4, 40));
      cycles(1 + i % 3);
    end
    wait_quiet();
    for (int c = 0; c < 4; c++) begin
      send_unload(c, 14, 0);
      send_unload(c, 15, 0);
    end
    wait_quiet();
  endtask

  // full queues, PAGE_SHARE and the table limit
  task automatic run_full();
    int urgent;
    longint offered_at;

    // a die's line queue and page queue, with channel 0 held
    send_config(1, 4'b1110);
    load_planes(4'b0011, 2, 1);
    cycles(100);
    for (int i = 0; i < 13; i++) void'(send_line(0, 0, 0, i, 1000));
    for (int i = 0; i < 10; i++) void'(send_page(0, 1, 0, 20 * i, 3, 1000));
    wait_link();

    // the link keeps moving for another channel
    offered_at = scoreboard.packets_taken;
    urgent = send_line(1, 0, 0, 77, 10);
    for (int i = 0; i < 4; i++) void'(send_line(0, 0, 0, 100 + i, 10));
    void'(send_line(1, 1, 0, 78, 10));
    wait_link(40);
    if (model.requests[urgent].rejected) model.fail("urgent LINE on channel 1 was rejected");
    cycles(400);
    if (model.requests[urgent].delivered == 0) model.fail("urgent LINE on channel 1 waited behind a full die of channel 0");

    // PAGE_SHARE
    send_config(1, 4'b0000);
    send_config(2, 6);
    load_planes(4'b0100, 8, 1);
    cycles(100);
    for (int d = 0; d < 6; d++) void'(send_page(2, d, 0, 0, 1, 500));
    void'(send_page(2, 6, 0, 0, 1, 500));
    void'(send_page(2, 7, 0, 0, 1, 500));
    void'(send_line(2, 6, 0, 3, 500));
    void'(send_line(2, 7, 0, 4, 500));
    wait_link();
    cycles(50);
    send_config(2, 192);
    send_config(1, 4'b1111);
    wait_quiet();
    unload_all();
    wait_quiet();
  endtask

  // main

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("verbose")) model.verbose = 1;
    void'($value$plusargs("max_errors=%d", model.max_errors));
    $display("run %s, seed %0d", test, seed);

    // Shift mode puts scan_clk on every clock root. The block is still in reset.
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int half = 0; half < 8; half++) begin
      scan_clk = ~scan_clk;
      #1;
      if (phy_clk != {4{scan_clk}} || dec_clk != scan_clk)
        model.fail($sformatf("in shift mode phy_clk %b and dec_clk %b do not follow scan_clk %b", phy_clk, dec_clk, scan_clk));
      #4;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;

    // scan_clk keeps running, and functional operation must not see it
    fork
      forever #5 scan_clk = ~scan_clk;
    join_none

    #(2.3 * period_ns);
    rst_dec_n = 1'b1;
    repeat (8) @(posedge clk_core);
    #(0.1);
    rst_n = 1'b1;
    cycles(20);

    case (test)
      "workload": run_workload();
      "preempt": run_preempt();
      "wrap": run_wrap();
      "order": run_order();
      "reset_core": run_reset_core();
      "reset_dec": run_reset_dec();
      "reset_both": run_reset_both();
      "reset_min": run_reset_min();
      "stall": run_stall();
      "errors": run_errors();
      "full": run_full();
      default: model.fail($sformatf("unknown test %s", test));
    endcase

    table_check();
    finish_run();
  end

endmodule
