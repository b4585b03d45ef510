# Partition power grid, M1 to M5
# The M5 straps are the partition's supply pins, so the top drops onto them
# from M6 and keeps M6 and M7 free for its own wires. They are 0.312 um wide
# (a width of the layer's table), so that the top's current enters them
# without crowding into a 0.12 um strap. The width comes from
# PDN_M5_STRAP_WIDTH: global placement sees 0.12 um, and the grid is built
# again at full width once the cells are placed (flow/flow.mk).

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_STRAP_WIDTH) -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
# Under the full-width straps the stacks from the rails up keep to two cuts
# across (PDN_STACK_COLUMNS), or they grow M3 pads of 0.27 um at every rail
# crossing.
set stack_columns {}
if {[info exists ::env(PDN_STACK_COLUMNS)]} {
  set stack_columns [list -max_columns $::env(PDN_STACK_COLUMNS)]
}
add_pdn_connect -grid core -layers {M2 M5} {*}$stack_columns

# Queue SRAMs
# Their supply pins are M4 bars, joined to the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
