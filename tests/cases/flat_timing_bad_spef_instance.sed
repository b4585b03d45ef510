# The SPEF read for one partition instance holds a single net, as if the
# extraction of u_channel2 were lost: the flat session must refuse the
# design, not time u_channel2 without its wires.
# input: SPEF_u_channel2
# run: func_slow
# expect: driven nets without parasitics
0,/^\*END/b
/^\*D_NET/,$d
