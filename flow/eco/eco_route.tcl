# Functional ECO on the released routed top (flow/eco.mk)

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb 5_route.sdc
set ::clock_tree_built 1
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# Released cells and their places
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getLocation]
}
set released_nets [llength [$block getNets]]

# Patch
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
set new_names [dict create]
foreach inst $eco_new_insts {
  dict set new_names [$inst getName] 1
}
puts "eco: patch adds [llength $eco_new_insts] cells and removes [llength $eco_removed]"

# Most new loads on one released net
set most_loads 0
set most_net ""
foreach net [lsort -unique $eco_touched_nets] {
  if {[string match "$::env(ECO_PREFIX)*" [$net getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $most_loads} {
    set most_loads $loads
    set most_net [$net getName]
  }
}
puts "eco: most new loads on a released net: $most_loads ($most_net)"

# Nets left without any pin by the removed cells
set touched {}
foreach net [lsort -unique $eco_touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend touched $net
  }
}

# New cells start at the centre of the drivers of their inputs and the loads
# of their outputs. The other loads of an input net are left out, since a
# cell on a widely shared net would otherwise land in the middle of the die.
# Cells that only meet other new cells follow in a later pass.
proc eco_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      if {$input && ![$other isOutputSignal]} {
        continue
      }
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      if {$input && [$bterm getIoType] ne "INPUT"} {
        continue
      }
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  return [list $x $y]
}
set unplaced $eco_new_insts
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    set centre [eco_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells meet no placed cell"
  }
  set unplaced $left
}

# A cell whose loads are new cells, a split buffer above all, starts at its
# driver, since its loads have no place yet. Each new cell then goes again to
# the centre of its drivers and loads, now that all stand, so that a buffer
# carries its wire to its loads from near them rather than from its driver.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_new_insts {
    $inst setLocation {*}[eco_centre $inst]
  }
}

# Legal places for the new cells alone: every released cell stays locked
# until the repairs are done
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: released cells moved by the placement: $moved"

# Incremental route of the new and touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Faster masters in place, timed on the global routes
source $::env(PROJECT_FLOW)/common/read_mode.tcl
::flow_read_mode func $::env(LEVEL_SDC)
estimate_parasitics -global_routing
source $::env(PROJECT_FLOW)/eco/released_swap.tcl
global_route -start_incremental
eco_swap_cells $block $new_names $::env(ECO_PREFIX)
global_route -end_incremental
foreach net $eco_swap_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0]
detailed_route {*}$route_args

# Timing repair on the new and touched nets
# Every other cell and net is dont_touch, so the repair can only size the new
# cells and buffer the nets that the patch made or rewired.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set free_nets [dict create]
foreach net $touched {
  dict set free_nets [$net getName] 1
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]
      || [string match "$::env(ECO_PREFIX)*" [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept_nets $net
}
extract_parasitics {*}$extract_args
puts "eco: after the patch"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/eco_setup.rpt
source $::env(ROUTED_REPAIR_HOOK)
::flow_routed_repair [dict create setup_margin $::env(ECO_SETUP_MARGIN) hold_margin $::env(ECO_HOLD_MARGIN) \
  extract $extract_args repair [list -skip_buffer_removal -skip_last_gasp] route $route_args]
::flow_read_mode shift $::env(LEVEL_SHIFT_SDC) [list extract_parasitics {*}$extract_args]
::flow_routed_repair [dict create hold_only 1 hold_margin $::env(ECO_HOLD_MARGIN) extract $extract_args route $route_args]
::flow_read_mode func $::env(LEVEL_SDC)
extract_parasitics {*}$extract_args
puts "eco: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# Figures of the patch
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]
      && ![string match DECAP* [[$inst getMaster] getName]]} {
    incr added
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts $report "cells added: $added"
puts $report "cells removed: [llength $eco_removed]"
puts $report "released cells moved: $moved"
puts $report "nets rewired by the patch: [llength $touched]"
close $report
puts "eco: cells added $added, removed [llength $eco_removed], released cells moved $moved"

write_db $::env(RESULTS_DIR)/5_route.odb
