# Timing view of the routed partition at one corner, and its LEF
# Each corner runs in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output. The SDC is read
# without the ports' driving cells, which would be counted into every arc,
# and with the tree built, so the view carries the tree's insertion delay.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL)/final.odb

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(FINAL)/final.spef

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) \
  $::env(OUT)/$::env(LEVEL)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
}

# Mean clk_core register latency from the clock pin, which the top's tree
# balances against its own registers
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  puts "Error: no clk_core registers in $::env(LEVEL)"
  exit 1
}
set latency [open $::env(OUT)/$::env(LEVEL)_latency_$::env(CORNER).txt w]
puts $latency [format "clk_core registers %d mean_ps %.1f" $count [expr {$total / $count}]]
close $latency
