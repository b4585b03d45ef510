// clk_dec side of the decoder bus: output register, header, valid and credits
module cts_decoder_port (
  input  wire         clk_dec,
  input  wire         rst_n,
  input  wire         rst_dec_n,
  input  wire         bus_hold,
  input  wire         launch_valid,
  input  wire [511:0] launch_data,
  input  wire [35:0]  launch_tag,
  output wire [3:0]   credit_count,
  output wire         port_ready,
  output wire         dec_valid,
  output wire [511:0] dec_data,
  output wire [35:0]  dec_tag,
  input  wire         dec_credit
);

  wire rst_sync_n;
  wire decoder_sync_n;

  logic         valid_q;
  logic [511:0] data_q;
  logic [35:0]  tag_q;
  logic [3:0]   credit_q;
  logic         decoder_ready_q;

  cts_reset_sync u_reset_sync (
    .clk       (clk_dec),
    .rst_n     (rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // The decoder's own reset. It clears at once, so no unit is on the bus
  // from the moment rst_dec_n falls, and it releases two dec_clk edges after
  // rst_dec_n rises, so the decoder is out of reset before the next unit.
  cts_reset_sync u_decoder_sync (
    .clk       (clk_dec),
    .rst_n     (rst_dec_n),
    .rst_sync_n(decoder_sync_n)
  );

  // Capture from the core launch registers
  // These flops take no reset, so nothing sits between them and the core
  // registers. The core launches valid = 0 from its own reset, and dec_valid
  // is masked until both synchronizers release.
  always_ff @(posedge clk_dec) begin
    valid_q <= launch_valid & rst_sync_n;
    data_q <= launch_data;
    tag_q <= launch_tag;
  end

  // rst_n clears dec_valid at once, except in the clk_core cycle before a
  // rising dec_clk edge (bus_hold). That edge comes all the same, and the
  // decoder may capture up to its budget ahead of it, so the unit stays on
  // the bus up to the edge and the credit counter counts it there. From the
  // edge on, valid_q is 0.
  assign dec_valid = valid_q & decoder_sync_n & (rst_sync_n | bus_hold);

  // Credit counter
  // Only the decoder's reset sets it to 8. Across rst_n alone the decoder
  // keeps the units it holds, and their credits come back afterwards.
  always_ff @(posedge clk_dec) begin
    if (!decoder_sync_n) begin
      credit_q <= 4'd8;
    end else begin
      credit_q <= credit_q - {3'b000, dec_valid} + {3'b000, dec_credit};
    end
  end

  // The core samples readiness a clk_core cycle after a dec_clk edge, so it
  // changes only on that edge.
  always_ff @(posedge clk_dec) begin
    decoder_ready_q <= decoder_sync_n;
  end

  assign credit_count = credit_q;
  assign port_ready = rst_sync_n & decoder_ready_q;
  assign dec_data = data_q;
  assign dec_tag = tag_q;

  // Checks start at the first reset, because a random start state is not
  // judged
  logic checks_armed = 1'b0;

  always @(posedge clk_dec) begin
    if (!decoder_sync_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The core side launches a unit only against a credit that it has seen,
  // and the decoder never holds more units than its depth
  always @(posedge clk_dec) begin
    if (checks_armed && dec_valid) begin
      assert (credit_q != 4'd0);
    end
    if (checks_armed) begin
      assert (credit_q <= 4'd8);
    end
  end

endmodule
