# One of the gates that synthesis added in the partition has its ENA moved to a
# new net that nothing drives, so the enable is Z from time 0 on.
# expect: gate_enable: cts_tb.dut.u_channel0.clockgate$_1 enable is z
/\\clockgate\$_1 /,/;/s/\.ENA([^)]*)/.ENA(xsim_open_gate_enable)/
