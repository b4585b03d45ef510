// Four-state check of the control signals of cts_group: every valid, ready,
// PHY reset and forwarded clock at the top's ports, and the control ports of
// each partition u_channel0 to u_channel3, must be 0 or 1 from clk_core rising
// edge ARM_CYCLES + 1 after the first release of rst_n until the end of the
// run, through any later reset. Bound into the bench, whose design instance
// is "dut"; the names below are resolved upwards from the bench, so the same
// checker watches the RTL and the netlists, whose ports keep these names.
//
// Values are sampled at each rising and falling edge of clk_core, before the
// edge's own updates, so each sample is the settled value of the half cycle
// that ends there. An X or Z gives one $error naming the signal, the first
// time that signal is seen unknown; later samples of it are only counted.
// The check also fails if it never started. +xcheck_arm_cycles=N overrides
// ARM_CYCLES.
`timescale 1ns / 1ps

`define CTS_XCHECK_WATCH(index, path) \
  assign watched[index] = path; \
  initial names[index] = `"path`";

`define CTS_XCHECK_CHANNEL(base, n) \
  `CTS_XCHECK_WATCH(base + 0, dut.u_channel``n.phy_clk) \
  `CTS_XCHECK_WATCH(base + 1, dut.u_channel``n.phy_rst_n) \
  `CTS_XCHECK_WATCH(base + 2, dut.u_channel``n.phy_cmd_valid) \
  `CTS_XCHECK_WATCH(base + 3, dut.u_channel``n.req_ready) \
  `CTS_XCHECK_WATCH(base + 4, dut.u_channel``n.event_valid) \
  `CTS_XCHECK_WATCH(base + 5, dut.u_channel``n.unit_valid) \
  `CTS_XCHECK_WATCH(base + 6, dut.u_channel``n.clk_core) \
  `CTS_XCHECK_WATCH(base + 7, dut.u_channel``n.rst_n) \
  `CTS_XCHECK_WATCH(base + 8, dut.u_channel``n.test_mode) \
  `CTS_XCHECK_WATCH(base + 9, dut.u_channel``n.scan_en) \
  `CTS_XCHECK_WATCH(base + 10, dut.u_channel``n.req_valid) \
  `CTS_XCHECK_WATCH(base + 11, dut.u_channel``n.event_ready) \
  `CTS_XCHECK_WATCH(base + 12, dut.u_channel``n.slot_line_free) \
  `CTS_XCHECK_WATCH(base + 13, dut.u_channel``n.slot_page_free) \
  `CTS_XCHECK_WATCH(base + 14, dut.u_channel``n.cfg_enable)

module cts_xcheck #(
  parameter int ARM_CYCLES = 0
) (
  input logic clk_core,
  input logic rst_n
);

  localparam int TOP_SIGNALS = 16;
  localparam int CHANNEL_SIGNALS = 15;
  localparam int SIGNALS = TOP_SIGNALS + 4 * CHANNEL_SIGNALS;

  wire [SIGNALS-1:0] watched;
  string names [SIGNALS];

  // outputs of cts_group
  `CTS_XCHECK_WATCH(0, dut.ftl_req_ready)
  `CTS_XCHECK_WATCH(1, dut.ftl_rsp_valid)
  `CTS_XCHECK_WATCH(2, dut.dec_clk)
  `CTS_XCHECK_WATCH(3, dut.dec_valid)
  `CTS_XCHECK_WATCH(4, dut.phy0_clk)
  `CTS_XCHECK_WATCH(5, dut.phy0_rst_n)
  `CTS_XCHECK_WATCH(6, dut.phy0_cmd_valid)
  `CTS_XCHECK_WATCH(7, dut.phy1_clk)
  `CTS_XCHECK_WATCH(8, dut.phy1_rst_n)
  `CTS_XCHECK_WATCH(9, dut.phy1_cmd_valid)
  `CTS_XCHECK_WATCH(10, dut.phy2_clk)
  `CTS_XCHECK_WATCH(11, dut.phy2_rst_n)
  `CTS_XCHECK_WATCH(12, dut.phy2_cmd_valid)
  `CTS_XCHECK_WATCH(13, dut.phy3_clk)
  `CTS_XCHECK_WATCH(14, dut.phy3_rst_n)
  `CTS_XCHECK_WATCH(15, dut.phy3_cmd_valid)

  // control ports of each partition: its outputs, then the top's controls into it
  `CTS_XCHECK_CHANNEL(TOP_SIGNALS + 0 * CHANNEL_SIGNALS, 0)
  `CTS_XCHECK_CHANNEL(TOP_SIGNALS + 1 * CHANNEL_SIGNALS, 1)
  `CTS_XCHECK_CHANNEL(TOP_SIGNALS + 2 * CHANNEL_SIGNALS, 2)
  `CTS_XCHECK_CHANNEL(TOP_SIGNALS + 3 * CHANNEL_SIGNALS, 3)

  int arm_cycles;
  bit released;
  bit armed;
  longint edges_since_release;
  longint samples;
  longint unknown_samples;
  int failed_signals;
  bit [SIGNALS-1:0] reported;
  realtime armed_at;

  initial begin
    if (!$value$plusargs("xcheck_arm_cycles=%d", arm_cycles)) arm_cycles = ARM_CYCLES;
    $display("xcheck: watching %0d control signals (%0d outputs of cts_group, %0d ports of each of 4 partitions) from clk_core rising edge %0d after rst_n is first released",
             SIGNALS, TOP_SIGNALS, CHANNEL_SIGNALS, arm_cycles + 1);
  end

  always @(posedge rst_n) released = 1'b1;

  // Rising edges are counted from the first release of rst_n; the check
  // starts at rising edge ARM_CYCLES + 1 and samples at every edge after it.
  always @(clk_core) begin
    if (clk_core === 1'b1 && released) begin
      edges_since_release++;
      if (!armed && edges_since_release > arm_cycles) begin
        armed = 1'b1;
        armed_at = $realtime;
      end
    end
    if (armed) begin
      samples++;
      if ($isunknown(watched)) begin
        for (int i = 0; i < SIGNALS; i++) begin
          if ($isunknown(watched[i])) begin
            unknown_samples++;
            if (!reported[i]) begin
              reported[i] = 1'b1;
              failed_signals++;
              $error("xcheck: %s is %b at %0t, clk_core rising edge %0d after rst_n was first released",
                     names[i], watched[i], $realtime, edges_since_release);
            end
          end
        end
      end
    end
  end

  final begin
    if (!armed || samples == 0) begin
      $error("xcheck: FAIL, never armed: rst_n %0s released and %0d clk_core rising edges followed",
             released ? "was" : "was never", edges_since_release);
    end else if (failed_signals > 0) begin
      $error("xcheck: FAIL, %0d of %0d control signals unknown in %0d of %0d signal samples (%0d samples from %0t)",
             failed_signals, SIGNALS, unknown_samples, samples * SIGNALS, samples, armed_at);
    end else begin
      $display("xcheck: PASS, %0d control signals known in all %0d samples from %0t (clk_core rising edge %0d after the release of rst_n) to %0t",
               SIGNALS, samples, armed_at, arm_cycles + 1, $realtime);
    end
  end

endmodule

`undef CTS_XCHECK_CHANNEL
`undef CTS_XCHECK_WATCH
