# The partition's func SDC at SS without set_propagated_clock, as if written
# before the clock tree, so every clock is ideal. The worst setup and hold
# move by only 4 ps with it, within the tolerance; the check must see the
# ideal clocks themselves.
# input: cts_channel/cts_channel_func_slow.sdc
# run: cts_channel func slow
# expect: clock clk_core is ideal
/^set_propagated_clock /d
