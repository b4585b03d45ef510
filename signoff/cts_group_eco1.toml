# Functional ECO 1 on the released top: requests for a disabled channel are
# rejected at the ingress (eco/, flow/eco.mk). The design is the patched copy
# of the RTL, and the layout is the released routed top with the patch's
# cones copied in, so it has the same limits as cts_group and a frozen table
# against the released database.
include = "signoff/cts_group.limits.toml"
name = "cts_group-eco1"
design = "build/eco1/src/cts_group_eco1.json"
patience = 4
related_clocks = [["clk_core", "clk_ch0"], ["clk_core", "clk_ch1"], ["clk_core", "clk_ch2"], ["clk_core", "clk_ch3"]]

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final/final.def"
gds = "build/eco1/final/final.gds"

# The released database is the start. Ports, pins, their order, the outline,
# every released cell's place (the partitions' too) and the clock tree stay as
# released. The patch removes the routed gates that its rewiring leaves
# without loads (flow/eco/cone_patch.py), which the placement check counts.
[frozen]
start = "build/cts_group/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that the patch removes: the released gates left without loads
# once the changed registers and the moved pins are fed from the new cones
# (eco/1-change.txt lists them; make eco-search-commit writes this list)
except = ["_35809_", "_35811_", "_35817_", "_35821_", "_35822_", "_35826_", "_35845_", "_36589_",
          "_36590_", "_36591_", "_36592_", "_36600_", "_36601_", "_36605_", "_36606_", "_36608_",
          "_36609_", "_36610_", "_36611_", "_36612_", "_36613_", "_36614_", "_36615_", "_36616_",
          "_36617_", "_36620_", "_44951_", "_44955_", "_44956_", "_47439_", "_47441_", "_47442_",
          "_47443_", "_47445_", "_47446_", "_47447_", "_47448_", "_47449_", "_47450_", "_47451_",
          "_47452_", "_47453_", "_47454_", "_47455_", "_47456_", "_47457_", "_47458_", "_47459_",
          "_47460_", "_47461_", "_47462_", "_47463_", "_47464_", "_47465_", "_47466_", "_47467_",
          "_47855_", "_47856_", "_47858_", "_47859_", "_47860_", "_47861_", "_47862_", "_47992_",
          "_47995_", "_47996_", "_47997_", "_48000_", "_48001_", "_48002_", "_48005_", "_48006_",
          "_48007_", "_48010_", "_48011_", "_48031_", "_48032_", "_48964_", "_48965_", "_49012_",
          "_49094_", "_49098_", "_49103_", "_49106_", "_49111_", "_49115_", "_49133_", "_49137_",
          "_49138_", "_49139_", "_49140_", "_49141_", "_49142_", "_49230_", "_49231_", "_49234_",
          "_49235_", "_49236_", "_49237_", "_49250_", "_49251_", "_49263_", "_49264_", "_49275_",
          "_49276_", "_49289_", "_49358_", "_49359_", "_49370_", "_49371_", "_49445_", "_49446_",
          "_49473_", "_49474_", "_49496_", "_49497_", "_49502_", "_49503_", "_49554_", "_49555_",
          "_49562_", "_49563_", "_49570_", "_49571_", "_49574_", "_49576_", "_49581_", "_49582_",
          "_49585_", "_49586_", "_49884_", "_49892_", "_49894_", "_49896_", "_49898_", "_49900_",
          "_49902_", "_49904_", "_49906_", "_49908_", "_49910_", "_49912_", "_49914_", "_49916_",
          "_49927_", "_49929_", "_49931_", "_49935_", "_49937_", "_49939_", "_49941_", "_49943_",
          "_49945_", "_49947_", "_49949_", "_49951_", "_49953_", "_49957_", "_49959_", "_49963_",
          "_49965_", "_49967_", "_49969_", "_49977_", "_49981_", "_49991_", "_49993_", "_49997_",
          "_49999_", "_50001_", "_50003_", "_50005_", "hold43045", "rebuffer12615", "rebuffer15384",
          "rebuffer15386", "rebuffer15387", "rebuffer15398", "rebuffer16296", "rebuffer20925",
          "rebuffer21087", "rebuffer21119", "rebuffer21121", "rebuffer21138", "rebuffer28725",
          "rebuffer28726", "rebuffer28727", "rebuffer38550", "remap24655", "remap24849",
          "remap38596"]
reason = "the patch removes the released gates that its rewiring leaves without loads"

# Bounds of the patch, set from its size before the whole run: the search
# moves 53 loads, feeds 195 sinks from copied cones and removes 191 cells
# (eco/1-change.txt), and the build of that patch, with its repair, added
# 638 cells (462 from the patch, 176 repair buffers) and rerouted 1,477 nets
# (make eco, then --only frozen on the same layouts). Most of it is the
# table's two-word write queue, 144 registers that the released top holds
# behind a clock gate and the patched synthesis by a multiplexer at D, fed
# one cone a bit (runs/eco1-2.rst). No released cell may move.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 195

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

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
files = ["build/eco1/src/model/cts_model.sv", "build/eco1/src/tb/cts_ftl_driver.sv", "build/eco1/src/tb/cts_phy_model.sv",
         "build/eco1/src/tb/cts_clock_checker.sv", "build/eco1/src/tb/cts_decoder_model.sv", "build/eco1/src/tb/cts_scoreboard.sv",
         "build/eco1/src/tb/cts_tb.sv", "build/eco1/src/tb/cts_time_start.sv"]
plusargs = ["+test=wrap +time_start=16776906 +time_start_optional"]
timescale = "1ns/1ps"

# The decoder-bus runs (doc/verification.rst, Decoder-bus bench): the output
# pick against a ring that sends in every clk_dec cycle, short rst_dec_n at
# every phase and length, and rst_n alone while the decoder holds units
[[extra_bench]]
top = "cts_bus_tb"
files = ["build/eco1/src/model/cts_model.sv", "build/eco1/src/tb/cts_ftl_driver.sv", "build/eco1/src/tb/cts_phy_model.sv",
         "build/eco1/src/tb/cts_scoreboard.sv", "build/eco1/src/tb/cts_bus_decoder.sv", "build/eco1/src/tb/cts_bus_tb.sv"]
plusargs = ["+test=pick_page +seed=4", "+test=pick_page +seed=5", "+test=pick_random +seed=1",
            "+test=dec_reset_short +seed=1", "+test=core_reset_held +seed=1"]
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
