# Timing view of a placed partition at one corner, and its LEF
# Each corner runs in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output. The SDC is read
# with timing_view set, which leaves out the ports' driving cells that would
# otherwise be counted into every arc.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb

set ::timing_view 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view carries the tree's latency as the top will see it, not a source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) \
  $::env(OUT)/$::env(LEVEL)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
}
