# The first clock buffer of the top given a cell that no library has: the
# instance cannot link, and the flat session must say so.
# input: TOP_NETLIST
# run: func_slow
# expect: unlinked instance
0,/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* clkbuf_/s// BUFx12f_IN_NO_LIBRARY clkbuf_/
