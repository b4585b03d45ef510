# Placed level: DEF for the floorplan check and sign-off's early run, the
# netlist for the equivalence check, and setup timing at the slow corner by clock

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_def $::env(OUT)/placed.def
write_verilog $::env(OUT)/placed.v

# Area
report_design_area

# Setup by capturing clock
set summary [open $::env(OUT)/summary.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock WNS_ps TNS_ps failing]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]

foreach clock $clocks {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "%-10s %10s %12s %10s" $clock - - "no paths"]
  } else {
    puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
  }
  set ranked {}
  foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
  }
  set worst_paths($clock) {}
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 9] {
    lappend worst_paths($clock) [lindex $pair 1]
  }
}

# Worst paths with their ends
foreach clock $clocks {
  foreach path $worst_paths($clock) {
    puts $summary [format "%-10s %8.1f  %s -> %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary

foreach clock $clocks {
  puts "Worst setup paths to $clock"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 \
    -endpoint_path_count 1 -format end
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew}
}
report_worst_slack -max
report_tns
