// Clock divider by 2 or 4 with a test bypass. The state register is cleared
// synchronously while run is low, so the output stops low on a clk edge and
// never gives a short pulse. run comes from a reset synchronizer that clears
// asynchronously, so a register of its own retimes it first: the state
// register then never sees run change inside its setup and hold window. The
// bypass leg carries two buffers that stand in for the state register's
// clock-to-output, so the offset against clk is about the same in shift mode
// as in functional mode.
module cts_clock_divider #(
  parameter RATIO = 2
) (
  input  wire clk,
  input  wire run,
  input  wire test_mode,
  output wire clk_div,
  output wire running
);

  wire state_q;
  wire divided;
  wire bypass_mid;
  wire bypass;
  wire test_mode_n;
  wire run_n;

  // Run register
  DFFHQNx1_ASAP7_75t_L u_run (
    .CLK(clk),
    .D  (run),
    .QN (run_n)
  );

  INVx1_ASAP7_75t_L u_running (
    .A(run_n),
    .Y(running)
  );

  generate
    if (RATIO == 4) begin : g_ratio4
      wire state0_qn;
      wire state1_qn;
      wire state1_q;
      wire state0_next;
      wire state1_next;

      // Johnson pair: 00, 01, 11, 10
      NOR2x1_ASAP7_75t_L u_next0 (
        .A(state1_q),
        .B(run_n),
        .Y(state0_next)
      );
      NOR2x1_ASAP7_75t_L u_next1 (
        .A(state0_qn),
        .B(run_n),
        .Y(state1_next)
      );

      INVx1_ASAP7_75t_L u_state1_q (
        .A(state1_qn),
        .Y(state1_q)
      );
      DFFHQNx1_ASAP7_75t_L u_state0 (
        .CLK(clk),
        .D  (state0_next),
        .QN (state0_qn)
      );
      DFFHQNx1_ASAP7_75t_L u_state1 (
        .CLK(clk),
        .D  (state1_next),
        .QN (state1_qn)
      );

      assign state_q = state0_qn;
    end else begin : g_ratio2
      wire state_qn;
      wire state_next;
      wire run_q;

      INVx1_ASAP7_75t_L u_run_q (
        .A(run_n),
        .Y(run_q)
      );
      AND2x2_ASAP7_75t_L u_next (
        .A(state_qn),
        .B(run_q),
        .Y(state_next)
      );

      DFFHQNx1_ASAP7_75t_L u_state (
        .CLK(clk),
        .D  (state_next),
        .QN (state_qn)
      );

      assign state_q = state_qn;
    end
  endgenerate

  // state_q is the inverted state, so the output gate restores its polarity
  INVx4_ASAP7_75t_L u_divided (
    .A(state_q),
    .Y(divided)
  );

  BUFx4_ASAP7_75t_L u_bypass0 (
    .A(clk),
    .Y(bypass_mid)
  );
  BUFx4_ASAP7_75t_L u_bypass1 (
    .A(bypass_mid),
    .Y(bypass)
  );

  INVx2_ASAP7_75t_L u_select_n (
    .A(test_mode),
    .Y(test_mode_n)
  );
  AO22x2_ASAP7_75t_L u_mux (
    .A1(divided),
    .A2(test_mode_n),
    .B1(bypass),
    .B2(test_mode),
    .Y (clk_div)
  );

endmodule
