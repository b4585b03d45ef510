# The clk_dec divider's run register becomes an inverter, so the state
# register takes run from the core reset synchronizer, which clears
# asynchronously, as before the divider had its run register.
# input: cts_group
# expect: asynchronous set or clear
/\\u_clk_dec_divider\.u_run /,/;/{
s/DFFHQNx1_/INVx1_/
s/\.QN(/.Y(/
s/\.D(/.A(/
s/\.CLK(/.NC(/
}
