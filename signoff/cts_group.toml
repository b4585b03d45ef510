# Channel group top level as built by this repository
include = "signoff/cts_group.limits.toml"
design = "designs/cts_group.json"
patience = 4

[files]
synth = "build/cts_group/synth/synth.v"
def = "build/cts_group/final/final.def"
gds = "build/cts_group/final/final.gds"

[[macro]]
name = "cts_channel"
lef = "build/cts_channel/views/cts_channel.lef"
gds = "build/cts_channel/final/final.gds"
lib = { slow = "build/cts_channel/views/cts_channel_slow.lib", typical = "build/cts_channel/views/cts_channel_typical.lib", fast = "build/cts_channel/views/cts_channel_fast.lib" }
report = "build/signoff/cts_channel/report.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cts_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cts_group/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL declares the ports and drives scan_out low"

# The decoder bus is timed against dec_clk, the clk_dec forwarded on its port,
# so it takes the clk_dec limits
[[timing.clock]]
name = ["dec_clk"]
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.100]

# Coverage: branches that no input sequence within the interface reaches (doc/verification.rst, Coverage)
[[coverage.exclude]]
module = "cts_die_tracker"
text = ["if (range_bad) begin"]
reason = "RANGE is answered by the ingress: cts_ftl_ingress rejects a LINE with last not 0 and a PAGE with line + last above 255 (line_range, page_range, the same conditions) and dispatches only requests without them, and the partition stands only behind that ingress, so no request that reaches the die tracker has a range fault"

[[coverage.exclude]]
module = "cts_burst_sequencer"
text = ["if (command_free) begin"]
reason = "the else arm is a command held while phy_cmd_ready is 0; a PHY within the interface lowers ready only while it holds 3 commands (or is in reset, when phy_cmd_valid is 0), and the channel keeps at most 3 units committed from grant until the core sees their eighth beat, after the PHY has dropped them, so a command never meets a full PHY"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree or enters a partition; transparent while the clock is low, they hold the last bit for half a cycle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_dec_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through the two-stage reset synchronizer of each domain"
