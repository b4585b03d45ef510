# expect: pin clk_core is on side S, not N
/^ *- clk_core + NET/,/PLACED/s/PLACED ( \([0-9]*\) [0-9]* ) N/PLACED ( \1 0 ) N/
