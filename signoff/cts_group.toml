# Channel group top level as built by this repository
include = "signoff/cts_group.limits.toml"
design = "designs/cts_group.json"
patience = 4
# The PHY clocks at the top are the partitions' clk_ch, divided from clk_core
# inside them, so they keep a fixed phase to clk_core
related_clocks = [["clk_core", "clk_ch0"], ["clk_core", "clk_ch1"], ["clk_core", "clk_ch2"], ["clk_core", "clk_ch3"]]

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
hold = { scan_en = 0, "u_channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL declares the ports and drives scan_out low. It ties the partitions' scan_in low, where the layout runs each chain through the top's registers into them; with scan_en at 0 a partition does not read scan_in, which its own sign-off proves"

# The decoder bus is timed against dec_clk, the clk_dec forwarded on its port,
# so it takes the clk_dec limits
[[timing.clock]]
name = ["dec_clk"]
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.100]

# The run across the 24-bit deadline wrap (doc/verification.rst, Runs). It
# binds tb/cts_time_start.sv into cts_ftl_ingress to start the time counter
# 310 ticks before the wrap, which the design's own bench may not do. The
# mutant check flattens cts_group, so there the counter is not written and
# the run goes through the same steps without the wrap; the partition's
# entry, where the ingress is never flattened, requires the write.
[[extra_bench]]
top = "cts_tb"
files = ["model/cts_model.sv", "tb/cts_ftl_driver.sv", "tb/cts_phy_model.sv", "tb/cts_clock_checker.sv",
         "tb/cts_decoder_model.sv", "tb/cts_scoreboard.sv", "tb/cts_tb.sv", "tb/cts_time_start.sv"]
plusargs = ["+test=wrap +time_start=16776906 +time_start_optional"]
timescale = "1ns/1ps"

# The decoder-bus runs (doc/verification.rst, Decoder-bus bench): the output
# pick against a ring that sends in every clk_dec cycle, short rst_dec_n at
# every phase and length, and rst_n alone while the decoder holds units and
# inside a unit's bus cycle
[[extra_bench]]
top = "cts_bus_tb"
files = ["model/cts_model.sv", "tb/cts_ftl_driver.sv", "tb/cts_phy_model.sv",
         "tb/cts_scoreboard.sv", "tb/cts_bus_decoder.sv", "tb/cts_bus_tb.sv"]
plusargs = ["+test=pick_page +seed=4", "+test=pick_page +seed=5", "+test=pick_random +seed=1",
            "+test=dec_reset_short +seed=1", "+test=core_reset_held +seed=1",
            "+test=core_reset_cut +seed=1"]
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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree or enters a partition; transparent while the clock is low, they hold the last bit for half a cycle"

[[allow]]
what = "unread_input"
names = ["ftl_req_data[9]", "ftl_req_data[10]", "ftl_req_data[11]", "ftl_req_data[12]", "ftl_req_data[13]", "ftl_req_data[14]", "ftl_req_data[15]", "ftl_req_data[16]", "ftl_req_data[17]", "ftl_req_data[18]", "ftl_req_data[19]", "ftl_req_data[20]", "ftl_req_data[21]", "ftl_req_data[22]", "ftl_req_data[23]", "ftl_req_data[24]", "ftl_req_data[25]", "ftl_req_data[26]", "ftl_req_data[27]", "ftl_req_data[28]", "ftl_req_data[29]", "ftl_req_data[30]", "ftl_req_data[31]", "ftl_req_data[32]", "ftl_req_data[33]", "ftl_req_data[34]", "ftl_req_data[35]", "ftl_req_data[36]", "ftl_req_data[37]", "ftl_req_data[38]", "ftl_req_data[39]", "ftl_req_data[40]", "ftl_req_data[41]", "ftl_req_data[42]", "ftl_req_data[43]", "ftl_req_data[44]", "ftl_req_data[45]", "ftl_req_data[46]", "ftl_req_data[47]", "ftl_req_data[88]", "ftl_req_data[89]", "ftl_req_data[90]", "ftl_req_data[91]", "ftl_req_data[92]", "ftl_req_data[93]", "ftl_req_data[94]", "ftl_req_data[95]", "ftl_req_data[104]", "ftl_req_data[105]", "ftl_req_data[106]", "ftl_req_data[107]", "ftl_req_data[110]", "ftl_req_data[111]", "ftl_req_data[116]", "ftl_req_data[117]", "ftl_req_data[118]", "ftl_req_data[119]", "ftl_req_data[122]", "ftl_req_data[123]"]
reason = "bits that no packet kind defines, which the FTL sends as 0 and the block ignores, and CONFIG data above the widest register (9 bits); see the request packet table of the interface"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_channel*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through two-stage synchronizers of its own, which the partition's whole sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_dec_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through the two-stage reset synchronizer of each domain"

# Power goals of release 1.4, a fifth below release 1.3's 131.37 mW and the
# top's own cells' 15.48 mW at the workload (doc/spec.rst, Power). The
# partitions count among the macros.
[[goal]]
figure = "power_mw"
max = 105.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.4
