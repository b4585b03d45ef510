# cts_channel, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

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
set shift_reference [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {test_mode scan_en scan_in* phy_* req_* event_* slot_* cfg_*}]
set shift_outputs [get_ports -filter "direction == output" {scan_out* phy_rst_n phy_cmd_* req_* event_* unit_*}]
set_input_delay {*}$shift_reference -max $shift_share $shift_inputs
set_input_delay {*}$shift_reference -min 0 $shift_inputs
set_output_delay {*}$shift_reference -max $shift_share $shift_outputs
set_output_delay {*}$shift_reference -min 0 $shift_outputs

# rst_n is asserted asynchronously and only reaches the reset synchronizers,
# which release it on their own clock. Bound its wire instead of timing it
# against scan_clk, and drop the hold check that has no meaning for it.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
