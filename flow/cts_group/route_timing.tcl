# Routed timing ECO of the top (POST_DETAIL_ROUTE_TCL)

# Routed wires before the SDC
# The SDC picks each port budget's reference register from the clock arrivals
# that the session holds when it is read. Read before any extraction, the FTL
# inputs' -min budget counted from a register that the routed tree clocks
# 19 ps before sign-off's reference at FF, so the ECO's hold repair padded
# those inputs until the setup margin stopped it (runs/ftl-margin-1.rst).
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

source $::env(PROJECT_FLOW)/common/route_eco.tcl
