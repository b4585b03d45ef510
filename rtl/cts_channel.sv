// Channel partition. The die tracker queues requests per die, the arbiter
// grants one unit at a time by deadline, and the burst sequencer runs the PHY
// slice on clk_ch, a divide-by-2 of clk_core that is also forwarded as phy_clk.
// The core-side logic here gives each issued unit its reassembly slot, counts
// slot credits and committed units, and opens the arbiter to a kind only while
// a slot of that kind and room for a committed unit are left.
module cts_channel #(
  parameter DIES = 16
) (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  output wire         phy_clk,
  output wire         phy_rst_n,
  output wire         phy_cmd_valid,
  output wire [3:0]   phy_cmd_die,
  output wire [1:0]   phy_cmd_plane,
  output wire [7:0]   phy_cmd_line,
  input  wire         phy_cmd_ready,
  input  wire         phy_rd_valid,
  input  wire [63:0]  phy_rd_data,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [1:0]   req_kind,
  input  wire [3:0]   req_die,
  input  wire [1:0]   req_plane,
  input  wire [7:0]   req_line,
  input  wire [7:0]   req_last,
  input  wire [23:0]  req_deadline,
  input  wire [7:0]   req_index,

  output wire         event_valid,
  input  wire         event_ready,
  output wire [1:0]   event_kind,
  output wire [3:0]   event_code,
  output wire [3:0]   event_die,
  output wire [1:0]   event_plane,
  output wire [7:0]   event_index,

  output wire         unit_valid,
  output wire [127:0] unit_data,
  output wire [6:0]   unit_slot,
  output wire [1:0]   unit_word,
  output wire [7:0]   unit_index,
  output wire [7:0]   unit_segment,

  input  wire         slot_line_free,
  input  wire         slot_page_free,

  input  wire         cfg_enable
);

  localparam [5:0] LINE_SLOTS     = 6'd32;
  localparam [6:0] PAGE_SLOTS     = 7'd96;
  localparam [6:0] PAGE_SLOT_LOW  = 7'd32;
  localparam [6:0] PAGE_SLOT_HIGH = 7'd127;
  localparam [1:0] COMMIT_LIMIT   = 2'd3;

  // Clocks and resets
  wire core_rst_n;
  wire clk_ch;
  wire ch_rst_n;

  cts_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .rst_sync_n(core_rst_n)
  );

  cts_clock_divider #(
    .RATIO(2)
  ) u_clk_ch_divider (
    .clk      (clk_core),
    .run      (core_rst_n),
    .test_mode(test_mode),
    .clk_div  (clk_ch),
    /* verilator lint_off PINCONNECTEMPTY */
    .running  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  cts_reset_sync u_ch_reset_sync (
    .clk       (clk_ch),
    .rst_n     (rst_n),
    .rst_sync_n(ch_rst_n)
  );

  assign phy_clk = clk_ch;

  // Divider phase, a copy of the divider state: 1 in the core cycle that
  // follows a rising edge of clk_ch
  // The divider takes the reset through its own run register, and phase_run
  // is a copy of it. The two can differ only for a reset that falls inside
  // their setup window, when the core logic is in reset anyway.
  reg phase_run;
  reg phase;

  always @(posedge clk_core) begin
    phase_run <= core_rst_n;
    phase <= phase_run & ~phase;
  end

  // Checks start at the first reset, because a random start state is not
  // judged. The divider and phase take the reset a cycle after the core, from
  // their run registers, so the checks wait for phase_run.
  logic checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!phase_run) begin
      checks_armed <= 1'b1;
    end
  end

  always @(negedge clk_core) begin
    if (checks_armed && !test_mode) begin
      assert (phase == clk_ch);
    end
  end

  // Tracker and arbiter
  wire [DIES*4-1:0]    window_valid;
  wire [DIES*4*24-1:0] window_deadline;
  wire [DIES-1:0]      page_valid;
  wire [DIES*24-1:0]   page_deadline;
  wire                 grant_valid;
  wire [3:0]           grant_die;
  wire [2:0]           grant_entry;
  wire                 issue_valid;
  wire [3:0]           issue_die;
  wire [1:0]           issue_plane;
  wire [7:0]           issue_line;
  wire [7:0]           issue_index;
  wire [7:0]           issue_segment;
  wire                 issue_page;
  wire                 issue_last;
  wire                 done_valid;
  wire [3:0]           done_die;
  wire [1:0]           done_plane;
  wire                 done_last;
  reg                  allow_line;
  reg                  allow_page;

  cts_die_tracker #(
    .DIES(DIES)
  ) u_die_tracker (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_kind       (req_kind),
    .req_die        (req_die),
    .req_plane      (req_plane),
    .req_line       (req_line),
    .req_last       (req_last),
    .req_deadline   (req_deadline),
    .req_index      (req_index),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .event_kind     (event_kind),
    .event_code     (event_code),
    .event_die      (event_die),
    .event_plane    (event_plane),
    .event_index    (event_index),
    .window_valid   (window_valid),
    .window_deadline(window_deadline),
    .page_valid     (page_valid),
    .page_deadline  (page_deadline),
    .grant_valid    (grant_valid),
    .grant_die      (grant_die),
    .grant_entry    (grant_entry),
    .issue_valid    (issue_valid),
    .issue_die      (issue_die),
    .issue_plane    (issue_plane),
    .issue_line     (issue_line),
    .issue_index    (issue_index),
    .issue_segment  (issue_segment),
    .issue_page     (issue_page),
    .issue_last     (issue_last),
    .done_valid     (done_valid),
    .done_die       (done_die),
    .done_plane     (done_plane),
    .done_last      (done_last)
  );

  cts_deadline_arbiter #(
    .DIES(DIES)
  ) u_deadline_arbiter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .window_valid   (window_valid),
    .window_deadline(window_deadline),
    .page_valid     (page_valid),
    .page_deadline  (page_deadline),
    .allow_line     (allow_line),
    .allow_page     (allow_page),
    .grant_valid    (grant_valid),
    .grant_die      (grant_die),
    .grant_entry    (grant_entry)
  );

  // Slot allocation in ring order within each kind
  reg [4:0] line_slot;
  reg [6:0] page_slot;

  wire       issue_line_unit = issue_valid & ~issue_page;
  wire       issue_page_unit = issue_valid & issue_page;
  wire [6:0] issue_slot      = issue_page ? page_slot : {2'd0, line_slot};

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      line_slot <= 5'd0;
      page_slot <= PAGE_SLOT_LOW;
    end else begin
      if (issue_line_unit) begin
        line_slot <= line_slot + 5'd1;
      end
      if (issue_page_unit) begin
        page_slot <= (page_slot == PAGE_SLOT_HIGH) ? PAGE_SLOT_LOW : page_slot + 7'd1;
      end
    end
  end

  // Slot credits and committed units
  reg [5:0] line_credits;
  reg [6:0] page_credits;
  reg [1:0] committed;

  wire [5:0] line_credits_next = line_credits + {5'd0, slot_line_free} - {5'd0, issue_line_unit};
  wire [6:0] page_credits_next = page_credits + {6'd0, slot_page_free} - {6'd0, issue_page_unit};
  wire [1:0] committed_next    = committed + {1'b0, issue_valid} - {1'b0, done_valid};
  wire       commit_room       = committed_next != COMMIT_LIMIT;

  // The allows are formed from the next counts, so they fall one cycle after
  // the issue that takes the last slot or the last commit room.
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      line_credits <= LINE_SLOTS;
      page_credits <= PAGE_SLOTS;
      committed    <= 2'd0;
      allow_line   <= 1'b0;
      allow_page   <= 1'b0;
    end else begin
      line_credits <= line_credits_next;
      page_credits <= page_credits_next;
      committed    <= committed_next;
      allow_line   <= cfg_enable & commit_room & (line_credits_next != 6'd0);
      allow_page   <= cfg_enable & commit_room & (page_credits_next != 7'd0);
    end
  end

  always @(posedge clk_core) begin
    if (checks_armed && core_rst_n) begin
      assert (!(issue_valid && committed == COMMIT_LIMIT));
      assert (!(issue_line_unit && line_credits == 6'd0));
      assert (!(issue_page_unit && page_credits == 7'd0));
      assert (!(done_valid && committed == 2'd0 && !issue_valid));
    end
  end

  // Burst sequencer
  wire unit_valid_q;

  cts_burst_sequencer u_burst_sequencer (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .phase        (phase),
    .clk_ch       (clk_ch),
    .ch_rst_n     (ch_rst_n),
    .test_mode    (test_mode),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .issue_index  (issue_index),
    .issue_segment(issue_segment),
    .issue_die    (issue_die),
    .issue_plane  (issue_plane),
    .issue_line   (issue_line),
    .issue_last   (issue_last),
    .phy_rst_n    (phy_rst_n),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd_die  (phy_cmd_die),
    .phy_cmd_plane(phy_cmd_plane),
    .phy_cmd_line (phy_cmd_line),
    .phy_cmd_ready(phy_cmd_ready),
    .phy_rd_valid (phy_rd_valid),
    .phy_rd_data  (phy_rd_data),
    .unit_valid   (unit_valid_q),
    .unit_data    (unit_data),
    .unit_slot    (unit_slot),
    .unit_word    (unit_word),
    .unit_index   (unit_index),
    .unit_segment (unit_segment),
    .done_valid   (done_valid),
    .done_die     (done_die),
    .done_plane   (done_plane),
    .done_last    (done_last)
  );

  assign unit_valid = unit_valid_q & core_rst_n;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
