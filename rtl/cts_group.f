rtl/cts_reset_sync.sv
rtl/cts_clock_gate.sv
rtl/cts_clock_mux.sv
rtl/cts_clock_divider.sv
rtl/cts_sram_128x64.sv
rtl/cts_sram_256x64.sv
rtl/cts_sram_256x128.sv
rtl/cts_die_tracker.sv
rtl/cts_deadline_arbiter.sv
rtl/cts_burst_sequencer.sv
rtl/cts_channel.sv
rtl/cts_ftl_ingress.sv
rtl/cts_request_table.sv
rtl/cts_ftl_response.sv
rtl/cts_decoder_port.sv
rtl/cts_reassembly.sv
rtl/cts_group.sv
