# Timing ECO on the routed design (POST_DETAIL_ROUTE_TCL)
# The repairs before routing work on estimated wires, and the port budgets of
# the SDC that the flow carries were frozen when the tree was built. The
# partition ended routing 78 ps short of setup (run cts_channel-route-6), so
# the routed design is repaired once more on extracted wires, with the SDC
# read again so that the budgets follow the routed tree.

set ::clock_tree_built 1

# Setup repair takes out no buffer here, because every port must meet one,
# and it had removed the one on rst_n. It also leaves the clock tree as the
# tree step built and balanced it: no clock changes at its finish, and every
# cell that drives a clock net is kept.
set repair_args [list -skip_buffer_removal -skip_last_gasp]
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
        && ![$inst isDoNotTouch]} {
      lappend clock_cells [get_cells [string map {\\ ""} [$inst getName]]]
    }
  }
}
set_dont_touch $clock_cells
puts "clock cells kept by the repair: [llength $clock_cells]"
set extract_args [list -ext_model_file $::env(RCX_RULES)]

read_sdc -mode func $::env(LEVEL_SDC)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args -repair_args $repair_args {*}$::env(ECO_EXTRA_ARGS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold in mode shift, where the divided registers take scan_clk through the
# bypass legs. Setup in func is checked again afterwards.
if {$::env(ECO_SHIFT_HOLD)} {
  read_sdc -mode shift $::env(LEVEL_SHIFT_SDC)
  repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract_args -repair_args $repair_args
  report_worst_slack -min -digits 1
  read_sdc -mode func $::env(LEVEL_SDC)
  repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extract_args -repair_args $repair_args
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

unset_dont_touch $clock_cells

# Port buffers
# The repair can hang loads straight on an input port (it did with the reset
# synchronizers on rst_n), and every port must meet a buffer. Such loads get
# a buffer of their own, routed incrementally. Clock ports feed their trees
# and are left alone.
global_route -start_incremental
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *clk* [$bterm getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      lappend loads [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] > 0} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    lappend unbuffered [$bterm getName]
  }
}
puts "port buffers added: [llength $unbuffered] $unbuffered"
if {[llength $unbuffered] > 0} {
  detailed_placement
}
global_route -end_incremental
if {[llength $unbuffered] > 0} {
  detailed_route
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
