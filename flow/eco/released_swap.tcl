# Faster masters in place (eco_route.tcl)
# The cells on the patch's late paths, and the released drivers of the nets
# it loads, may take a functionally equivalent master of exactly their width
# and height, so that no cell moves once placed. A master that draws
# its pins otherwise has the wires of its nets routed again: the nets come
# back in eco_swap_nets. Each swap is timed and kept only if it lowers the
# slew violations, or keeps them and gains setup slack.

proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}

proc eco_timing {} {
  return [list [sta::max_slew_violation_count] [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
}

# Better: fewer slew violations without losing 1 ps of worst slack, or as
# many and more worst or total slack (0.1 ps steps, to ignore noise).
proc eco_better {new old} {
  lassign $new new_slew new_worst new_total
  lassign $old old_slew old_worst old_total
  set step 1e-13
  if {$new_slew < $old_slew} {
    return [expr {$new_worst > $old_worst - 10 * $step}]
  }
  if {$new_slew > $old_slew || $new_worst < $old_worst - $step} {
    return 0
  }
  return [expr {$new_worst > $old_worst + $step || $new_total > $old_total + $step}]
}

proc eco_swap_cells {block new_names prefix} {
  set db [ord::get_db]
  set candidates [dict create]

  # Cells on late paths through the patch
  set new_pins [get_pins -of_objects [get_cells $prefix*]]
  set ends [find_timing_paths -path_delay max -through $new_pins -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set candidates [$inst getName] $inst
      }
    }
  }

  # Released drivers of nets with new loads
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set candidates [[$other getInst] getName] [$other getInst]
        }
      }
    }
  }

  set swaps 0
  set tried 0
  set reroute {}
  set now [eco_timing]
  set start $now
  foreach name [dict keys $candidates] {
    set inst [dict get $candidates $name]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]
        || [$master getType] ne "CORE"} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$clock || $lib_cell eq ""} {
      continue
    }
    set best $master
    foreach equiv [sta::find_equiv_cells $lib_cell] {
      set other [$db findMaster [get_name $equiv]]
      if {$other eq "NULL" || $other eq $master || [$other getWidth] != [$master getWidth]
          || [$other getHeight] != [$master getHeight]} {
        continue
      }
      set dont_use 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$other getName]]} {
          set dont_use 1
        }
      }
      if {$dont_use} {
        continue
      }
      incr tried
      $inst swapMaster $other
      set timing [eco_timing]
      if {[eco_better $timing $now]} {
        set best $other
        set now $timing
      } else {
        $inst swapMaster $best
      }
    }
    if {$best ne $master} {
      incr swaps
      if {[eco_pin_shapes $best] ne [eco_pin_shapes $master]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend reroute [$iterm getNet]
          }
        }
      }
    }
  }
  set ::eco_swap_nets [lsort -unique $reroute]
  puts [format "eco: cells given faster masters in place: %d of %d candidates (%d tried); slew violations %d to %d, worst setup %.1f to %.1f ps, total %.1f to %.1f ns" \
    $swaps [dict size $candidates] $tried [lindex $start 0] [lindex $now 0] \
    [expr {[lindex $start 1] * 1e12}] [expr {[lindex $now 1] * 1e12}] \
    [expr {[lindex $start 2] * 1e9}] [expr {[lindex $now 2] * 1e9}]]
}
