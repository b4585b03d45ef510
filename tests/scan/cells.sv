// Sequential and tie cells of the kit for the scan shift simulation

module scan_cell_sdfh (
  output reg QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);
  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module scan_cell_dffhqn (
  output reg QN,
  input  wire D,
  input  wire CLK
);
  always @(posedge CLK) begin
    QN <= ~D;
  end
endmodule

module scan_cell_dffasrhqn (
  output reg QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// Transparent while CLK is low
module scan_cell_dll (
  output reg Q,
  input  wire D,
  input  wire CLK
);
  always_latch begin
    if (!CLK) begin
      Q <= D;
    end
  end
endmodule

module scan_cell_icg (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);
  reg enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;
endmodule
