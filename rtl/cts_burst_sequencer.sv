// Burst sequencer of one channel. Units issued on the core side cross into
// clk_ch, wait in a three-entry record ring and go to the PHY as commands in
// issue order. Read beats are paired into 128-bit words, each tagged with the
// record of its unit at the head of the ring, and cross back to the core
// side, where the fourth word of a unit also reports its completion.
module cts_burst_sequencer (
  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         phase,
  input  wire         clk_ch,
  input  wire         ch_rst_n,
  input  wire         test_mode,

  input  wire         issue_valid,
  input  wire [6:0]   issue_slot,
  input  wire [7:0]   issue_index,
  input  wire [7:0]   issue_segment,
  input  wire [3:0]   issue_die,
  input  wire [1:0]   issue_plane,
  input  wire [7:0]   issue_line,
  input  wire         issue_last,

  output wire         phy_rst_n,
  output wire         phy_cmd_valid,
  output wire [3:0]   phy_cmd_die,
  output wire [1:0]   phy_cmd_plane,
  output wire [7:0]   phy_cmd_line,
  input  wire         phy_cmd_ready,
  input  wire         phy_rd_valid,
  input  wire [63:0]  phy_rd_data,

  output wire         unit_valid,
  output wire [127:0] unit_data,
  output wire [6:0]   unit_slot,
  output wire [1:0]   unit_word,
  output wire [7:0]   unit_index,
  output wire [7:0]   unit_segment,

  output wire         done_valid,
  output wire [3:0]   done_die,
  output wire [1:0]   done_plane,
  output wire         done_last
);

  // Record {line, last, plane, die, segment, index, slot}
  localparam RECORD_BITS = 38;

  wire [RECORD_BITS-1:0] issue_record = {issue_line, issue_last, issue_plane, issue_die,
                                         issue_segment, issue_index, issue_slot};

  // Core side: hold an issue made in the second core cycle of a divided
  // period until the next first cycle
  reg                   pending_valid;
  reg [RECORD_BITS-1:0] pending_record;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (phase) begin
      pending_valid <= 1'b0;
    end else if (issue_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (issue_valid && !phase) begin
      pending_record <= issue_record;
    end
  end

  // Core to clk_ch: launch register
  reg                   launch_valid;
  reg [RECORD_BITS-1:0] launch_record;

  wire launch_load = phase & (issue_valid | pending_valid);

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      launch_valid <= 1'b0;
    end else if (phase) begin
      launch_valid <= issue_valid | pending_valid;
    end
  end

  always @(posedge clk_core) begin
    if (launch_load) begin
      launch_record <= pending_valid ? pending_record : issue_record;
    end
  end

  // Checks start at the first reset, because a random start state is not
  // judged
  logic checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The launch register changes only at the core edge that ends the high half
  // of clk_ch, so the next clk_ch edge takes it one core period later and it
  // is held for the whole divided period. An issue never finds the hold
  // register full, because grants are at least 8 core cycles apart.
  always @(negedge clk_core) begin
    if (checks_armed && core_rst_n && ch_rst_n && !test_mode) begin
      assert (!launch_load || (phase && clk_ch));
      assert (!(issue_valid && pending_valid));
    end
  end

  // clk_ch side of the crossing, register to register. It has no reset, to
  // keep logic off the crossing. A value left from before rst_n is dropped
  // because the ring and counters behind it are still in reset at the first
  // two clk_ch edges, while the launch register is already clear.
  reg                   capture_valid;
  reg [RECORD_BITS-1:0] capture_record;

  always @(posedge clk_ch) begin
    capture_valid  <= launch_valid;
    capture_record <= launch_record;
  end

  // PHY reset: held for 8 phy_clk cycles after the clk_ch reset is released
  reg [2:0] phy_reset_count;
  reg       phy_active;

  always @(posedge clk_ch) begin
    if (!ch_rst_n) begin
      phy_reset_count <= 3'd0;
      phy_active      <= 1'b0;
    end else if (!phy_active) begin
      phy_reset_count <= phy_reset_count + 3'd1;
      if (phy_reset_count == 3'd7) begin
        phy_active <= 1'b1;
      end
    end
  end

  // Record ring
  reg [RECORD_BITS-1:0] records [0:2];
  reg [1:0]             write_pointer;
  reg [1:0]             command_pointer;
  reg [1:0]             return_pointer;
  reg [1:0]             unsent_count;

  function automatic [1:0] ring_next(input [1:0] pointer);
    begin
      ring_next = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
    end
  endfunction

  // Pointer value 3 never occurs and reads as entry 2, to keep the mux small
  /* verilator lint_off UNUSEDSIGNAL */
  wire [RECORD_BITS-1:0] command_record = (command_pointer == 2'd0) ? records[0] :
                                          (command_pointer == 2'd1) ? records[1] : records[2];
  wire [RECORD_BITS-1:0] return_record  = (return_pointer == 2'd0) ? records[0] :
                                          (return_pointer == 2'd1) ? records[1] : records[2];
  /* verilator lint_on UNUSEDSIGNAL */

  // Command register
  reg       command_valid;
  reg [3:0] command_die;
  reg [1:0] command_plane;
  reg [7:0] command_line;

  wire command_free = ~command_valid | phy_cmd_ready;
  wire command_send = command_free & phy_active & (unsent_count != 2'd0);

  always @(posedge clk_ch) begin
    if (capture_valid) begin
      records[write_pointer] <= capture_record;
    end
  end

  always @(posedge clk_ch) begin
    if (!ch_rst_n) begin
      write_pointer   <= 2'd0;
      command_pointer <= 2'd0;
      unsent_count    <= 2'd0;
      command_valid   <= 1'b0;
    end else begin
      if (capture_valid) begin
        write_pointer <= ring_next(write_pointer);
      end
      if (command_send) begin
        command_pointer <= ring_next(command_pointer);
      end
      unsent_count <= unsent_count + {1'b0, capture_valid} - {1'b0, command_send};
      if (command_free) begin
        command_valid <= command_send;
      end
    end
  end

  always @(posedge clk_ch) begin
    if (command_send) begin
      command_line  <= command_record[37:30];
      command_plane <= command_record[28:27];
      command_die   <= command_record[26:23];
    end
  end

  assign phy_rst_n     = phy_active & ch_rst_n;
  assign phy_cmd_valid = command_valid & ch_rst_n;
  assign phy_cmd_die   = command_die;
  assign phy_cmd_plane = command_plane;
  assign phy_cmd_line  = command_line;

  // Read beat registers
  reg        beat_valid;
  reg [63:0] beat_data;

  always @(posedge clk_ch) begin
    if (!ch_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= phy_rd_valid & phy_active;
    end
  end

  always @(posedge clk_ch) begin
    beat_data <= phy_rd_data;
  end

  // Word assembly
  reg [2:0]             beat_count;
  reg                   word_valid;
  reg                   word_done;
  reg [127:0]           word_data;
  reg [1:0]             word_number;
  reg [RECORD_BITS-9:0] word_record;

  wire beat_odd = beat_valid & beat_count[0];

  always @(posedge clk_ch) begin
    if (!ch_rst_n) begin
      beat_count     <= 3'd0;
      return_pointer <= 2'd0;
      word_valid     <= 1'b0;
      word_done      <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 3'd1;
      end
      if (beat_valid && beat_count == 3'd7) begin
        return_pointer <= ring_next(return_pointer);
      end
      word_valid <= beat_odd;
      word_done  <= beat_valid & (beat_count == 3'd7);
    end
  end

  // The low half is written with the first beat of the next word one clk_ch
  // cycle after the word is offered, after the core side has sampled it.
  always @(posedge clk_ch) begin
    if (beat_valid && !beat_count[0]) begin
      word_data[63:0] <= beat_data;
    end
    if (beat_odd) begin
      word_data[127:64] <= beat_data;
      word_number       <= beat_count[2:1];
      word_record       <= return_record[RECORD_BITS-9:0];
    end
  end

  // The core side keeps at most three units committed, so the ring never
  // overflows. This check is armed by the clk_ch reset itself: armed by
  // core_rst_n alone, a random start state with the reset synchronizers'
  // outputs already high failed it at the first clk_ch edge, before
  // unsent_count had ever been reset (the top's gate-level run from a random
  // start, cts_group-signoff-whole-7).
  logic ch_checks_armed = 1'b0;

  always @(posedge clk_ch) begin
    if (!ch_rst_n) begin
      ch_checks_armed <= 1'b1;
    end
  end

  always @(posedge clk_ch) begin
    if (ch_checks_armed && ch_rst_n) begin
      assert (!(capture_valid && unsent_count == 2'd3));
    end
  end

  // clk_ch to core: unit and completion registers
  reg         unit_valid_q;
  reg [127:0] unit_data_q;
  reg [1:0]   unit_word_q;
  reg [29:0]  unit_record_q;
  reg         done_valid_q;

  wire unit_load = phase & word_valid;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      unit_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      unit_valid_q <= unit_load;
      done_valid_q <= phase & word_done;
    end
  end

  always @(posedge clk_core) begin
    if (unit_load) begin
      unit_data_q   <= word_data;
      unit_word_q   <= word_number;
      unit_record_q <= word_record;
    end
  end

  // The core side samples the word registers only at the edge that ends the
  // high half of clk_ch, one core period after they were written and one
  // before they can change again.
  always @(negedge clk_core) begin
    if (checks_armed && core_rst_n && ch_rst_n && !test_mode) begin
      assert (!unit_load || clk_ch);
    end
  end

  assign unit_valid   = unit_valid_q;
  assign unit_data    = unit_data_q;
  assign unit_word    = unit_word_q;
  assign unit_slot    = unit_record_q[6:0];
  assign unit_index   = unit_record_q[14:7];
  assign unit_segment = unit_record_q[22:15];
  assign done_valid   = done_valid_q;
  assign done_die     = unit_record_q[26:23];
  assign done_plane   = unit_record_q[28:27];
  assign done_last    = unit_record_q[29];

endmodule
