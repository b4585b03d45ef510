// Binds the clock-gate enable check into every gate wrapper of the RTL
bind cts_tb cts_gate_enable_summary u_gate_enable ();

bind cts_clock_gate cts_gate_enable_check u_gate_enable_check (
  .clock       (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
