// Binds the clock-gate enable check into every ICG cell of the kit, at each Vt
bind cts_tb cts_gate_enable_summary u_gate_enable ();

`define CTS_GATE_ENABLE_BIND(cell) \
  bind cell``_ASAP7_75t_L cts_gate_enable_check u_gate_enable_check (.clock(CLK), .enable(ENA), .test_enable(SE)); \
  bind cell``_ASAP7_75t_R cts_gate_enable_check u_gate_enable_check (.clock(CLK), .enable(ENA), .test_enable(SE)); \
  bind cell``_ASAP7_75t_SL cts_gate_enable_check u_gate_enable_check (.clock(CLK), .enable(ENA), .test_enable(SE));

// The flow resizes the gates and changes their Vt, so every ICG of the kit is bound.
`CTS_GATE_ENABLE_BIND(ICGx1)
`CTS_GATE_ENABLE_BIND(ICGx2)
`CTS_GATE_ENABLE_BIND(ICGx2p67DC)
`CTS_GATE_ENABLE_BIND(ICGx3)
`CTS_GATE_ENABLE_BIND(ICGx4)
`CTS_GATE_ENABLE_BIND(ICGx4DC)
`CTS_GATE_ENABLE_BIND(ICGx5)
`CTS_GATE_ENABLE_BIND(ICGx5p33DC)
`CTS_GATE_ENABLE_BIND(ICGx6p67DC)
`CTS_GATE_ENABLE_BIND(ICGx8DC)

`undef CTS_GATE_ENABLE_BIND
