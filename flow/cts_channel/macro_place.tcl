# Queue SRAMs beside the die heads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {0.27 * $dbu}]
set site_width [expr {0.054 * $dbu}]

# Both macros stand against the west edge of the core, one above the other,
# around the middle of the height where the die heads and the arbiter sit.
# They are mirrored about the y axis (MY), so that their pin edge, on the
# west in R0, faces the logic to the east.
set macros {}
foreach inst [$block getInsts] {
  if {[string match "fakeram7_128x64*" [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "macro_place: expected 2 fakeram7_128x64, found [llength $macros]"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set gap [expr {4.32 * $dbu}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set height [[[lindex $macros 0] getMaster] getHeight]
set x [$core xMin]

# Even dies below the middle, odd dies above
# A macro's M4 pins sit on the 48 nm track grid only where its origin is a
# row count of 4 plus a multiple of 8 above the core's edge, so each macro
# is snapped to that 2.16 um grid and not to the nearest row.
set y_even [expr {$middle - $gap / 2 - $height}]
set y_odd [expr {$middle + $gap / 2}]
foreach inst $macros y [list $y_even $y_odd] {
  set rows [expr {8 * round((($y - [$core yMin]) / $row_height - 4) / 8.0) + 4}]
  set y [expr {[$core yMin] + $rows * $row_height}]
  set y [expr {int($y)}]
  $inst setOrient MY
  $inst setLocation [expr {int($x)}] $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: %s at (%.3f %.3f) to (%.3f %.3f) MY" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
