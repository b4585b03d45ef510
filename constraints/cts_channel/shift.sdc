# cts_channel, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Port budgets count from the register whose clock arrival lies nearest the
# mean (at_mean_arrival, from sign-off's helper above). Sign-off times one
# corner a session, so it picks that register at each corner. The flow's
# repairs time the slow and fast corners in one session, where at_mean_arrival
# picks one register for both: on the layout of run cts_group-route-35, with
# sign-off's parasitics, the top's pick in shift stood 2.6 ps from sign-off's
# at FF (runs/port-budgets-1.rst). There the -max budgets count from the
# register nearest the slow corner's mean and the -min budgets from the one
# nearest the fast corner's, so that setup at the slow corner and hold at the
# fast corner start where sign-off starts them. In a session of one corner,
# and before the clock tree, this is at_mean_arrival itself.
proc port_reference {clock side} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }
  # the flow names its scenes slow and fast, or MODE_slow and MODE_fast
  set want [expr {$side eq "max" ? "slow" : "fast"}]
  set corner [lsearch -inline -regexp [lsort [dict keys $found]] "(^|_)$want\$"]
  if {$corner eq ""} {
    error "port_reference: no $want scene among [dict keys $found]"
  }
  set pins [dict get $found $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $clock -reference_pin $nearest]
}

# scan_clk, which the top puts on clk_core
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# forwarded PHY clock, which the divider's bypass leg takes from scan_clk
create_generated_clock -name phy_clk -source [get_ports clk_core] -divide_by 1 [get_ports phy_clk]
set_clock_uncertainty -setup 100 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode puts the divider on its bypass leg and every scan flop on scan_in.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# OCV, and 10% on the SRAMs because their only view is typical
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# The SRAMs' setup and hold times are only ever made longer. The timer takes
# the late factor for a setup time and the early one for a hold time, so both
# are 1.10 here.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# port drivers and loads
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# every port on scan_clk, 40% of the period outside
set shift_share 4000
set shift_late [port_reference scan_clk max]
set shift_early [port_reference scan_clk min]
set shift_inputs [get_ports -filter "direction == input" {test_mode scan_en scan_in* phy_* req_* event_* slot_* cfg_*}]
set shift_outputs [get_ports -filter "direction == output" {scan_out* phy_rst_n phy_cmd_* req_* event_* unit_*}]
set_input_delay {*}$shift_late -max $shift_share $shift_inputs
set_input_delay {*}$shift_early -min 0 $shift_inputs
set_output_delay {*}$shift_late -max $shift_share $shift_outputs
set_output_delay {*}$shift_early -min 0 $shift_outputs

# rst_n is asserted asynchronously and only reaches the reset synchronizers,
# which release it on their own clock. Bound its wire instead of timing it
# against scan_clk, and drop the hold check that has no meaning for it.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
