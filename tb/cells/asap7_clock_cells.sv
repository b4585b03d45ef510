// Behavioural models of the few kit cells that the clock wrappers instantiate,
// for the project's own simulations outside sign-off
module DFFHQNx1_ASAP7_75t_L (input wire CLK, input wire D, output reg QN);
  always @(posedge CLK) QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_L (input wire A1, input wire A2, input wire B1, input wire B2, output wire Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AND2x2_ASAP7_75t_L (input wire A, input wire B, output wire Y);
  assign Y = A & B;
endmodule

module NOR2x1_ASAP7_75t_L (input wire A, input wire B, output wire Y);
  assign Y = ~(A | B);
endmodule

module INVx1_ASAP7_75t_L (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_L (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_L (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module BUFx4_ASAP7_75t_L (input wire A, output wire Y);
  assign Y = A;
endmodule
