# Routed level at one corner: setup and hold by capturing clock from the
# extracted parasitics, and the insertion delay and skew of every clock

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(FINAL)/final.spef

proc clock_slacks {clock delay} {
  set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

set summary [open $::env(OUT)/timing_$::env(CORNER).txt w]
puts $summary [format "%-10s %-6s %10s %12s %10s %12s" clock corner WNS_ps TNS_ps hold_ps hold_TNS_ps]
# Setup and hold by capturing clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set setup($clock) [clock_slacks $clock max]
}
foreach clock $clocks {
  set hold($clock) [clock_slacks $clock min]
}
foreach clock $clocks {
  lassign $setup($clock) worst total
  lassign $hold($clock) hold_worst hold_total
  set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  set hold_worst [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}]
  puts $summary [format "%-10s %-6s %10s %12.1f %10s %12.1f" $clock $::env(CORNER) $worst $total $hold_worst $hold_total]
}
close $summary

# Register latency by clock, from the SDC helper that places the port
# budgets. Dividers, which sit at the root on purpose, and SRAMs are listed
# apart from the registers.
set latency_file [open $::env(OUT)/latency_$::env(CORNER).txt w]
puts $latency_file [format "%-10s %-9s %-6s %6s %10s %10s %10s %10s" clock sinks corner count min_ps mean_ps max_ps spread_ps]
foreach clock $clocks {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set groups [dict create registers {} dividers {} srams {}]
    dict for {pin time} $pins {
      set cell [get_cells -of_objects $pin]
      if {[string match *_divider.* [get_full_name $cell]]} {
        dict lappend groups dividers $time
      } elseif {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
        dict lappend groups srams $time
      } else {
        dict lappend groups registers $time
      }
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $latency_file [format "%-10s %-9s %-6s %6d %10.1f %10.1f %10.1f %10.1f" $clock $group \
        $::env(CORNER) [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
}
close $latency_file

set corner_name $::env(CORNER)
set channel [open $::env(OUT)/clock_$::env(CORNER).txt w]
foreach clock [all_clocks] {
  with_output_to_variable latency { report_clock_latency -clock $clock -digits 1 }
  with_output_to_variable skew { report_clock_skew -clock $clock -digits 1 }
  puts $channel "== [get_name $clock] at $corner_name"
  puts $channel $latency
  puts $channel $skew
}
close $channel

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
