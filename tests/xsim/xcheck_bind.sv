// Binds the control-signal X check into the top-level bench for the four-state runs
bind cts_tb cts_xcheck u_xcheck (
  .clk_core (clk_core),
  .rst_n    (rst_n)
);
