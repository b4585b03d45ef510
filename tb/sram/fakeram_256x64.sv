// Simulation model of fakeram_256x64: a write replaces the whole word, and a read
// returns the word at the next rising edge and holds it until the next access.
module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
