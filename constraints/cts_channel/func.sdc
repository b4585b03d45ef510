# cts_channel, functional mode (ps, fF)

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

# clk_core
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ch from the divider, taken after its state register
set clk_ch_pin [get_pins -of_objects [get_cells *u_clk_ch_divider?u_divided] -filter "direction == output"]
create_generated_clock -name clk_ch -source [get_ports clk_core] -divide_by 2 $clk_ch_pin
set_clock_uncertainty -setup 50 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]

# forwarded PHY clock
create_generated_clock -name phy_clk -source $clk_ch_pin -master_clock clk_ch -divide_by 1 [get_ports phy_clk]
set_clock_uncertainty -setup 50 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the clock mux on the divider and the scan muxes on data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The divider's bypass leg is dead here because test_mode holds the mux's B2
# low, but the timer does not see that through the AO22 and would clock every
# clk_ch register with clk_core as well. Cut the leg at the mux.
set_disable_timing -from B1 -to Y [get_cells *u_clk_ch_divider?u_mux]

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

# Port drivers and loads. A timing view is written without them, because the
# driver would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# PHY interface against phy_clk. The south strip between these pins and the
# top's PHY pins costs up to strip_share on each leg. Outputs pay it on the
# data only, inputs on the forwarded clock going out and on the data coming in.
set phy_budget 670
set strip_share 60
set phy_inputs [get_ports {phy_cmd_ready phy_rd_valid phy_rd_data*}]
set phy_outputs [get_ports {phy_rst_n phy_cmd_valid phy_cmd_die* phy_cmd_plane* phy_cmd_line*}]
set phy_late [port_reference phy_clk max]
set phy_early [port_reference phy_clk min]
set_input_delay {*}$phy_late -max [expr {$phy_budget + 2 * $strip_share}] $phy_inputs
set_input_delay {*}$phy_early -min 0 $phy_inputs
set_output_delay {*}$phy_late -max [expr {$phy_budget + $strip_share}] $phy_outputs
set_output_delay {*}$phy_early -min [expr {-$strip_share}] $phy_outputs

# The strip's 60 ps hold only a sharp edge at these pins. With a slow edge the
# top's first buffer alone took 70 ps (run cts_group-signoff-whole-1), so the
# outputs get a slew limit of their own.
set_max_transition 40 $phy_outputs

# Ports to and from the top's clk_core registers: the top keeps top_share of
# the cycle, the partition the rest less the uncertainty.
set top_share 400
set core_inputs [get_ports {req_valid req_kind* req_die* req_plane* req_line* req_last* req_deadline* req_index* event_ready slot_* cfg_*}]
set core_outputs [get_ports {req_ready event_valid event_kind* event_code* event_die* event_plane* event_index* unit_*}]
set core_late [port_reference clk_core max]
set core_early [port_reference clk_core min]
set_input_delay {*}$core_late -max $top_share $core_inputs
set_input_delay {*}$core_early -min 0 $core_inputs
set_output_delay {*}$core_late -max $top_share $core_outputs
set_output_delay {*}$core_early -min 0 $core_outputs

# Scan ports keep their shift-mode function only, but scan_in still reaches the
# scan flops here, so they get half the cycle like the top's narrow ports.
set narrow_share 416.7
set_input_delay {*}$core_late -max $narrow_share [get_ports {scan_in* test_mode scan_en}]
set_input_delay {*}$core_early -min 0 [get_ports {scan_in* test_mode scan_en}]
set_output_delay {*}$core_late -max $narrow_share [get_ports scan_out*]
set_output_delay {*}$core_early -min 0 [get_ports scan_out*]
# Each chain leaves through a lockup latch that opens on the falling edge, so
# scan_out would be timed from mid-cycle here. It carries shift data only, and
# shift.sdc times it against scan_clk.
set_false_path -to [get_ports scan_out*]

# rst_n is asserted asynchronously and only reaches the reset synchronizers,
# which release it on their own clock. Bound its wire instead of timing it
# against clk_core, and drop the hold check that has no meaning for it.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
