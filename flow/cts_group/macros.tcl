# Partition and SRAM placement (um)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Every macro goes on a 0.432 x 2.16 um grid, a whole number of sites and rows
# and of the M3 to M5 track pitches. The partition's sides are multiples of it
# too, so a copy keeps its rows and M4 pins on the top's grid even when
# mirrored.
proc place_on_grid {name x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step_x [expr {round(0.432 * $dbu)}]
  set step_y [expr {round(2.16 * $dbu)}]
  set grid_x [expr {round(double($x) * $dbu / $step_x) * $step_x}]
  set grid_y [expr {round(double($y) * $dbu / $step_y) * $step_y}]
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}]]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  puts [format "macros: %s at (%.3f %.3f) to (%.3f %.3f) %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orientation]
}

# Partitions
# Channels 0 and 1 are west of the centre column, 2 and 3 east of it. The
# eastern pair is mirrored so that the side with the unit_ and req_ pins
# faces the centre. Each column starts above the 8 um south strip.
set channels [instances_of cts_channel]
if {[llength $channels] != 4} {
  error "macros: expected 4 cts_channel instances, found [llength $channels]"
}
foreach name $channels x {3.9 63.5 235.0 294.2} orientation {R0 R0 MY MY} {
  place_on_grid $name $x 8 $orientation
}

# A mirrored copy's M5 pins land half a track (24 nm) beside the top's M5
# tracks, because the partition is a whole number of tracks wide and its
# pins sit on them unmirrored. The router then finds no access to them
# (DRT-0073), so the mirrored copies move east by 0.216 um, four sites and
# four and a half tracks, which keeps them on the site grid.
foreach name [lrange $channels 2 3] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round(0.216 * $dbu)}] $y
  $inst setPlacementStatus $status
  puts [format "macros: %s moved to x = %.3f for the M5 tracks" $name [expr {($x + round(0.216 * $dbu)) / double($dbu)}]]
}

# Reassembly SRAMs
# Two rows of two facing pairs in the centre column (118.8 to 228.8 um). A pair
# is one channel's low and high words, and its pins (on the west edge in R0)
# face the logic column between them, so the low one is mirrored. Channels 0
# and 1 take the western pairs, 2 and 3 the eastern ones. The lower row leaves
# a band above the south strip for the staging and decoder registers and the
# clk_dec divider.
set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 8} {
  error "macros: expected 8 fakeram_256x128 instances, found [llength $buffers]"
}
foreach n {0 1 2 3} pair {{120.1 149.8} {120.1 149.8} {181.3 211.0} {181.3 211.0}} y {21.6 114.5 21.6 114.5} {
  foreach word {low high} x $pair orientation {MY R0} {
    set name [lsearch -inline -glob $buffers "*data_${word}${n}*"]
    if {$name eq ""} {
      error "macros: no $word reassembly SRAM for channel $n"
    }
    place_on_grid $name $x $y $orientation
  }
}

# Request table
# At the east edge of the east column, its pins facing the ingress and
# response logic to the west of it
set tables [instances_of fakeram_256x64]
if {[llength $tables] != 1} {
  error "macros: expected 1 fakeram_256x64 instance, found [llength $tables]"
}
place_on_grid [lindex $tables 0] 374.6 100 R0

# Near stage of each event link
# The first register stage of each channel's event link stands by that
# partition's event_ pins, so the long way to the response logic in the east
# column is register to register. Left to the placer, channel 0's stood
# 235 um from its pins, and the credit logic behind that wire missed setup by
# 36 ps (run cts_group-route-9). Each box is in the channel beside the pins.
foreach n {0 1 2 3} box {{53.6 110 63.0 150} {113.2 110 118.4 150} {229.2 110 234.8 150} {285.0 110 294.0 150}} {
  set region [odb::dbRegion_create $block near_events$n]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region near_events$n]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_ftl_response.g_channel\\\[$n\\\].near_*" [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "macros: near stage of channel $n, $members registers in ($box)"
}

# Core reset synchronizer and clk_dec divider
# The divider is the first sink of the core root, and the root buffer and pad
# chain are placed beside it (cts_prepare.tcl), so it stands below the
# clk_core pin by the clock mux. Left to placement, with its run register, it
# stood 34 and 91 um east of the mux in two builds, and in the second the
# top's registers came 68 ps later (674.0 against 605.6 ps at the slow corner). The synchronizer releases the divider through
# the divider's run register, whose output meets the state registers at the
# root of the tree, about 580 ps before the leaves, so it stands beside it.
# Standing in the middle of the die, it reached the divider through six
# buffers and missed setup by 14 ps before the divider had its run register
# (run cts_group-route-11).
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(205.0 * $dbu)}] [expr {round(190.0 * $dbu)}] \
  [expr {round(235.0 * $dbu)}] [expr {round(205.0 * $dbu)}]
set group [odb::dbGroup_create $region core_reset]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match "u_core_reset_sync.*" $name] || [string match "u_clk_dec_divider.*" $name]} {
    $group addInst $inst
    incr members
  }
}
puts "macros: core reset synchronizer and clk_dec divider, $members cells below the clk_core pin"
