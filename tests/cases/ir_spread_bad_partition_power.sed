# u_channel3 draws four times the partition's power: 3 x 14.915 mW on its
# row, to which the check adds the partition's own 14.915 mW.
# input: power
# expect: ir-spread: FAIL
s/^\(u_channel3\tcts_channel\t.*\t\)0\.0$/\10.044745416260941/
