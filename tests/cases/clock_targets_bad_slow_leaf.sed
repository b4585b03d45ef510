# One leaf buffer of the partition's clk_core tree swapped for the weakest of
# the kit, as if moved far from its flops: its flops arrive late and the
# core tree's skew inside each partition goes over 60 ps.
# input: PARTITION_NETLIST
# run: func_fast
# expect: core tree u_channel0: skew [0-9.]+ ps over 60 ps
0,/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(clkbuf_leaf_[0-9]*_clock_core[0-9]* \)/s// HB1xp67_ASAP7_75t_R \1/
