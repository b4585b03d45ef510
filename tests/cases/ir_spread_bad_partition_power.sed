# u_channel3 draws about thirty times the partition's power: 0.2 W on its
# row, to which the check adds the partition's own 6.57 mW.
# input: power
# expect: ir-spread: FAIL
s/^\(u_channel3\tcts_channel\t.*\t\)0\.0$/\10.2/
