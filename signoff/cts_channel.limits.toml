# Channel partition, placed four times in cts_group
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_ch", "phy_clk"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Partition outline fixed at RTL freeze: 49.248 x 196.56 um
[[goal]]
figure = "die_area_um2"
max = 9681
