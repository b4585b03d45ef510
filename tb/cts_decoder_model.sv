// Decoder end of the output bus, clocked by dec_clk from the block
`timescale 1ns / 1ps

module cts_decoder_model (
  input  logic         rst_n,
  input  logic         rst_dec_n,
  input  logic         dec_clk,
  input  logic         dec_valid,
  input  logic [511:0] dec_data,
  input  logic [35:0]  dec_tag,
  output logic         dec_credit
);

  import cts_model_pkg::*;

  localparam int BUFFER_DEPTH = 8;

  // credit return: 0 in the cycle after each unit, 1 withheld, 2 random
  int credit_mode;
  int credit_percent = 50;

  // dec_credit held at 1 while rst_dec_n is 0, which the block must ignore
  bit credit_in_reset;

  longint edge_number;
  int held;
  int edges_in_reset;
  longint taken_edges [$];
  bit record_edges;

  logic credit_next = 1'b0;

  // dec_credit leaves the decoder at once when either reset asserts. Across rst_n alone the
  // decoder keeps its units and returns their credits after the release.
  assign dec_credit = rst_n && (rst_dec_n ? credit_next : credit_in_reset);

  always @(negedge rst_n or negedge rst_dec_n) begin
    if (!rst_dec_n) held = 0;
    credit_next <= 1'b0;
  end

  always @(posedge dec_clk) begin
    edge_number++;
    model.decoder_clock(edge_number);
    if (!rst_dec_n) begin
      held = 0;
      edges_in_reset++;
      credit_next <= 1'b0;

      // the reset is synchronized and applied on a clk_dec edge, so the first two edges may still carry a unit
      if (dec_valid && edges_in_reset > 2)
        model.fail($sformatf("dec_valid is 1 at the %0dth dec_clk edge of rst_dec_n", edges_in_reset));
    end else if (!rst_n) begin
      // the unit left on the bus up to the edge after the fall is taken, and the work it belongs to is lost
      edges_in_reset++;
      credit_next <= 1'b0;
      if (dec_valid && edges_in_reset > 1)
        model.fail($sformatf("dec_valid is 1 at the %0dth dec_clk edge of rst_n", edges_in_reset));
      if (dec_valid && held >= BUFFER_DEPTH) model.fail("the block sent a unit without a credit");
      if (dec_valid) held++;
    end else begin
      edges_in_reset = 0;

      // A unit taken here was launched before this edge's credit reached the block.
      if (dec_valid && held >= BUFFER_DEPTH) model.fail("the block sent a unit without a credit");
      if (credit_next) held--;
      if (dec_valid) begin
        held++;
        if (record_edges) taken_edges.push_back(edge_number);
        model.unit_taken(dec_tag, dec_data, edge_number);
      end

      // one credit per cycle, never more than units held
      case (credit_mode)
        0: credit_next <= held > 0;
        1: credit_next <= 1'b0;
        default: credit_next <= held > 0 && ($urandom % 100) < credit_percent;
      endcase
    end
  end

  always @(negedge rst_dec_n) begin
    if (rst_n) model.decoder_reset(edge_number);
  end

  always @(posedge rst_dec_n) begin
    if (rst_n) model.decoder_release(edge_number);
  end

endmodule
