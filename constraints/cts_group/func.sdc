# cts_group, functional mode (ps, fF)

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

# Set to 1 if the partition's timing view carries an arc from clk_core to
# phy_clk. The views written so far have none.
set phy_arcs_in_view 0

set channels [get_cells -filter "ref_name == cts_channel" *]

# clk_core
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_dec from the divider, taken after its state registers
set clk_dec_pin [get_pins -of_objects [get_cells *u_clk_dec_divider?u_divided] -filter "direction == output"]
create_generated_clock -name clk_dec -source [get_ports clk_core] -divide_by 4 $clk_dec_pin
set_clock_uncertainty -setup 100 [get_clocks clk_dec]
set_clock_uncertainty -hold 8 [get_clocks clk_dec]

# forwarded decoder clock
create_generated_clock -name dec_clk -source $clk_dec_pin -master_clock clk_dec -divide_by 1 [get_ports dec_clk]
set_clock_uncertainty -setup 100 [get_clocks dec_clk]
set_clock_uncertainty -hold 8 [get_clocks dec_clk]

# PHY clocks. The partition's view has no arc to phy_clk, because clk_ch is
# made inside it, so clk_chN is defined at that pin of each partition and the
# forwarded clock follows it through the south strip. If a view does carry the
# arc, phy_arcs_in_view makes phyN_clk a divided clk_core instead.
foreach channel $channels {
  set name [get_full_name $channel]
  regexp {(\d+)$} $name -> n
  if {$phy_arcs_in_view} {
    create_generated_clock -name phy${n}_clk -source [get_ports clk_core] -divide_by 2 [get_ports phy${n}_clk]
  } else {
    create_clock -name clk_ch${n} -period 1666.6 [get_pins $name/phy_clk]
    set_clock_uncertainty -setup 50 [get_clocks clk_ch${n}]
    set_clock_uncertainty -hold 8 [get_clocks clk_ch${n}]
    create_generated_clock -name phy${n}_clk -source [get_pins $name/phy_clk] -divide_by 1 [get_ports phy${n}_clk]
  }
  set_clock_uncertainty -setup 50 [get_clocks phy${n}_clk]
  set_clock_uncertainty -hold 8 [get_clocks phy${n}_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the clock muxes on clk_core and the divider, and the
# scan muxes on data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The divider's bypass leg is dead here because test_mode holds the mux's B2
# low, but the timer does not see that through the AO22 and would clock every
# clk_dec register with clk_core as well. Cut the leg at the mux.
set_disable_timing -from B1 -to Y [get_cells *u_clk_dec_divider?u_mux]

# OCV, and 10% on the SRAMs because their only view is typical
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# The SRAMs' setup and hold times are only ever made longer. The timer takes
# the late factor for a setup time and the early one for a hold time, so both
# are 1.10 here.
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port drivers and loads
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# FTL link on clk_core
set ftl_budget 415
set core_late [port_reference clk_core max]
set core_early [port_reference clk_core min]
set ftl_inputs [get_ports -filter "direction == input" ftl_*]
set ftl_outputs [get_ports -filter "direction == output" ftl_*]
set_input_delay {*}$core_late -max $ftl_budget $ftl_inputs
set_input_delay {*}$core_early -min 0 $ftl_inputs
set_output_delay {*}$core_late -max $ftl_budget $ftl_outputs
set_output_delay {*}$core_early -min 0 $ftl_outputs

# decoder bus against dec_clk at the pin
set dec_budget 1500
set dec_late [port_reference dec_clk max]
set dec_early [port_reference dec_clk min]
set dec_inputs [get_ports dec_credit]
set dec_outputs [get_ports {dec_valid dec_data* dec_tag*}]
set_input_delay {*}$dec_late -max $dec_budget $dec_inputs
set_input_delay {*}$dec_early -min 0 $dec_inputs
set_output_delay {*}$dec_late -max $dec_budget $dec_outputs
set_output_delay {*}$dec_early -min 0 $dec_outputs

# The bus hold (rtl/cts_reassembly.sv) reaches dec_valid from clk_core
# registers, so every clk_core edge looks like a launch one cycle before a
# dec_clk edge. It moves dec_valid only when rst_n has fallen in the cycle
# before a rising edge: it rises at the start of that cycle, while the
# synchronizer still holds dec_valid up, and ends just after the edge, when
# the next rising edge is a reset release away. No setup at the decoder
# follows from it. The hold check at the edge stays, and the decoder-bus
# testbench fails any change of dec_valid away from a rising dec_clk edge or a
# reset's fall.
set bus_hold_cells [get_cells {*u_clk_dec_divider?u_run *u_reassembly?hold_window_q* *u_reassembly?hold_late_q*}]
set_false_path -setup -from $bus_hold_cells -to [get_ports dec_valid]

# PHY slices against their forwarded clocks at the top's pins
set phy_budget 670
foreach channel $channels {
  set name [get_full_name $channel]
  regexp {(\d+)$} $name -> n
  set phy_late [port_reference phy${n}_clk max]
  set phy_early [port_reference phy${n}_clk min]
  set phy_inputs [get_ports -filter "direction == input" phy${n}_*]
  set phy_outputs [get_ports -filter "direction == output" [list phy${n}_rst_n phy${n}_cmd_*]]
  set_input_delay {*}$phy_late -max $phy_budget $phy_inputs
  set_input_delay {*}$phy_early -min 0 $phy_inputs
  set_output_delay {*}$phy_late -max $phy_budget $phy_outputs
  set_output_delay {*}$phy_early -min 0 $phy_outputs
}

# Without phy_clk in the view, the south strip between each partition's PHY
# pins and the top's is bounded on its own, with the figures that the
# partition closes on its side. Inputs may arrive 670 + 2 x strip_share after
# the edge at the partition's pin and need no hold there. Outputs settle
# 670 + strip_share before the next edge at that pin, so the strip may add
# strip_share. The uncertainties are paid at the partition's registers, so
# they are given back here.
set strip_share 60
set phy_period 1666.6
set phy_setup_uncertainty 50
set phy_hold_uncertainty 8
if {!$phy_arcs_in_view} {
  foreach channel $channels {
    set name [get_full_name $channel]
    regexp {(\d+)$} $name -> n
    set pin_inputs [get_pins -filter "direction == input" $name/phy_*]
    set pin_outputs [get_pins -filter "direction == output" [list $name/phy_rst_n $name/phy_cmd_*]]

    # The view times these pins against clk_core edges, but their registers
    # are on clk_ch, which runs at half the rate. The clk_core edge that
    # launches or captures is then undecided, so the inputs' check arcs are
    # cut and the pins are bounded against clk_chN below.
    foreach pin $pin_inputs {
      set_disable_timing -from clk_core -to [get_property $pin lib_pin_name] $channel
    }

    set_output_delay -clock clk_ch${n} -max [expr {$phy_period - $phy_budget - 2 * $strip_share - $phy_setup_uncertainty}] $pin_inputs
    set_output_delay -clock clk_ch${n} -min $phy_hold_uncertainty $pin_inputs

    # The partition's PHY outputs start the strip's paths to the top's ports.
    # The timer takes the ports' output delay and uncertainty off a max delay
    # that ends at them, so both are added back and the strip keeps
    # strip_share. The min delay keeps the strip from racing the forwarded
    # clock, which leaves through the same strip.
    set strip_outputs [get_ports [list phy${n}_rst_n phy${n}_cmd_*]]
    set_max_delay [expr {$strip_share + $phy_budget + $phy_setup_uncertainty}] -from $pin_outputs -to $strip_outputs
    set_min_delay 0 -from $pin_outputs -to $strip_outputs
    # The outputs' arcs from clk_core stay, so that the pins carry the view's
    # slew in any timer and the strip's delays do not depend on the order of
    # these commands. Bounds that start at the pins make them the start of
    # every path through them, so the clk_core paths beyond them are cut by
    # these bounds themselves (sign-off's exceptions check found no path left
    # for a false path here, run cts_group-signoff-whole-9).
  }
}

# narrow ports on clk_core, half the cycle outside
set narrow_share 416.7
set narrow_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_late -max $narrow_share $narrow_inputs
set_input_delay {*}$core_early -min 0 $narrow_inputs
set_output_delay {*}$core_late -max $narrow_share [get_ports scan_out*]
set_output_delay {*}$core_early -min 0 [get_ports scan_out*]
# Each chain leaves the top's flops and each partition through a lockup latch
# that opens on the falling edge, so these links would be timed from
# mid-cycle here. They carry shift data only, and shift.sdc times them
# against scan_clk.
set_false_path -to [get_ports scan_out*]
set_false_path -through [get_pins {u_channel*/scan_in* u_channel*/scan_out*}]

# rst_n and rst_dec_n are asserted asynchronously and only reach reset
# synchronizers, here and in the partitions, which release them on their own
# clock. Bound their wires instead of timing them against a clock, and drop the
# hold check that has no meaning for them.
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n rst_dec_n}]
set_false_path -hold -from [get_ports {rst_n rst_dec_n}]
