// Four-state check that no clock gate's enable or test enable is unknown after reset
`timescale 1ns / 1ps

// One instance in every gate. It arms with the bench's control-signal check
// (cts_tb.u_xcheck), so both checks follow the same rule and the same
// +xcheck_arm_cycles. The counts go to the bench's cts_gate_enable_summary.
module cts_gate_enable_check (
  input wire clock,
  input wire enable,
  input wire test_enable
);

  string gate;
  bit clocked;
  bit reported;

  // gate path without this instance's own name
  initial begin
    string path;
    path = $sformatf("%m");
    gate = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        gate = path.substr(0, i - 1);
        break;
      end
    end
    cts_tb.u_gate_enable.gates++;
  end

  // The gate latches its enables while the clock is low, so the value at the
  // rising edge is the one that decides the next clock pulse.
  always @(posedge clock) begin
    if (cts_tb.u_xcheck.armed) begin
      if (cts_tb.u_gate_enable.samples == 0) cts_tb.u_gate_enable.first_sample_at = $realtime;
      cts_tb.u_gate_enable.samples++;
      if (!clocked) begin
        clocked = 1'b1;
        cts_tb.u_gate_enable.clocked_gates++;
      end
      if ($isunknown({enable, test_enable})) begin
        cts_tb.u_gate_enable.unknown_samples++;
        if (!reported) begin
          reported = 1'b1;
          cts_tb.u_gate_enable.failed_gates++;
          $error("gate_enable: %s enable is %b, test enable is %b, at %0t",
                 gate, enable, test_enable, $realtime);
        end
      end
    end
  end

endmodule

module cts_gate_enable_summary;

  int gates;
  int clocked_gates;
  int failed_gates;
  longint samples;
  longint unknown_samples;
  realtime first_sample_at;

  final begin
    if (gates == 0) begin
      $error("gate_enable: FAIL, no clock gate watched");
    end else if (samples == 0) begin
      $error("gate_enable: FAIL, never armed: %0d clock gates watched, the X check %0s armed",
             gates, cts_tb.u_xcheck.armed ? "was" : "was never");
    end else if (failed_gates > 0) begin
      $error("gate_enable: FAIL, %0d of %0d clock gates with an unknown enable in %0d of %0d samples, %0d gates never clocked after arming",
             failed_gates, gates, unknown_samples, samples, gates - clocked_gates);
    end else begin
      // A gate behind another gate that stays shut sees no edge, and its
      // enable decides nothing until it does, so it is counted, not failed.
      $display("gate_enable: PASS, %0d clock gates, enable and test enable known in all %0d samples from %0t to %0t, %0d gates never clocked after arming",
               gates, samples, first_sample_at, $realtime, gates - clocked_gates);
    end
  end

endmodule
