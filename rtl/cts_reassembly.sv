// Unit words from the partitions go into two SRAMs per channel, and each
// channel's line ring and page ring keep their three oldest complete, unsent
// units as heads loaded from the request table. Once per clk_dec cycle the
// earliest head is read out and launched through a staging register to the
// decoder port. A unit keeps its slot and table entry until its retry window
// has passed, and a decoder reset rewinds every ring to its oldest unretired unit.
module cts_reassembly (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_dec,
  input  wire         rst_n,
  input  wire         rst_dec_n,
  input  wire         dec_running,
  input  wire         scan_en,
  input  wire [3:0]   unit_valid,
  input  wire [511:0] unit_data,
  input  wire [27:0]  unit_slot,
  input  wire [7:0]   unit_word,
  input  wire [31:0]  unit_index,
  input  wire [31:0]  unit_segment,
  output wire [3:0]   slot_line_free,
  output wire [3:0]   slot_page_free,
  output wire         table_read_valid,
  output wire [7:0]   table_read_index,
  input  wire         table_read_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  table_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         table_free_valid,
  output wire [7:0]   table_free_index,
  output wire         dec_valid,
  output wire [511:0] dec_data,
  output wire [35:0]  dec_tag,
  input  wire         dec_credit
);

  // Head entry fields
  localparam int DEADLINE = 0;
  localparam int LAST = 24;
  localparam int SEGMENT = 25;
  localparam int INDEX = 33;
  localparam int HOST_TAG = 41;
  localparam int ENTRY_BITS = 57;

  // clk_dec phase copy, (s1, s0) as in the divider
  // The divider takes the reset through its own run register, and run_q is a
  // copy of it. The two can differ only for a reset that falls inside their
  // setup window, when the core logic is in reset anyway.
  logic       run_q;
  logic [1:0] phase_q;

  always_ff @(posedge clk_core) begin
    run_q <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!run_q) begin
      phase_q <= 2'b00;
    end else begin
      phase_q <= {phase_q[0], ~phase_q[1]};
    end
  end

  wire launch_cycle = (phase_q == 2'b01);
  wire commit_cycle = (phase_q == 2'b10);

  // Bus hold before a rising dec_clk edge
  // In the cycle before the edge, rst_n leaves the unit on the bus
  // (cts_decoder_port). dec_running is the divider's own run register, so the
  // hold covers exactly the edges that come, and hold_window_q needs the
  // divider running before the cycle, so the first edge after a reset finds
  // no old unit held. hold_late_q carries the hold across the edge itself
  // when the reset has stopped the divider, so the clk_dec registers sampling
  // there see no change; it ends with the edge when the divider runs on.
  logic hold_window_q;
  logic hold_late_q;

  always_ff @(posedge clk_core) begin
    hold_window_q <= dec_running & (phase_q == 2'b10);
    hold_late_q <= dec_running & hold_window_q;
  end

  wire bus_hold = (dec_running & hold_window_q) | (hold_late_q & ~dec_running);

  // Decoder reset seen in clk_core
  wire dec_reset_raw_n = rst_dec_n & rst_n;
  wire dec_reset_sync_n;

  logic flush_q;

  cts_reset_sync u_dec_reset_sync (
    .clk       (clk_core),
    .rst_n     (dec_reset_raw_n),
    .rst_sync_n(dec_reset_sync_n)
  );

  // The synchronizer output falls asynchronously, so one more flop retimes it
  // before it fans out to the rewind logic.
  always_ff @(posedge clk_core) begin
    flush_q <= ~dec_reset_sync_n;
  end

  // Arrival registers
  logic [3:0] arrive_valid_q;

  wire [127:0] arrive_data [4];
  wire [6:0]   arrive_slot [4];
  wire [1:0]   arrive_word [4];
  wire [7:0]   arrive_index [4];
  wire [7:0]   arrive_segment [4];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      arrive_valid_q <= 4'b0000;
    end else begin
      arrive_valid_q <= unit_valid;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_arrive
    wire arrive_clk;

    logic [127:0] data_q;
    logic [6:0]   slot_q;
    logic [1:0]   word_q;
    logic [7:0]   index_q;
    logic [7:0]   segment_q;

    cts_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (unit_valid[channel]),
      .test_enable(scan_en),
      .gated_clk  (arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      data_q <= unit_data[128*channel +: 128];
      slot_q <= unit_slot[7*channel +: 7];
      word_q <= unit_word[2*channel +: 2];
      index_q <= unit_index[8*channel +: 8];
      segment_q <= unit_segment[8*channel +: 8];
    end

    assign arrive_data[channel] = data_q;
    assign arrive_slot[channel] = slot_q;
    assign arrive_word[channel] = word_q;
    assign arrive_index[channel] = index_q;
    assign arrive_segment[channel] = segment_q;
  end

  // Write and completion strobes
  wire [3:0] write_low;
  wire [3:0] write_high;
  wire [3:0] meta_write;
  wire [3:0] complete_line;
  wire [3:0] complete_page;

  for (genvar channel = 0; channel < 4; channel++) begin : g_strobe
    wire unit_done = arrive_valid_q[channel] & (arrive_word[channel] == 2'd3);
    wire page_slot = (arrive_slot[channel][6:5] != 2'b00);

    assign write_low[channel] = arrive_valid_q[channel] & ~arrive_word[channel][1];
    assign write_high[channel] = arrive_valid_q[channel] & arrive_word[channel][1];
    assign meta_write[channel] = arrive_valid_q[channel] & (arrive_word[channel] == 2'd0);
    assign complete_line[channel] = unit_done & ~page_slot;
    assign complete_page[channel] = unit_done & page_slot;
  end

  // Per-slot table index and segment
  wire [15:0] slot_meta [4][128];

  // Each group of 16 slots has a gate ahead of its slots' gates, so that the
  // slots' gates see a clock only when a slot of their group is written.
  for (genvar channel = 0; channel < 4; channel++) begin : g_meta
    wire [7:0] group_clk;

    for (genvar group = 0; group < 8; group++) begin : g_group
      localparam logic [2:0] GROUP = group;

      cts_clock_gate u_gate (
        .clk        (clk_core),
        .enable     (meta_write[channel] & (arrive_slot[channel][6:4] == GROUP)),
        .test_enable(scan_en),
        .gated_clk  (group_clk[group])
      );
    end

    for (genvar slot = 0; slot < 128; slot++) begin : g_slot
      localparam logic [6:0] SLOT = slot;

      wire meta_clk;

      logic [15:0] meta_q;

      cts_clock_gate u_gate (
        .clk        (group_clk[slot/16]),
        .enable     (meta_write[channel] & (arrive_slot[channel] == SLOT)),
        .test_enable(scan_en),
        .gated_clk  (meta_clk)
      );

      always_ff @(posedge meta_clk) begin
        meta_q <= {arrive_index[channel], arrive_segment[channel]};
      end

      assign slot_meta[channel][slot] = meta_q;
    end
  end

  // Shared control, declared ahead of the rings
  logic             request_valid_q;
  logic             request_live_q;
  logic [2:0]       request_ring_q;
  logic [7:0]       request_index_q;
  logic [7:0]       request_segment_q;
  logic             response1_valid_q;
  logic [2:0]       response1_ring_q;
  logic [7:0]       response1_index_q;
  logic [7:0]       response1_segment_q;
  logic             response2_valid_q;
  logic [2:0]       response2_ring_q;
  logic [7:0]       response2_index_q;
  logic [7:0]       response2_segment_q;
  logic             pick_valid_q;
  logic [2:0]       pick_ring_q;
  logic [4:0]       window_valid_q;
  logic [11:0]      window_info_q [5];

  wire [7:0]        want;
  wire [1:0]        ring_queued [8];
  wire [15:0]       ring_meta [8];
  wire [7:0]        head_valid;
  wire [ENTRY_BITS-1:0] head_entry [8];
  wire [6:0]        sent_slot [8];
  wire              commit;
  wire              retire;
  wire [2:0]        request_choice;
  wire              request_issue;

  wire table_push = response2_valid_q & ~flush_q;
  wire [2:0] retire_ring = window_info_q[4][2:0];
  wire last_match = (response2_segment_q == table_read_data[31:24]);
  wire [ENTRY_BITS-1:0] push_entry = {table_read_data[63:48], response2_index_q, response2_segment_q, last_match, table_read_data[23:0]};

  // Checks start at the first reset, because a random start state is not
  // judged
  logic checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Rings and heads
  for (genvar ring = 0; ring < 8; ring++) begin : g_ring
    localparam int CHANNEL = ring % 4;
    localparam bit PAGE = (ring >= 4);
    localparam int WIDTH = PAGE ? 7 : 5;
    localparam int SIZE = PAGE ? 96 : 32;
    localparam logic [WIDTH-1:0] END = WIDTH'(SIZE - 1);
    localparam logic [WIDTH:0] STEP = 1;
    localparam logic [6:0] FIRST = PAGE ? 7'd32 : 7'd0;
    localparam logic [2:0] RING = ring;

    wire completes = PAGE ? complete_page[CHANNEL] : complete_line[CHANNEL];
    wire issues = request_issue & (request_choice == RING);
    wire pops = commit & (pick_ring_q == RING);
    wire retires = retire & (retire_ring == RING);
    wire pushes = table_push & (response2_ring_q == RING);

    // Ring pointers, {wrap, position}
    logic [WIDTH:0] complete_q;
    logic [WIDTH:0] load_q;
    logic [WIDTH:0] sent_q;
    logic [WIDTH:0] retired_q;

    wire [WIDTH:0] complete_next = (complete_q[WIDTH-1:0] == END) ? {~complete_q[WIDTH], {WIDTH{1'b0}}} : complete_q + STEP;
    wire [WIDTH:0] load_next = (load_q[WIDTH-1:0] == END) ? {~load_q[WIDTH], {WIDTH{1'b0}}} : load_q + STEP;
    wire [WIDTH:0] sent_next = (sent_q[WIDTH-1:0] == END) ? {~sent_q[WIDTH], {WIDTH{1'b0}}} : sent_q + STEP;
    wire [WIDTH:0] retired_next = (retired_q[WIDTH-1:0] == END) ? {~retired_q[WIDTH], {WIDTH{1'b0}}} : retired_q + STEP;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        complete_q <= '0;
        load_q <= '0;
        sent_q <= '0;
        retired_q <= '0;
      end else begin
        if (completes) begin
          complete_q <= complete_next;
        end

        if (retires) begin
          retired_q <= retired_next;
        end

        if (flush_q) begin
          load_q <= retired_q;
          sent_q <= retired_q;
        end else begin
          if (issues) begin
            load_q <= load_next;
          end
          if (pops) begin
            sent_q <= sent_next;
          end
        end
      end
    end

    // Metadata of the next unit to load
    // The page ring's pointer never passes 95, but the read covers every code
    // of the pointer so that no read of it is out of range.
    wire [15:0] ring_slots [2**WIDTH];

    for (genvar position = 0; position < 2**WIDTH; position++) begin : g_position
      if (position < SIZE) begin : g_slot
        assign ring_slots[position] = slot_meta[CHANNEL][FIRST + position];
      end else begin : g_unused
        assign ring_slots[position] = 16'd0;
      end
    end

    logic [15:0] meta_q;
    logic        meta_fresh_q;

    always_ff @(posedge clk_core) begin
      meta_q <= ring_slots[load_q[WIDTH-1:0]];
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        meta_fresh_q <= 1'b0;
      end else begin
        meta_fresh_q <= ~issues & ~flush_q;
      end
    end

    // Three-entry head queue, entry 0 is the ring's candidate
    // A ring that sends in every clk_dec cycle pops at each commit, and the
    // pick samples the heads three cycles before the next one. With two
    // entries the refill read had no slack at the table port, and a ring
    // whose read waited a cycle was left out of a pick. The third entry
    // gives its refill two commits.
    logic                  valid0_q;
    logic                  valid1_q;
    logic                  valid2_q;
    logic [1:0]            queued_q;
    logic [ENTRY_BITS-1:0] entry0_q;
    logic [ENTRY_BITS-1:0] entry1_q;
    logic [ENTRY_BITS-1:0] entry2_q;

    wire entry0_clk;
    wire entry1_clk;
    wire entry2_clk;
    wire load0 = pops ? (valid1_q | pushes) : (pushes & ~valid0_q);
    wire load1 = pops ? (valid2_q | (pushes & valid1_q)) : (pushes & valid0_q & ~valid1_q);
    wire load2 = pushes & (pops ? valid2_q : valid1_q);

    cts_clock_gate u_entry0_gate (
      .clk        (clk_core),
      .enable     (load0),
      .test_enable(scan_en),
      .gated_clk  (entry0_clk)
    );

    cts_clock_gate u_entry1_gate (
      .clk        (clk_core),
      .enable     (load1),
      .test_enable(scan_en),
      .gated_clk  (entry1_clk)
    );

    cts_clock_gate u_entry2_gate (
      .clk        (clk_core),
      .enable     (load2),
      .test_enable(scan_en),
      .gated_clk  (entry2_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_q <= (pops & valid1_q) ? entry1_q : push_entry;
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= (pops & valid2_q) ? entry2_q : push_entry;
    end

    always_ff @(posedge entry2_clk) begin
      entry2_q <= push_entry;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n || flush_q) begin
        valid0_q <= 1'b0;
        valid1_q <= 1'b0;
        valid2_q <= 1'b0;
        queued_q <= 2'd0;
      end else begin
        valid0_q <= pops ? (valid1_q | pushes) : (valid0_q | pushes);
        valid1_q <= pops ? (valid2_q | (valid1_q & pushes)) : (valid1_q | (valid0_q & pushes));
        valid2_q <= pops ? (valid2_q & pushes) : (valid2_q | (valid1_q & pushes));
        queued_q <= queued_q + {1'b0, issues} - {1'b0, pops};
      end
    end

    assign want[ring] = ~flush_q & meta_fresh_q & (queued_q != 2'd3) & (complete_q != load_q);
    assign ring_meta[ring] = meta_q;
    assign ring_queued[ring] = queued_q;
    assign head_valid[ring] = valid0_q;
    assign head_entry[ring] = entry0_q;
    assign sent_slot[ring] = FIRST + 7'(sent_q[WIDTH-1:0]);

    // Units of one ring complete in slot order
    always @(posedge clk_core) begin
      if (checks_armed && rst_core_n && completes) begin
        assert (arrive_slot[CHANNEL] == FIRST + 7'(complete_q[WIDTH-1:0]));
      end
    end
  end

  // Table read requests
  // The ring of the last commit asks first, because its next candidate is due
  // at the pick of the commit after next. The other rings ask by the number of
  // entries they hold or have asked for, fewest first, then lowest ring, so
  // that after a rewind every ring asks for a candidate before any ring asks
  // for a second entry.
  logic       refill_valid_q;
  logic [2:0] refill_ring_q;
  logic [2:0] choice;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || flush_q) begin
      refill_valid_q <= 1'b0;
    end else if (commit) begin
      refill_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (commit) begin
      refill_ring_q <= pick_ring_q;
    end
  end

  always_comb begin
    choice = 3'd0;
    for (int level = 2; level >= 0; level--) begin
      for (int ring = 7; ring >= 0; ring--) begin
        if (want[ring] && ring_queued[ring] == 2'(level)) begin
          choice = ring[2:0];
        end
      end
    end
    if (refill_valid_q && want[refill_ring_q]) begin
      choice = refill_ring_q;
    end
  end

  wire request_free = ~request_valid_q | table_read_ready;
  wire request_accept = request_valid_q & table_read_ready;

  assign request_choice = choice;
  assign request_issue = request_free & (|want);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_valid_q <= 1'b0;
      request_live_q <= 1'b0;
    end else begin
      if (request_free) begin
        request_valid_q <= |want;
      end

      if (request_issue) begin
        request_live_q <= 1'b1;
      end else if (flush_q) begin
        request_live_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_issue) begin
      request_ring_q <= choice;
      request_index_q <= ring_meta[choice][15:8];
      request_segment_q <= ring_meta[choice][7:0];
    end
  end

  // Table read data arrives two cycles after the request is taken
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      response1_valid_q <= 1'b0;
      response2_valid_q <= 1'b0;
    end else begin
      response1_valid_q <= request_accept & request_live_q & ~flush_q;
      response2_valid_q <= response1_valid_q & ~flush_q;
    end
  end

  always_ff @(posedge clk_core) begin
    response1_ring_q <= request_ring_q;
    response1_index_q <= request_index_q;
    response1_segment_q <= request_segment_q;
    response2_ring_q <= response1_ring_q;
    response2_index_q <= response1_index_q;
    response2_segment_q <= response1_segment_q;
  end

  assign table_read_valid = request_valid_q;
  assign table_read_index = request_index_q;

  // Output pick, a tournament over the eight candidate heads
  // A ring's number is {page, channel}, so on equal deadlines the lower
  // number is the line or the lower channel, and the first of each pair wins.
  function automatic logic not_later(input logic [23:0] first, input logic [23:0] second);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = second - first;
    return ~difference[23];
  endfunction

  logic [3:0]  round1_valid_q;
  logic [3:0]  round1_second_q;
  logic [23:0] round1_deadline_q [4];
  logic [1:0]  round2_valid_q;
  logic [1:0]  round2_ring_q [2];
  logic [23:0] round2_deadline_q [2];

  for (genvar pair = 0; pair < 4; pair++) begin : g_round1
    wire [23:0] first_deadline = head_entry[2*pair][DEADLINE +: 24];
    wire [23:0] second_deadline = head_entry[2*pair+1][DEADLINE +: 24];
    wire first_wins = head_valid[2*pair] & (~head_valid[2*pair+1] | not_later(first_deadline, second_deadline));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        round1_valid_q[pair] <= 1'b0;
      end else begin
        round1_valid_q[pair] <= head_valid[2*pair] | head_valid[2*pair+1];
      end
    end

    always_ff @(posedge clk_core) begin
      round1_second_q[pair] <= ~first_wins;
      round1_deadline_q[pair] <= first_wins ? first_deadline : second_deadline;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_round2
    wire first_wins = round1_valid_q[2*pair] & (~round1_valid_q[2*pair+1] | not_later(round1_deadline_q[2*pair], round1_deadline_q[2*pair+1]));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        round2_valid_q[pair] <= 1'b0;
      end else begin
        round2_valid_q[pair] <= round1_valid_q[2*pair] | round1_valid_q[2*pair+1];
      end
    end

    always_ff @(posedge clk_core) begin
      round2_ring_q[pair] <= first_wins ? {1'b0, round1_second_q[2*pair]} : {1'b1, round1_second_q[2*pair+1]};
      round2_deadline_q[pair] <= first_wins ? round1_deadline_q[2*pair] : round1_deadline_q[2*pair+1];
    end
  end

  wire line_wins = round2_valid_q[0] & (~round2_valid_q[1] | not_later(round2_deadline_q[0], round2_deadline_q[1]));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= round2_valid_q[0] | round2_valid_q[1];
    end
  end

  always_ff @(posedge clk_core) begin
    pick_ring_q <= line_wins ? {1'b0, round2_ring_q[0]} : {1'b1, round2_ring_q[1]};
  end

  // Credits seen from the core
  // A commit reaches the bus three clk_dec edges after the last credit
  // sample, so the sample must cover the units launched or pending launch in
  // between as well as this one.
  logic       alive_q;
  logic [3:0] credit_sample_q;
  logic       launched_before_q;
  logic       stage_valid_q;
  logic       job_valid_q;

  wire [3:0] credit_count;
  wire       port_ready;
  wire [1:0] in_flight = {1'b0, launched_before_q} + {1'b0, stage_valid_q} + {1'b0, job_valid_q};
  logic      credit_ok_q;

  // Its inputs last change at the launch edge, two cycles before a commit
  always_ff @(posedge clk_core) begin
    credit_ok_q <= (credit_sample_q > {2'b00, in_flight});
  end

  assign commit = commit_cycle & pick_valid_q & head_valid[pick_ring_q] & credit_ok_q & alive_q & ~flush_q;

  // Read job, one per clk_dec cycle
  logic [1:0]  job_channel_q;
  logic [6:0]  job_slot_q;
  logic [35:0] job_tag_q;
  logic [1:0]  low_count_q;
  logic [1:0]  high_count_q;
  logic        capture_low_q;
  logic        capture_high_q;
  logic        capture_low_word_q;
  logic        capture_high_word_q;
  logic [1:0]  capture_channel_q;

  wire [ENTRY_BITS-1:0] picked = head_entry[pick_ring_q];
  wire [35:0] picked_tag = {picked[HOST_TAG +: 16], picked[INDEX +: 8], picked[SEGMENT +: 8], pick_ring_q[1:0], pick_ring_q[2], picked[LAST]};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || flush_q) begin
      job_valid_q <= 1'b0;
    end else if (commit_cycle) begin
      job_valid_q <= commit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (commit) begin
      job_channel_q <= pick_ring_q[1:0];
      job_slot_q <= sent_slot[pick_ring_q];
      job_tag_q <= picked_tag;
    end
  end

  // SRAM reads wait for writes, which come at most every other cycle per
  // channel, so each SRAM finds two free cycles in the four of the window.
  wire read_low = job_valid_q & ~low_count_q[1] & ~write_low[job_channel_q];
  wire read_high = job_valid_q & ~high_count_q[1] & ~write_high[job_channel_q];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || commit_cycle) begin
      low_count_q <= 2'd0;
      high_count_q <= 2'd0;
    end else begin
      low_count_q <= low_count_q + {1'b0, read_low};
      high_count_q <= high_count_q + {1'b0, read_high};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      capture_low_q <= 1'b0;
      capture_high_q <= 1'b0;
    end else begin
      capture_low_q <= read_low;
      capture_high_q <= read_high;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_low_word_q <= low_count_q[0];
    capture_high_word_q <= high_count_q[0];
    capture_channel_q <= job_channel_q;
  end

  // Reassembly SRAMs, words 0 and 1 low, 2 and 3 high
  wire [3:0]   ce_low;
  wire [3:0]   ce_high;
  wire [7:0]   addr_low [4];
  wire [7:0]   addr_high [4];
  wire [127:0] rdata_low [4];
  wire [127:0] rdata_high [4];

  for (genvar channel = 0; channel < 4; channel++) begin : g_port
    localparam logic [1:0] CHANNEL = channel;

    wire read_here = (job_channel_q == CHANNEL);

    assign ce_low[channel] = write_low[channel] | (read_low & read_here);
    assign ce_high[channel] = write_high[channel] | (read_high & read_here);
    assign addr_low[channel] = write_low[channel] ? {arrive_slot[channel], arrive_word[channel][0]} : {job_slot_q, low_count_q[0]};
    assign addr_high[channel] = write_high[channel] ? {arrive_slot[channel], arrive_word[channel][0]} : {job_slot_q, high_count_q[0]};
  end

  cts_sram_256x128 u_data_low0 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_low[0]),
    .we     (write_low[0]),
    .addr   (addr_low[0]),
    .wdata  (arrive_data[0]),
    .rdata  (rdata_low[0])
  );

  cts_sram_256x128 u_data_high0 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_high[0]),
    .we     (write_high[0]),
    .addr   (addr_high[0]),
    .wdata  (arrive_data[0]),
    .rdata  (rdata_high[0])
  );

  cts_sram_256x128 u_data_low1 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_low[1]),
    .we     (write_low[1]),
    .addr   (addr_low[1]),
    .wdata  (arrive_data[1]),
    .rdata  (rdata_low[1])
  );

  cts_sram_256x128 u_data_high1 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_high[1]),
    .we     (write_high[1]),
    .addr   (addr_high[1]),
    .wdata  (arrive_data[1]),
    .rdata  (rdata_high[1])
  );

  cts_sram_256x128 u_data_low2 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_low[2]),
    .we     (write_low[2]),
    .addr   (addr_low[2]),
    .wdata  (arrive_data[2]),
    .rdata  (rdata_low[2])
  );

  cts_sram_256x128 u_data_high2 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_high[2]),
    .we     (write_high[2]),
    .addr   (addr_high[2]),
    .wdata  (arrive_data[2]),
    .rdata  (rdata_high[2])
  );

  cts_sram_256x128 u_data_low3 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_low[3]),
    .we     (write_low[3]),
    .addr   (addr_low[3]),
    .wdata  (arrive_data[3]),
    .rdata  (rdata_low[3])
  );

  cts_sram_256x128 u_data_high3 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (ce_high[3]),
    .we     (write_high[3]),
    .addr   (addr_high[3]),
    .wdata  (arrive_data[3]),
    .rdata  (rdata_high[3])
  );

  // Assembly register
  wire [127:0] low_word = rdata_low[capture_channel_q];
  wire [127:0] high_word = rdata_high[capture_channel_q];
  wire [3:0]   assembly_load;
  wire [511:0] assembly_data;

  assign assembly_load[0] = capture_low_q & ~capture_low_word_q;
  assign assembly_load[1] = capture_low_q & capture_low_word_q;
  assign assembly_load[2] = capture_high_q & ~capture_high_word_q;
  assign assembly_load[3] = capture_high_q & capture_high_word_q;

  for (genvar word = 0; word < 4; word++) begin : g_assembly
    wire word_clk;

    logic [127:0] word_q;

    cts_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (assembly_load[word]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= (word < 2) ? low_word : high_word;
    end

    assign assembly_data[128*word +: 128] = word_q;
  end

  logic        assembly_valid_q;
  logic [35:0] assembly_tag_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || flush_q) begin
      assembly_valid_q <= 1'b0;
    end else if (commit_cycle) begin
      assembly_valid_q <= job_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (commit_cycle) begin
      assembly_tag_q <= job_tag_q;
    end
  end

  // Launch toward clk_dec
  logic [511:0] stage_data_q;
  logic [35:0]  stage_tag_q;

  wire stage_clk;

  cts_clock_gate u_stage_gate (
    .clk        (clk_core),
    .enable     (launch_cycle & assembly_valid_q),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= assembly_data;
    stage_tag_q <= assembly_tag_q;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_valid_q <= 1'b0;
      alive_q <= 1'b0;
      credit_sample_q <= 4'd0;
      launched_before_q <= 1'b0;
    end else if (launch_cycle) begin
      stage_valid_q <= assembly_valid_q & ~flush_q;
      alive_q <= port_ready;
      credit_sample_q <= credit_count;
      launched_before_q <= stage_valid_q;
    end
  end

  cts_decoder_port u_decoder_port (
    .clk_dec     (clk_dec),
    .rst_n       (rst_n),
    .rst_dec_n   (rst_dec_n),
    .bus_hold    (bus_hold),
    .launch_valid(stage_valid_q),
    .launch_data (stage_data_q),
    .launch_tag  (stage_tag_q),
    .credit_count(credit_count),
    .port_ready  (port_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_tag     (dec_tag),
    .dec_credit  (dec_credit)
  );

  // Retry window, five launch edges from launch to retire
  // A unit launched at edge L is on the bus from L + 3 to L + 7 core cycles
  // and its three further clk_dec cycles end at L + 19, so it retires at
  // the launch edge L + 20 unless the decoder reset was seen by then.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || flush_q) begin
      window_valid_q <= 5'd0;
    end else if (launch_cycle) begin
      window_valid_q <= {window_valid_q[3:0], assembly_valid_q};
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch_cycle) begin
      window_info_q[0] <= {assembly_tag_q[19:12], assembly_tag_q[0], assembly_tag_q[1], assembly_tag_q[3:2]};
      window_info_q[1] <= window_info_q[0];
      window_info_q[2] <= window_info_q[1];
      window_info_q[3] <= window_info_q[2];
      window_info_q[4] <= window_info_q[3];
    end
  end

  assign retire = launch_cycle & window_valid_q[4] & ~flush_q;

  // Slot and entry frees
  logic [3:0] line_free_q;
  logic [3:0] page_free_q;
  logic       table_free_valid_q;
  logic [7:0] table_free_index_q;

  wire [3:0] retire_channel = 4'b0001 << retire_ring[1:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      line_free_q <= 4'b0000;
      page_free_q <= 4'b0000;
      table_free_valid_q <= 1'b0;
    end else begin
      line_free_q <= (retire & ~retire_ring[2]) ? retire_channel : 4'b0000;
      page_free_q <= (retire & retire_ring[2]) ? retire_channel : 4'b0000;
      table_free_valid_q <= retire & window_info_q[4][3];
    end
  end

  always_ff @(posedge clk_core) begin
    if (retire) begin
      table_free_index_q <= window_info_q[4][11:4];
    end
  end

  assign slot_line_free = line_free_q;
  assign slot_page_free = page_free_q;
  assign table_free_valid = table_free_valid_q;
  assign table_free_index = table_free_index_q;

  // Crossing into clk_dec: the launch registers change only at the end of the
  // core cycle that follows a clk_dec rising edge
  always @(posedge clk_core) begin
    if (checks_armed && rst_core_n && $past(rst_core_n) && !$past(launch_cycle)) begin
      assert ({stage_valid_q, stage_tag_q, stage_data_q} === $past({stage_valid_q, stage_tag_q, stage_data_q}));
    end
  end

  // Crossing from clk_dec: the sampled registers hold across the sampling edge
  always @(posedge clk_core) begin
    if (checks_armed && rst_core_n && $past(rst_core_n) && $past(launch_cycle)) begin
      assert ({credit_count, port_ready} === $past({credit_count, port_ready}));
    end
  end

  // The phase copy follows the divider
  always @(posedge clk_core) begin
    if (checks_armed && rst_core_n) begin
      assert (phase_q[0] == clk_dec);
    end
  end

  // Every read job ends within its window
  always @(posedge clk_core) begin
    if (checks_armed && rst_core_n && commit_cycle && job_valid_q && !flush_q) begin
      assert (low_count_q + {1'b0, read_low} == 2'd2);
      assert (high_count_q + {1'b0, read_high} == 2'd2);
    end
  end

endmodule
