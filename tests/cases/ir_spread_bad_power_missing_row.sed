# One SRAM left out of the power report
# input: power
# expect: the power report lacks
/^u_reassembly\.u_data_high0\.u_macro\t/d
