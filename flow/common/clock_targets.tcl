# Insertion delay and skew of the clock trees against the specification's
# targets, in the flat session of flat_timing.tcl (REPORTS=targets).
#
# Insertion is measured from the clock's root port (clk_core in func, so a
# partition register's insertion includes the top's tree down to the
# partition's pin and the divider), as the propagated latency at the
# register's clock pin for its active edge, midway between early and late.
# Targets (func): clk_core at most TARGET_CORE_INSERTION (650 ps), the divided
# clocks at most TARGET_DIVIDED_INSERTION (765 ps); skew, the spread of the
# latencies of one clock, at most TARGET_LEVEL_SKEW inside each partition (60 ps)
# and TARGET_ACROSS_SKEW across the hierarchy and at the top (120 ps). In shift the same
# figures are reported for information and judged against nothing.

# clk_ch0 clk_ch1 clk_ch2 clk_ch3 -> clk_ch0..3
proc ::flat::clock_list {names} {
  set names [lsort -dictionary -unique $names]
  set stems [lsort -unique [lmap name $names {regsub {\d+$} $name {}}]]
  if {[llength $names] > 2 && [llength $stems] == 1} {
    regexp {(\d+)$} [lindex $names 0] -> first
    regexp {(\d+)$} [lindex $names end] -> last
    return "[lindex $stems 0]$first..$last"
  }
  return [join $names ,]
}

proc ::flat::targets_report {} {
  variable instances
  variable macros
  set out [env OUT]
  set mode [env MODE]
  set corner [env CORNER]
  set judged [expr {$mode eq "func"}]
  set core_max [env TARGET_CORE_INSERTION 650]
  set divided_max [env TARGET_DIVIDED_INSERTION 765]
  set level_max [env TARGET_LEVEL_SKEW 60]
  set across_max [env TARGET_ACROSS_SKEW 120]
  set failures [session_failures]
  set text [open [file join $out targets.txt] w]
  header $text "Clock insertion delay and skew"
  lassign [register_faults] by faults fault_count
  if {$fault_count} {
    lappend failures "registers cannot be classified ($fault_count), e.g. [join [lrange $faults 0 2] {; }]"
    foreach fault $faults {
      puts $text "FAULT: $fault"
    }
  }

  # Latencies by tree and level. The trees: the core tree (clk_core), the
  # partitions' divided trees (clk_ch of each) and the top's (clk_dec).
  array set group {}
  dict for {name entry} [registers] {
    if {![dict exists $entry launch]} {
      continue
    }
    set level [dict get $entry level]
    set class [dict get $entry class]
    set tree [expr {$class eq "core" ? "core" : ($level eq "top" ? "divided_top" : "divided_partition")}]
    lappend group($tree,$level) [list [dict get $entry launch] [dict get $entry launch_late] $name [dict get $entry clock]]
  }
  set groups [dict create]
  foreach key [lsort [array names group]] {
    lassign [split $key ,] tree level
    dict set groups $tree $level $group($key)
  }
  set labels [dict create core "core tree" divided_partition "partition divided trees" divided_top "top divided tree"]
  puts $text "Insertion delay and skew by tree and level (ps; latency midway between early and late, late in brackets):"
  puts $text [format "%-6s %-5s %-24s %-11s %6s %8s %8s %8s %9s %7s %6s  %s" mode corner tree level regs min mean max "(late)" spread limit status]
  set rows {}
  set insertion_lines {}
  foreach tree {core divided_partition divided_top} {
    if {![dict exists $groups $tree]} {
      lappend failures "no register on the [dict get $labels $tree]"
      continue
    }
    set insertion_limit [expr {$tree eq "core" ? $core_max : $divided_max}]
    set all {}
    set levels [dict get $groups $tree]
    foreach level [concat top $instances across] {
      if {$level eq "across"} {
        set items $all
        set limit $across_max
        if {[dict size $levels] < 2} {
          continue
        }
      } else {
        if {![dict exists $levels $level]} {
          continue
        }
        set items [dict get $levels $level]
        lappend all {*}$items
        # The specification's 60 ps hold within a partition; the top's own
        # registers are bounded with the whole hierarchy.
        set limit [expr {$level eq "top" ? $across_max : $level_max}]
      }
      set values [lmap item $items {lindex $item 0}]
      set lates [lmap item $items {lindex $item 1}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread [expr {$high - $low}]
      set clocks [lsort -unique [lmap item $items {lindex $item 3}]]
      set status ok
      if {$spread > $limit} {
        set status [expr {$judged ? "MISS" : "over"}]
        if {$judged} {
          lappend failures "[dict get $labels $tree] $level: skew [fmt $spread] ps over $limit ps"
        }
      }
      set line [format "%-6s %-5s %-24s %-11s %6d %8s %8s %8s %9s %7s %6s  %s" $mode $corner \
        [dict get $labels $tree] $level [llength $values] [fmt $low] [fmt $mean] [fmt $high] \
        "([fmt [tcl::mathfunc::max {*}$lates]])" [fmt $spread] $limit $status]
      puts $text $line
      lappend rows $line
      if {$level ne "across" || [dict size $levels] >= 2} {
        set earliest [lindex [lsort -real -index 0 $items] 0]
        set latest [lindex [lsort -real -index 0 $items] end]
        set detail($tree,$level) [list $earliest $latest $clocks]
      }
    }
    # Insertion: the latest register of the tree, anywhere
    set latest [lindex [lsort -real -index 0 $all] end]
    lassign $latest value late name clock
    set status ok
    if {$value > $insertion_limit} {
      set status [expr {$judged ? "MISS" : "over"}]
      if {$judged} {
        lappend failures "[dict get $labels $tree]: insertion [fmt $value] ps over $insertion_limit ps ($name)"
      }
    }
    lappend insertion_lines [format "%-6s %-5s %-24s %-22s %9s %9s %6s  %-5s %s" $mode $corner [dict get $labels $tree] \
      [clock_list [lmap item $all {lindex $item 3}]] [fmt $value] "([fmt $late])" $insertion_limit $status $name]
  }
  puts $text ""
  puts $text "Insertion delay, the latest register of each tree from its root port:"
  puts $text [format "%-6s %-5s %-24s %-22s %9s %9s %6s  %-5s %s" mode corner tree clocks max_ps "(late)" limit status register]
  foreach line $insertion_lines {
    puts $text $line
  }
  puts $text ""
  puts $text "Earliest and latest register of each tree and level:"
  foreach key [lsort [array names detail]] {
    lassign $detail($key) earliest latest clocks
    puts $text "  [string map {, " "} $key] ([clock_list $clocks]):"
    puts $text "    earliest [fmt [lindex $earliest 0]] ps  [lindex $earliest 2]"
    puts $text "    latest   [fmt [lindex $latest 0]] ps  [lindex $latest 2]"
  }
  puts $text ""
  puts $text "SRAM clock pins (macros, not judged; their view is typical, so an estimate):"
  set by_level [dict create]
  dict for {pin entry} $macros {
    dict lappend by_level "[dict get $entry level] [dict get $entry clock]" [list [dict get $entry latency] $pin]
  }
  foreach key [lsort [dict keys $by_level]] {
    set items [lsort -real -index 0 [dict get $by_level $key]]
    puts $text [format "  %-22s %2d pins, %8s .. %8s ps, latest %s" $key [llength $items] \
      [fmt [lindex $items 0 0]] [fmt [lindex $items end 0]] [lindex $items end 1]]
  }
  set failures [lsort -unique $failures]
  set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
  if {!$judged && $status eq "PASS"} {
    set status "PASS (shift: for information)"
  }
  puts $text ""
  puts $text "Result: $status"
  foreach failure $failures {
    puts $text "  $failure"
  }
  close $text
  set channel [open [file join $out targets.row] w]
  puts $channel [join [concat $insertion_lines $rows] \n]
  close $channel
  write_status targets $failures
}
