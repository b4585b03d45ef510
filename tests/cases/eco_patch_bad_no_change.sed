# input: frozen
# expect: the netlists do not differ at any compared sink
# The frozen top's own netlist in place of the patched one, as when the
# patches did not reach the copy
