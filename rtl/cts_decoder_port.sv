// clk_dec side of the decoder bus: output register, header, valid and credits
module cts_decoder_port (
  input  wire         clk_dec,
  input  wire         rst_n,
  input  wire         launch_valid,
  input  wire         launch_hold,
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

  logic         valid_q;
  logic         hold_q;
  logic [511:0] data_q;
  logic [35:0]  tag_q;
  logic [3:0]   credit_q;

  cts_reset_sync u_reset_sync (
    .clk       (clk_dec),
    .rst_n     (rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Capture from the core launch registers
  // These flops take no reset, so nothing sits between them and the core
  // registers. The core launches valid = 0 and hold = 1 from its own reset,
  // and dec_valid is masked until the synchronizer releases.
  always_ff @(posedge clk_dec) begin
    valid_q <= launch_valid;
    hold_q <= launch_hold;
    data_q <= launch_data;
    tag_q <= launch_tag;
  end

  // Credit counter
  always_ff @(posedge clk_dec) begin
    if (!rst_sync_n || hold_q) begin
      credit_q <= 4'd8;
    end else begin
      credit_q <= credit_q - {3'b000, valid_q} + {3'b000, dec_credit};
    end
  end

  assign credit_count = credit_q;
  assign port_ready = rst_sync_n;
  assign dec_valid = valid_q & rst_sync_n;
  assign dec_data = data_q;
  assign dec_tag = tag_q;

  // Checks start at the first reset, because a random start state is not
  // judged
  logic checks_armed = 1'b0;

  always @(posedge clk_dec) begin
    if (!rst_sync_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The core side launches a unit only against a credit that it has seen
  always @(posedge clk_dec) begin
    if (checks_armed && rst_sync_n && !hold_q && valid_q) begin
      assert (credit_q != 4'd0);
    end
  end

endmodule
