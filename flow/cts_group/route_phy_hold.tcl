# Hold delay cells on the PHY feed-throughs (PRE_GLOBAL_ROUTE_TCL)
# The top passes each PHY input (phyN_cmd_ready, phyN_rd_valid and
# phyN_rd_data) through one port buffer to the partition's pin. In shift its
# budget counts from the top's reference register, and the partitions, whose
# trunk is balanced against the top's registers at the slow corner, stand
# later than those registers at the fast corner. Their views ask about 160 ps
# of hold after their clock pin, and these paths missed hold in shift by up
# to 13.3 ps at FF and 5.3 ps at TT (cts_group-signoff-whole-8).
#
# Each of the 264 feed-throughs gets one HB2xp67 right before the partition's
# pin, placed before global routing where the cell costs no rerouting. The
# same feed-throughs had 64.6 ps of setup in func at SS (against the strip's
# 2 x 60 ps share of the PHY budget, cts_group-route-35), so the cell must
# add at least 13.3 ps at FF and well under 64.6 ps at SS. In the kit's
# tables (5 to 20 ps input slew, light load) HB2xp67 adds 18.2 to 23.7 ps at
# FF and 35.8 to 48.5 ps at SS, which leaves about 5 to 10 ps of hold and 15
# to 25 ps of setup. HB3xp67 (25.6 to 31.8 ps at FF, 50.7 to 65.0 ps at SS)
# would leave no setup; HB4xp67 took 110.7 ps at SS in place and missed
# setup by 43 ps (runs/port-budgets-1.rst). The cells are kept from later
# repairs.

set phy_hold_cell HB2xp67_ASAP7_75t_R
set phy_hold_pins [get_pins -filter "direction == input" \
  {u_channel*/phy_cmd_ready u_channel*/phy_rd_valid u_channel*/phy_rd_data*}]
if {[llength $phy_hold_pins] != 264} {
  error "route_phy_hold: expected 264 PHY input pins on the partitions, found [llength $phy_hold_pins]"
}
set phy_hold_cells {}
foreach pin $phy_hold_pins {
  set cell [insert_buffer -buffer_cell $phy_hold_cell -load_pins $pin \
    -buffer_name phy_hold -net_name phy_hold]
  lappend phy_hold_cells $cell
}
set_dont_touch $phy_hold_cells
detailed_placement
puts "phy hold cells: [llength $phy_hold_cells] $phy_hold_cell"
