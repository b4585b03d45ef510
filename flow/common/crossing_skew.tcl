# Crossing skew between clk_core and the divided clocks, in the flat session
# of flat_timing.tcl (REPORTS=crossing).
#
# A crossing pair is a launch register and a capture register, one on the
# core tree and one on a divided tree (clk_ch in each partition, clk_dec at
# the top; in shift the registers behind each divider's mux, which the
# bypass leg feeds from scan_clk), with a data path between them that the
# mode leaves enabled and a timing check at the capture pin. Pairs are found
# from the netlist: the fan-in of each divided register's data pins and the
# fan-out of its outputs, over the whole flat design, so pairs inside a level
# and pairs across the hierarchy come out of one search.
#
# skew = capture clock latency - launch clock latency, each the propagated
# latency at the register's clock pin for its edge, midway between early and
# late, without the clock's ideal edge. Limits: CROSSING_LEVEL_MAX inside a
# level, CROSSING_ACROSS_MAX across the hierarchy (60 and 120 ps).

proc ::flat::has_check {pin} {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      return 1
    }
  }
  return 0
}

proc ::flat::crossing_pairs {} {
  set registers [registers]
  # data pins (those with timing checks) by register
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict lappend data_pins $name $pin
    }
  }
  set pairs [dict create]
  set checked [dict create]
  dict for {name entry} $registers {
    if {[dict get $entry class] ne "divided"} {
      continue
    }
    # core -> divided: start points in the fan-in of each checked data pin
    if {[dict exists $data_pins $name]} {
      foreach pin [dict get $data_pins $name] {
        if {![has_check $pin]} {
          continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          set launch [get_full_name [$start instance]]
          if {$launch ne "" && [dict exists $registers $launch]
              && [dict get $registers $launch class] eq "core"} {
            dict set pairs [list $launch $name] [get_property $pin lib_pin_name]
          }
        }
      }
    }
    # divided -> core: checked end points in the fan-out of its outputs
    set inst [get_cells $name]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      set end_inst [$end instance]
      if {$end_inst eq "NULL"} {
        continue
      }
      set capture [get_full_name $end_inst]
      if {![dict exists $registers $capture] || [dict get $registers $capture class] ne "core"} {
        continue
      }
      set end_name [get_full_name $end]
      if {![dict exists $checked $end_name]} {
        dict set checked $end_name [has_check $end]
      }
      if {[dict get $checked $end_name]} {
        dict set pairs [list $name $capture] [get_property $end lib_pin_name]
      }
    }
  }
  return $pairs
}

proc ::flat::crossing_report {} {
  variable instances
  set out [env OUT]
  set mode [env MODE]
  set corner [env CORNER]
  set level_max [env CROSSING_LEVEL_MAX 60]
  set across_max [env CROSSING_ACROSS_MAX 120]
  set failures [session_failures]
  set text [open [file join $out crossing.txt] w]
  header $text "Crossing skew, clk_core against the divided clocks"
  lassign [register_faults] by faults fault_count
  puts $text "Registers by level and tree (clock in this mode):"
  foreach level [concat top $instances] {
    foreach class {core divided} {
      set count 0
      dict for {name entry} [registers] {
        if {[dict get $entry level] eq $level && [dict get $entry class] eq $class} {
          incr count
        }
      }
      set clocks [expr {[dict exists $by $level $class] ? [dict keys [dict get $by $level $class]] : "-"}]
      puts $text [format "  %-11s %-8s %6d registers on %s" $level $class $count [join $clocks ,]]
    }
  }
  variable divided_roots
  puts $text "  divided trees from: [join [dict values $divided_roots] {, }]"
  variable excluded
  puts $text "  left out (dividers' flops, registers driving a clock): [join $excluded {, }]"
  puts $text ""
  if {$fault_count} {
    lappend failures "registers cannot be classified ($fault_count), e.g. [join [lrange $faults 0 2] {; }]"
    foreach fault $faults {
      puts $text "FAULT: $fault"
    }
  }

  stamp "crossing pairs"
  set pairs [crossing_pairs]
  stamp "crossing pairs done"
  set registers [registers]
  set scopes [concat top $instances across]
  foreach scope $scopes {
    set stats($scope) [dict create count 0 core_to_divided 0 divided_to_core 0 over 0 worst "" worst_pair ""]
  }
  set listing {}
  dict for {pair pin} $pairs {
    lassign $pair launch capture
    set from [dict get $registers $launch]
    set to [dict get $registers $capture]
    if {![dict exists $from launch] || ![dict exists $to capture]} {
      lappend failures "no clock latency for the pair $launch -> $capture"
      continue
    }
    set skew [expr {[dict get $to capture] - [dict get $from launch]}]
    set scope [expr {[dict get $from level] eq [dict get $to level] ? [dict get $from level] : "across"}]
    set limit [expr {$scope eq "across" ? $across_max : $level_max}]
    set direction [expr {[dict get $from class] eq "core" ? "core_to_divided" : "divided_to_core"}]
    dict incr stats($scope) count
    dict incr stats($scope) $direction
    if {abs($skew) > $limit} {
      dict incr stats($scope) over
    }
    set worst [dict get $stats($scope) worst]
    if {$worst eq "" || abs($skew) > abs($worst)} {
      dict set stats($scope) worst $skew
      dict set stats($scope) worst_pair [list $launch [dict get $from clock] [dict get $from launch_edge] \
        [dict get $from launch] $capture [dict get $to clock] [dict get $to capture_edge] [dict get $to capture] $pin]
    }
    lappend listing [list $skew $scope $limit $launch [dict get $from clock] [dict get $from launch] \
      $capture [dict get $to clock] [dict get $to capture] $pin]
  }

  puts $text "Limits: $level_max ps inside a level, $across_max ps across the hierarchy."
  puts $text "skew = capture clock latency - launch clock latency (propagated, midway between early and late, no ideal edge)."
  puts $text ""
  puts $text [format "%-6s %-5s %-11s %6s %8s %8s %6s %9s %6s  %s" mode corner scope pairs core>div div>core over worst_ps limit status]
  set rows {}
  foreach scope $scopes {
    set s $stats($scope)
    set limit [expr {$scope eq "across" ? $across_max : $level_max}]
    set status [expr {[dict get $s over] ? "MISS" : "ok"}]
    set line [format "%-6s %-5s %-11s %6d %8d %8d %6d %9s %6s  %s" $mode $corner $scope [dict get $s count] \
      [dict get $s core_to_divided] [dict get $s divided_to_core] [dict get $s over] [fmt [dict get $s worst]] $limit $status]
    puts $text $line
    lappend rows $line
    if {[dict get $s over]} {
      lappend failures "$scope: [dict get $s over] pair(s) over $limit ps, worst [fmt [dict get $s worst]] ps"
    }
    if {$scope ne "across" && ![dict get $s count]} {
      lappend failures "$scope: no crossing pair found; the pairs cannot be enumerated"
    }
  }
  puts $text ""
  puts $text "Worst pair of each scope (register, clock, edge, latency):"
  foreach scope $scopes {
    set pair [dict get $stats($scope) worst_pair]
    if {$pair eq ""} {
      puts $text "  $scope: no pair"
      continue
    }
    lassign $pair launch launch_clock launch_edge launch_latency capture capture_clock capture_edge capture_latency pin
    puts $text "  $scope: skew [fmt [dict get $stats($scope) worst]] ps"
    puts $text "    launch  $launch ($launch_clock $launch_edge) [fmt $launch_latency] ps"
    puts $text "    capture $capture/$pin ($capture_clock $capture_edge) [fmt $capture_latency] ps"
  }
  set failures [lsort -unique $failures]
  set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
  puts $text ""
  puts $text "Result: $status"
  foreach failure $failures {
    puts $text "  $failure"
  }
  close $text

  set channel [open [file join $out crossing_pairs.txt] w]
  puts $channel "# Crossing pairs, $mode $corner, worst first: skew_ps scope limit status launch launch_clock latency capture capture_clock latency capture_pin"
  foreach item [lsort -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0]) ? 1 : 0}}}} $listing] {
    lassign $item skew scope limit launch launch_clock launch_latency capture capture_clock capture_latency pin
    set status [expr {abs($skew) > $limit ? "MISS" : "ok"}]
    puts $channel [format "%8.1f %-10s %4s %-4s %s %s %.1f %s %s %.1f %s" $skew $scope $limit $status $launch \
      $launch_clock $launch_latency $capture $capture_clock $capture_latency $pin]
  }
  close $channel
  set channel [open [file join $out crossing.row] w]
  puts $channel [join $rows \n]
  close $channel
  write_status crossing $failures
}
