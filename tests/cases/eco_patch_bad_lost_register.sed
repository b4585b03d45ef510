# input: new
# expect: registers of the new netlist not in the routed one
# A register of the patched netlist that the routed top does not have
s/u_ftl_ingress\.packet_valid\$_DFFE_PP_ /u_ftl_ingress.packet_valid_lost /
