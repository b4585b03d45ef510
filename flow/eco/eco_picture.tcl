# Picture of the patched top with the patch's cells marked
# Marking needs the GUI, so this runs under 'openroad -gui' offscreen and
# ends with exit.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set marked [select -type Inst -name $::env(HIGHLIGHT) -highlight 0]
puts "picture: $marked cells marked"

# Macros, partitions and the marked cells, without nets
save_image -area $area -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE)
exit
