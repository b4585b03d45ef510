# Channel group top level
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# Optional because the partitions' timing views may not carry these clocks to the top
[[timing.clock]]
name = ["clk_ch*", "phy*_clk"]
modes = ["func"]
optional = true
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_dec"]
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["phy*"]
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ftl_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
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

[[goal]]
figure = "bench_line_rate"
min = 0.995

# Outline fixed at RTL freeze: 395.712 x 212 um
[[goal]]
figure = "die_area_um2"
max = 83891
