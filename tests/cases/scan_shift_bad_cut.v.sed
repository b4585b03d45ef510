# expect: chain 3: cycle
# scan_in[3] is cut from its input buffer, so chain 3 shifts only zeros.
s/\.A(scan_in\[3\])/.A(1'b0)/
