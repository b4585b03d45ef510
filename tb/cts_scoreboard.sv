// Monitors on the FTL link and the PHY ports, feeding the reference model
`timescale 1ns / 1ps

module cts_scoreboard (
  input logic              clk_core,
  input logic              rst_n,
  input logic              rst_dec_n,
  input logic              ftl_req_valid,
  input logic [127:0]      ftl_req_data,
  input logic              ftl_req_ready,
  input logic              ftl_rsp_valid,
  input logic [31:0]       ftl_rsp_data,
  input logic              ftl_rsp_ready,
  input logic              dec_clk,
  input logic              dec_valid,
  input logic [3:0]        phy_clk,
  input logic [3:0]        phy_rst_n,
  input logic [3:0]        phy_cmd_valid,
  input logic [3:0][3:0]   phy_cmd_die,
  input logic [3:0][1:0]   phy_cmd_plane,
  input logic [3:0][7:0]   phy_cmd_line,
  input logic [3:0]        phy_cmd_ready,
  input logic [3:0]        phy_rd_valid
);

  import cts_model_pkg::*;

  int cycles_since_release;
  bit response_offered;
  logic [31:0] response_offered_data;
  longint packets_taken;

  // link
  always @(posedge clk_core) begin
    if (rst_n) begin
      cycles_since_release++;
      model.clock();

      // ftl_req_ready may rise no earlier than 3 cycles after rst_n
      if (ftl_req_ready && cycles_since_release <= 3)
        model.fail($sformatf("ftl_req_ready is 1 at the %0dth clk_core edge after rst_n rose", cycles_since_release));

      if (ftl_req_valid && ftl_req_ready) begin
        packets_taken++;
        model.packet(ftl_req_data);
      end

      if (response_offered && !(ftl_rsp_valid && ftl_rsp_data == response_offered_data))
        model.fail($sformatf("response %h withdrawn before it was taken", response_offered_data));
      if (ftl_rsp_valid && ftl_rsp_ready) model.response(ftl_rsp_data);
      response_offered = ftl_rsp_valid && !ftl_rsp_ready;
      response_offered_data = ftl_rsp_data;
    end else begin
      cycles_since_release = 0;
      response_offered = 0;
    end
  end

  // Assertion of rst_n clears every output that could offer or accept a transfer at once.
  // A unit on the decoder bus when rst_n falls in the clk_core cycle before a rising
  // dec_clk edge stays, unchanged, up to that edge (or until rst_dec_n falls), and
  // dec_valid is 0 from the edge on.
  bit dec_hold;

  always @(negedge rst_n) begin
    model.reset_all();
    #1ps;
    if (ftl_req_ready !== 1'b0 || ftl_rsp_valid !== 1'b0 || phy_cmd_valid !== 4'b0 || phy_rst_n !== 4'b0 ||
        !(dec_valid === 1'b0 || (dec_valid === 1'b1 && dec_clk === 1'b0)))
      model.fail($sformatf("1 ps after rst_n fell: ftl_req_ready %b ftl_rsp_valid %b dec_valid %b dec_clk %b phy_cmd_valid %b phy_rst_n %b",
                           ftl_req_ready, ftl_rsp_valid, dec_valid, dec_clk, phy_cmd_valid, phy_rst_n));
    else if (dec_valid === 1'b1) begin
      dec_hold = 1;
      @(posedge clk_core);
      dec_hold = 0;
      #1ps;
      if (dec_clk !== 1'b1 || dec_valid !== 1'b0)
        model.fail($sformatf("dec_valid stayed 1 after rst_n fell; 1 ps after the next clk_core edge dec_clk is %b and dec_valid %b",
                             dec_clk, dec_valid));
    end
  end

  always @(dec_valid) begin
    if (dec_hold && rst_dec_n)
      model.fail("dec_valid changed between the fall of rst_n and the next clk_core edge");
  end

  // PHY commands and beats
  for (genvar c = 0; c < 4; c++) begin : channel
    always @(posedge phy_clk[c]) begin
      if (rst_n && phy_rst_n[c]) begin
        if (phy_cmd_valid[c] && phy_cmd_ready[c])
          model.command(c, int'(phy_cmd_die[c]), int'(phy_cmd_plane[c]), int'(phy_cmd_line[c]));
        if (phy_rd_valid[c]) model.beat(c);
      end
    end
  end

endmodule
