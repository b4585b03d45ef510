# Timing ECO on the routed design (POST_DETAIL_ROUTE_TCL)
# The repairs before routing work on estimated wires, and the port budgets of
# the SDC that the flow carries were frozen when the tree was built. Both
# levels ended routing up to 23 ps short of setup or hold at sign-off, so the
# routed design is repaired once more on extracted wires, with the SDC read
# again so that the budgets follow the routed tree.

set ::clock_tree_built 1

# The buffers at the ports stay, because every port must meet a buffer, and
# the setup repair would take the one on rst_n out
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
set extract_args [list -ext_model_file $::env(RCX_RULES)]

read_sdc -mode func $::env(LEVEL_SDC)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold in mode shift, where the divided registers take scan_clk through the
# bypass legs. Setup in func is checked again afterwards.
if {$::env(SHIFT_HOLD_REPAIR)} {
  read_sdc -mode shift $::env(LEVEL_SHIFT_SDC)
  repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract_args
  report_worst_slack -min -digits 1
  read_sdc -mode func $::env(LEVEL_SDC)
  repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extract_args
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
