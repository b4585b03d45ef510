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
lef = "build/cts_channel/abstract/cts_channel.lef"
gds = "build/cts_channel/final/final.gds"
lib = { slow = "build/cts_channel/abstract/cts_channel_slow.lib", typical = "build/cts_channel/abstract/cts_channel_typical.lib", fast = "build/cts_channel/abstract/cts_channel_fast.lib" }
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
