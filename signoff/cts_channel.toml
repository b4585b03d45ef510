# Channel partition as built by this repository
include = "signoff/cts_channel.limits.toml"
design = "designs/cts_channel.json"
patience = 3

[files]
synth = "build/cts_channel/synth/synth.v"
def = "build/cts_channel/final/final.def"
gds = "build/cts_channel/final/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# The top's SRAMs, for the top-level testbench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cts_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cts_channel/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL declares the ports and drives scan_out low"

# Port budgets of the partition, derived from the top's (see doc/constraints.rst)
[[timing.port]]
name = ["phy_rd_*", "phy_cmd_ready"]
modes = ["func"]
input_ns = [0.0, 0.790]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
output_ns = [-0.060, 0.730]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["req_*", "event_*", "unit_*", "slot_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree; transparent while the clock is low, they hold the last bit for half a cycle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer of each domain"

# The run across the 24-bit deadline wrap (doc/verification.rst, Runs). It
# binds tb/cts_time_start.sv into cts_ftl_ingress to start the time counter
# 310 ticks before the wrap, which the design's own bench may not do, and
# fails if the counter was not written.
[[extra_bench]]
top = "cts_tb"
files = ["rtl/cts_clock_mux.sv", "rtl/cts_sram_256x64.sv", "rtl/cts_sram_256x128.sv", "rtl/cts_ftl_ingress.sv",
         "rtl/cts_request_table.sv", "rtl/cts_ftl_response.sv", "rtl/cts_decoder_port.sv", "rtl/cts_reassembly.sv",
         "rtl/cts_group.sv", "model/cts_model.sv", "tb/cts_ftl_driver.sv", "tb/cts_phy_model.sv",
         "tb/cts_clock_checker.sv", "tb/cts_decoder_model.sv", "tb/cts_scoreboard.sv", "tb/cts_tb.sv",
         "tb/cts_time_start.sv"]
plusargs = ["+test=wrap +time_start=16776906"]
timescale = "1ns/1ps"

# Coverage: branches that no input sequence within the interface reaches (doc/verification.rst, Coverage)
[[coverage.exclude]]
module = "cts_die_tracker"
text = ["if (range_bad) begin"]
reason = "RANGE is answered by the ingress: cts_ftl_ingress rejects a LINE with last not 0 and a PAGE with line + last above 255 (line_range, page_range, the same conditions) and dispatches only requests without them, and the partition stands only behind that ingress, so no request that reaches the die tracker has a range fault"

[[coverage.exclude]]
module = "cts_burst_sequencer"
text = ["if (command_free) begin"]
reason = "the else arm is a command held while phy_cmd_ready is 0; a PHY within the interface lowers ready only while it holds 3 commands (or is in reset, when phy_cmd_valid is 0), and the channel keeps at most 3 units committed from grant until the core sees their eighth beat, after the PHY has dropped them, so a command never meets a full PHY"

# Power goals of release 1.4, a fifth below release 1.3's 14.92 mW and its
# cells' 5.24 mW at the workload (doc/spec.rst, Power)
[[goal]]
figure = "power_mw"
max = 11.9

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 4.19
