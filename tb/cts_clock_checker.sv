// Shortest high and low phase of a forwarded clock against the clk_core period
`timescale 1ns / 1ps

module cts_clock_checker #(
  parameter string NAME = "clock"
) (
  input logic clk_core,
  input logic clock
);

  import cts_model_pkg::*;

  realtime core_edge;
  realtime core_period;
  realtime last_edge;
  realtime shortest = 1.0e9;
  bit seen;

  always @(posedge clk_core) begin
    if (core_edge > 0) core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  always @(clock) begin
    if (clock !== 1'b0 && clock !== 1'b1) begin
      if (seen) model.fail($sformatf("%s is unknown", NAME));
    end else if (seen && core_period > 0) begin
      realtime phase;
      phase = $realtime - last_edge;
      if (phase < shortest) shortest = phase;
      // 2 ps allows for the rounding of a half period to the time precision
      if (phase < core_period - 0.002)
        model.fail($sformatf("%s %s phase of %0.3f ns, shorter than the clk_core period of %0.3f ns",
                             NAME, clock ? "low" : "high", phase, core_period));
    end
    last_edge = $realtime;
    seen = 1;
  end

endmodule
