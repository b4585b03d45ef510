{
 "top": "cts_group",
 "files": [
  "rtl/cts_reset_sync.sv",
  "rtl/cts_clock_gate.sv",
  "rtl/cts_clock_mux.sv",
  "rtl/cts_clock_divider.sv",
  "rtl/cts_sram_128x64.sv",
  "rtl/cts_sram_256x64.sv",
  "rtl/cts_sram_256x128.sv",
  "rtl/cts_die_tracker.sv",
  "rtl/cts_deadline_arbiter.sv",
  "rtl/cts_burst_sequencer.sv",
  "rtl/cts_channel.sv",
  "rtl/cts_ftl_ingress.sv",
  "rtl/cts_request_table.sv",
  "rtl/cts_ftl_response.sv",
  "rtl/cts_decoder_port.sv",
  "rtl/cts_reassembly.sv",
  "rtl/cts_group.sv"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_dec_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cts_tb",
  "files": [
   "model/cts_model.sv",
   "tb/cts_ftl_driver.sv",
   "tb/cts_phy_model.sv",
   "tb/cts_clock_checker.sv",
   "tb/cts_decoder_model.sv",
   "tb/cts_scoreboard.sv",
   "tb/cts_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=preempt",
   "+test=order",
   "+test=reset_core",
   "+test=reset_dec +seed=1",
   "+test=reset_dec +seed=2",
   "+test=reset_both",
   "+test=reset_min +seed=3",
   "+test=reset_min +seed=7",
   "+test=stall",
   "+test=errors",
   "+test=full"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "cts_channel",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_128x64"
 ],
 "flow": {
  "config": "flow/cts_group/config.mk",
  "sdc": [
   "constraints/cts_group/func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/spec.rst",
 "model": "model/cts_model.sv",
 "platform": "asap7",
 "goal": {
  "figure": "bench_line_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
