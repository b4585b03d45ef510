# The partition's clk_ch reset synchronizer loses its asynchronous reset: both
# flops get RESETN tied high, so the PHY side of each channel is never reset
# and phy_rst_n stays unknown after reset.
# expect: xcheck: dut.u_channel0.phy_rst_n is x
/\\u_ch_reset_sync\.stage[12]\$_DFF_PN0_ /,/;/s/\.RESETN([^)]*)/.RESETN(1'b1)/
