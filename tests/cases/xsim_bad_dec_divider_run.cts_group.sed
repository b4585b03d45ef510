# The clk_dec divider loses its reset: both next-state gates get run_n tied
# low, so the divider's flops, which start at X, never take a known value
# and dec_clk stays unknown after reset.
# expect: xcheck: dut.dec_clk is x
/\\u_clk_dec_divider\.g_ratio4\.u_next[01] /,/;/s/\.B([^)]*)/.B(1'b0)/
