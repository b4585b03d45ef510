# Placed level: legal placement, macros in the core and on the grid, and
# every supply pin on its supply net

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  global faults
  puts "FAULT: $message"
  incr faults
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Unplaced instances
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    if {$unplaced < 5} {
      fault "[$inst getName] is not placed"
    }
    incr unplaced
  }
}
if {$unplaced > 5} {
  fault "[expr {$unplaced - 5}] more instances are not placed"
}

# Cell legality
if {[catch {check_placement -verbose} message]} {
  fault "check_placement: $message"
}

# Macros
# A macro must lie inside the core with its corner on the site and row grid.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check_layout: [llength $macros] macros, site [microns $site_width] x [microns $row_height] um"

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name at ([microns [$box xMin]] [microns [$box yMin]]) to\
      ([microns [$box xMax]] [microns [$box yMax]]) is not inside the core"
  }
  if {[$box xMin] % $site_width != 0 || [$box yMin] % $row_height != 0} {
    fault "$name at ([microns [$box xMin]] [microns [$box yMin]]) is off the site and row grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
}

foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "[$first getName] overlaps [$second getName]"
    }
  }
}

# Supply pins
# Every power and ground pin of every instance, macros and taps included.
set supply_pins 0
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want || [$net getSigType] ne $type} {
      if {$loose < 5} {
        set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        fault "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on $on, not $want"
      }
      incr loose
    }
  }
}
if {$loose > 5} {
  fault "[expr {$loose - 5}] more supply pins are off their net"
}
puts "check_layout: $supply_pins supply pins, $loose off their net"

# Supply grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "check_power_grid $net: $message"
  }
}

if {$faults > 0} {
  puts "check_layout $::env(LEVEL): FAIL ($faults faults)"
  exit 1
}
puts "check_layout $::env(LEVEL): PASS"
