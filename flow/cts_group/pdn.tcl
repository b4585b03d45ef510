# Top-level power grid: rails and M5 straps for the top's own cells, a mesh
# on M8 and M9 over everything, and drops into the SRAMs and partitions

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
# M8 carries no signals, so it has narrow straps at a fine pitch: the
# partitions draw their current through their thin M5 straps and the via
# stacks where M8 crosses them. At 1.6 um every 20 um VSS dropped 2.6% at
# u_channel2 against the top's 2% (run cts_group-signoff-whole-1), and with
# those stacks cut to six rows, every 10 um, 3.2% (cts_group-signoff-whole-2).
# Straps of 0.6 um every 5 um give four times the stacks, each within the
# deck's 640 nm for M6.
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The stack from M5 to M8 passes V6, whose default via arrays break the deck's
# cut spacing, and M8 to M9 breaks the GDS wire check the same way. Both get
# an explicit cut pitch. A stack as tall as the 1.6 um M8 strap leaves M6
# pads taller than the deck's 640 nm (M6.W.2, run cts_group-signoff-whole-1),
# so these stacks keep to six rows of cuts.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their rails are on M4, crossed by M5 straps of their own
# Over an SRAM M6 is the only horizontal routing layer, and each via stack
# from M5 to M8 takes M6 tracks at its pad. With straps every 5.4 um and
# stacks of six rows, the global route overflowed 79 M6 tracks, most of them
# in the gcells of these stacks over u_data_high0 and u_data_low2 (x = 150,
# 156, 161, 182, 188 and 193 um; run cts_group-route-32). An SRAM draws at
# most 3 mW, so straps every 10.8 um with stacks of two rows feed it, and the
# overflow fell to 54 tracks (run cts_group-route-33).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

# Partitions: their own straps end on M5, and the top drops onto them from M8.
# M6 and M7 above them carry only these drops.
define_pdn_grid -name partition -macro -cells cts_channel \
  -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
