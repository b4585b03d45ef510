// Start value of the ingress time counter, for the run across the deadline wrap
`timescale 1ns / 1ps

module cts_time_start (
  input logic clk_core,
  input logic rst_core_n
);

  import cts_model_pkg::*;

  int unsigned start;

  // The counter is written at the first falling edge after the ingress leaves
  // its first reset. ftl_req_ready is still 0 then, so every deadline of the
  // run counts from the new value, and the model's time moves by the same
  // amount. A later reset clears the counter to 0 as usual.
  initial begin
    if ($value$plusargs("time_start=%d", start)) begin
      wait (rst_core_n === 1'b0);
      @(posedge rst_core_n);
      @(negedge clk_core);
      cts_ftl_ingress.now = 24'(start);
      model.tick_base = model.tick_base + real'(start);
      $display("time counter of %m started at %0d", start);
    end
  end

endmodule

// Not part of the design's own bench, which reaches into no part of the design.
bind cts_ftl_ingress cts_time_start u_time_start (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n)
);
