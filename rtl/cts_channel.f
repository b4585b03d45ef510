rtl/cts_reset_sync.sv
rtl/cts_clock_gate.sv
rtl/cts_clock_divider.sv
rtl/cts_sram_128x64.sv
rtl/cts_die_tracker.sv
rtl/cts_deadline_arbiter.sv
rtl/cts_burst_sequencer.sv
rtl/cts_channel.sv
