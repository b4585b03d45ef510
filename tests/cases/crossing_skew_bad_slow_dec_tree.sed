# The buffers at the root of the top's divided clock tree (clk_dec), down to
# the root buffer and its clones, swapped for the weakest of the kit, as if
# moved far from their loads: clk_dec arrives late and the top's clk_core /
# clk_dec pairs, within 60 ps at FF on the build, go over it.
# input: TOP_NETLIST
# run: func_fast
# expect: top: [0-9]+ pair\(s\) over 60 ps
s/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(clkbuf_[0-9a-z_]*clock_divided[0-9]* \)/ HB1xp67_ASAP7_75t_R \1/
s/^ INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(clkbuf_[0-9a-z_]*clock_divided[0-9]* \)/ INVxp33_ASAP7_75t_R \1/
s/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(\(clone_[0-9]*_\)\{0,1\}clock_divided_root[0-9]* \)/ HB1xp67_ASAP7_75t_R \1/
