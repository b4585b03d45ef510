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
except = ["_37401_", "_37444_", "_37511_", "_37571_", "_38248_", "_38250_", "_38258_", "_38263_",
          "_38266_", "_38268_", "_38270_", "_38272_", "_38274_", "_38298_", "_38299_", "_47392_",
          "_47395_", "_47398_", "_47401_", "_47404_", "_47407_", "_47410_", "_47413_", "_47416_",
          "_47419_", "_47422_", "_47425_", "_47428_", "_47431_", "_47434_", "_47437_", "_47442_",
          "_47446_", "_47448_", "_47467_", "_47468_", "_50067_", "_50068_", "_50071_", "_50072_",
          "_50074_", "_50075_", "_50077_", "_50078_", "_50079_", "_50080_", "_50081_", "_50082_",
          "_50083_", "_50084_", "_50085_", "_50086_", "_50087_", "_50088_", "_50089_", "_50090_",
          "_50091_", "_50092_", "_50447_", "_50448_", "_52647_", "_52649_", "_52651_", "_52659_",
          "_52661_", "_52663_", "_52665_", "_52667_", "_52669_", "_52671_", "_52673_", "_52676_",
          "_52678_", "_52682_", "_52689_", "_52691_", "_52693_", "_52695_", "_52697_", "_52699_",
          "_52701_", "_52705_", "_52709_", "_52711_", "_52713_", "_52715_", "_52717_", "_52719_",
          "_52721_", "_52722_", "_52723_", "_52725_", "_52727_", "_52728_", "_52729_", "_52735_",
          "_52737_", "_52739_", "_52741_", "_52743_", "_52745_", "_52747_", "_52749_", "_52751_",
          "_52770_", "_52772_", "_52773_", "clkbuf_leaf_192_clock_core25735",
          "clkbuf_leaf_193_clock_core25735", "clkbuf_leaf_194_clock_core25735",
          "clkbuf_leaf_195_clock_core25735", "clkbuf_leaf_215_clock_core25735",
          "clkbuf_leaf_252_clock_core25735", "clkbuf_leaf_288_clock_core25735",
          "clkbuf_leaf_2_net1313", "clkbuf_leaf_303_clock_core25735", "rebuffer12517",
          "rebuffer12518", "rebuffer12519", "rebuffer12520", "rebuffer12521", "rebuffer12522",
          "rebuffer12523", "rebuffer12524", "rebuffer12838", "rebuffer13595", "rebuffer13596",
          "rebuffer13597", "rebuffer13598", "rebuffer13599", "rebuffer13600", "rebuffer13601",
          "rebuffer13602", "rebuffer13603", "rebuffer13605", "rebuffer13607", "rebuffer13608",
          "rebuffer13612", "rebuffer13613", "rebuffer13614", "rebuffer13615", "rebuffer13616",
          "rebuffer13617", "rebuffer13618", "rebuffer14684", "rebuffer15116", "rebuffer15130",
          "rebuffer15159", "rebuffer15194", "rebuffer15196", "rebuffer15222", "rebuffer15542",
          "rebuffer15544", "rebuffer15595", "rebuffer8062", "rebuffer8101", "remap25812"]
reason = "the patch removes the released gates that its rewiring leaves without loads"

# Bounds of the patch, kept from release 1.4.1's patch: on this top the
# search moves 21 loads, feeds 159 sinks from copied cones, adds 289 cells and
# removes 108 (eco/1-change.txt), against 53, 195, 462 and 191 there. The
# build adds the repair's buffers to that, and 638 cells in all were added
# and 1,477 nets rerouted on release 1.4.1's top. Most of the patch is the
# table's two-word write queue, 144 registers that the routed top holds
# behind a clock gate and the patched synthesis by a multiplexer at D, fed one
# cone a bit (runs/eco1-2.rst). No released cell may move.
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
# every phase and length, and rst_n alone while the decoder holds units and
# inside a unit's bus cycle
[[extra_bench]]
top = "cts_bus_tb"
files = ["build/eco1/src/model/cts_model.sv", "build/eco1/src/tb/cts_ftl_driver.sv", "build/eco1/src/tb/cts_phy_model.sv",
         "build/eco1/src/tb/cts_scoreboard.sv", "build/eco1/src/tb/cts_bus_decoder.sv", "build/eco1/src/tb/cts_bus_tb.sv"]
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
