# Static IR drop of the top with each partition's current fed along its M5
# straps where its own vias draw it (flow/ir.mk sets the environment)

proc fail {message} {
  puts "ir-spread: cannot judge: $message"
  exit 2
}

foreach name {NET VOLTS WATTS SETTINGS RC_FILE FEED OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
if {$::env(FEED) ni {spread lumped}} {
  fail "FEED is spread or lumped, not $::env(FEED)"
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Layout
# The router reads the flow's database, and OpenROAD, whose solver sign-off
# runs, reads the DEF with the LEFs.
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set layout $::env(DEF)
} elseif {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  read_db $::env(ODB)
  set layout $::env(ODB)
} else {
  fail "neither DEF nor ODB is set"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(NET)]
if {$net eq "NULL" || $net eq ""} {
  fail "no net $::env(NET) in $layout"
}

# Layer resistances
# The kit's technology LEF states none, so they come from the platform's
# setRC.tcl as sign-off takes them: a wire's kohm per um times the layer's
# minimum width gives ohms a square, and a via's kohm is per cut. Layers
# above the last one it names (M8, M9) take that one's value.
if {[catch {open $::env(RC_FILE)} stream]} {
  fail "cannot read $::env(RC_FILE)"
}
set rc_text [read $stream]
close $stream
set per_square {}
set per_cut {}
foreach {- kind name kohms} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "$::env(RC_FILE) names layer $name, which the technology lacks"
  }
  if {$kind eq "layer"} {
    dict set per_square $name [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    dict set per_cut $name [expr {$kohms * 1000.0}]
  }
}
if {[dict size $per_square] == 0 || [dict size $per_cut] == 0} {
  fail "$::env(RC_FILE) gives no wire or via resistance"
}
set last_square {}
set last_cut {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  switch [$layer getType] {
    ROUTING {
      if {[dict exists $per_square $name]} {
        set last_square [dict get $per_square $name]
      } elseif {$last_square eq ""} {
        fail "no resistance for $name"
      }
      $layer setResistance $last_square
    }
    CUT {
      if {[dict exists $per_cut $name]} {
        set last_cut [dict get $per_cut $name]
      } elseif {$last_cut eq ""} {
        continue
      }
      $layer setResistance $last_cut
    }
  }
  if {[$layer getType] in {ROUTING CUT}} {
    puts [format "resistance %-4s %8.4f ohm" $name [$layer getResistance]]
  }
}

# Supply voltages
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Instance power
if {[catch {open $::env(WATTS)} stream]} {
  fail "cannot read $::env(WATTS)"
}
set watts [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name value
  dict set watts $name $value
}
close $stream
set powered 0
set total 0.0
set partition_master [expr {[info exists ::env(MASTER)] ? $::env(MASTER) : ""}]
set partition_watts [dict create]
set unpowered {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    lappend unpowered $name
  } else {
    set value [dict get $watts $name]
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set partition_watts [$inst getName] $value
    }
    if {$value > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $value
      incr powered
      set total [expr {$total + $value}]
    }
    dict unset watts $name
  }
}
if {[dict size $watts] > 0} {
  fail "the layout lacks [dict size $watts] of the power report's instances, such as [lindex [dict keys $watts] 0]"
}
if {[llength $unpowered] > 0} {
  fail "the power report lacks [llength $unpowered] of the layout's instances, such as [lindex $unpowered 0]"
}
puts [format "power: %d instances, %.3f mW" $powered [expr {$total * 1e3}]]

# Sources
# The net is fed over its block pins on their highest layer, as sign-off
# feeds a block that has no power.sources. Every pin shape stays on as a
# wire, and the shapes on the highest layer become the one source pin.
if {[catch {open $::env(SETTINGS)} stream]} {
  fail "cannot read $::env(SETTINGS)"
}
set settings [read $stream]
close $stream
if {![regexp -line {^sources pins$} $settings]} {
  fail "$::env(SETTINGS) does not feed the net at its block pins"
}
set shapes {}
set top_level -1
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
    odb::dbBPin_destroy $pin
  }
}
if {[llength $shapes] == 0} {
  fail "$::env(NET) has no block pin"
}
set pin_wire [odb::dbSWire_create $net ROUTED]
set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set sources 0
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  odb::dbSBox_create $pin_wire $layer $x0 $y0 $x1 $y1 STRIPE
  if {[$layer getRoutingLevel] == $top_level} {
    odb::dbBox_create $source $layer $x0 $y0 $x1 $y1
    incr sources
  }
}
$source setPlacementStatus FIRM
puts "sources: $sources shapes on [[$tech findRoutingLayer $top_level] getName]"

# Partition feeds
# The solver joins all shapes of one instance pin into a single terminal and
# draws the instance's whole current there. So each partition's pin becomes
# plain strap wires, and a small feed instance stands at each of its vias
# from M4 to M5, drawing that via's share of the partition's power.
proc placed {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { fail "[$inst getName] stands in [$inst getOrient], which this check does not place" }
  }
}

if {$::env(FEED) eq "spread"} {
  foreach name {FEEDS FEED_LEF MASTER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
  set db [ord::get_db]
  set master [$db findMaster $::env(MASTER)]
  if {$master eq "NULL" || $master eq ""} {
    fail "no master $::env(MASTER) in $layout"
  }

  if {[catch {open $::env(FEEDS)} stream]} {
    fail "cannot read $::env(FEEDS)"
  }
  set rects {}
  set feeds {}
  set share_sum 0.0
  while {[gets $stream line] >= 0} {
    set words [split $line]
    if {[lindex $words 1] ne $::env(NET)} {
      continue
    }
    switch [lindex $words 0] {
      rect {
        lassign $words - - layer x0 y0 x1 y1
        lappend rects [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      }
      feed {
        lassign $words - - x y share
        lappend feeds [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $share]
        set share_sum [expr {$share_sum + $share}]
      }
      default { fail "$::env(FEEDS): line '$line' is not read" }
    }
  }
  close $stream
  if {[llength $rects] == 0 || [llength $feeds] == 0} {
    fail "$::env(FEEDS) has no pin shape or feed point of $::env(NET)"
  }
  if {abs($share_sum - 1.0) > 1e-6} {
    fail "the feed shares of $::env(NET) add up to $share_sum"
  }

  # The LEF must be the one the layout was made with
  set mterm [$master findMTerm $::env(NET)]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fail "$::env(MASTER) has no pin $::env(NET) in the layout"
  }
  set held {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $held] ne [lsort $rects]} {
    fail "pin $::env(NET) of the LEF has [llength $rects] shapes that differ from the layout's [llength $held]"
  }

  # Feed cell of the net, as wide as a strap
  read_lef $::env(FEED_LEF)
  set feed_master [$db findMaster ir_feed_$::env(NET)]
  if {$feed_master eq "NULL" || $feed_master eq ""} {
    fail "$::env(FEED_LEF) has no ir_feed_$::env(NET)"
  }
  set strap_width [$feed_master getWidth]
  set feed_height [$feed_master getHeight]
  lassign [lindex $rects 0] - x0 - x1 -
  if {$x1 - $x0 != $strap_width} {
    fail "ir_feed_$::env(NET) is not as wide as a strap"
  }

  set strap_wire [odb::dbSWire_create $net ROUTED]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set name [$inst getName]
    set supply [$inst findITerm $::env(NET)]
    if {$supply eq "NULL" || [$supply getNet] ne $net} {
      fail "$name: pin $::env(NET) is not on net $::env(NET)"
    }
    set power [dict get $partition_watts $name]

    # Straps, checked against the placed pin
    set xs {}
    set ys {}
    foreach rect $rects {
      lassign $rect layer_name x0 y0 x1 y1
      lassign [placed $inst $x0 $y0] ax ay
      lassign [placed $inst $x1 $y1] bx by
      odb::dbSBox_create $strap_wire [$tech findLayer $layer_name] \
        [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}] STRIPE
      lappend xs $ax $bx
      lappend ys $ay $by
    }
    set box [$supply getBBox]
    if {[tcl::mathfunc::min {*}$xs] != [$box xMin] || [tcl::mathfunc::max {*}$xs] != [$box xMax]
        || [tcl::mathfunc::min {*}$ys] != [$box yMin] || [tcl::mathfunc::max {*}$ys] != [$box yMax]} {
      fail "$name: the LEF's $::env(NET) straps do not cover its placed pin"
    }
    $supply disconnect
    set_pdnsim_inst_power -inst $name -power 0

    # Feeds
    set index 0
    foreach feed $feeds {
      lassign $feed x y share
      lassign [placed $inst $x $y] fx fy
      set feed_inst [odb::dbInst_create $block $feed_master ir_feed_${name}_[incr index]]
      $feed_inst setLocation [expr {$fx - $strap_width / 2}] [expr {$fy - $feed_height / 2}]
      $feed_inst setPlacementStatus FIRM
      [$feed_inst findITerm $::env(NET)] connect $net
      set_pdnsim_inst_power -inst [$feed_inst getName] -power [expr {$power * $share}]
    }
    incr partitions
  }
  if {$partitions == 0} {
    fail "no instance of $::env(MASTER) in $layout"
  }
  puts "feeds: $partitions partitions, [llength $feeds] feeds each on [llength $rects] straps"
}

# Solve
# The verdict adds the partition's own drop at the partition's terminals,
# so their names are written beside the voltages.
file mkdir $::env(OUT)
set stream [open $::env(OUT)/$::env(NET).partitions.txt w]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "ir_feed_$::env(NET)" || ($::env(FEED) eq "lumped" && $name eq $partition_master)} {
    puts $stream [$inst getName]
  }
}
close $stream
analyze_power_grid -net $::env(NET) \
  -voltage_file $::env(OUT)/$::env(NET).voltage.csv \
  -enable_em -em_outfile $::env(OUT)/$::env(NET).current.csv
puts "ir-spread: solved $::env(NET)"
