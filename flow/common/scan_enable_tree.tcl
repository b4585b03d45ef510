# Scan enable buffer tree, built after the chains are stitched
# The enable reaches every scan flop and each partition. Left to the design
# repair it became a chain of rebuffered inverters whose leaves stood at the
# slew limit, so it is built here as a balanced tree by location and kept.

set ::scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_leaf_loads 20
set scan_enable_branch_loads 10

# Centre of an instance in microns
proc scan_enable_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[$::scan_block getDb] getDbuPerMicron]
  return [list [expr {[$box xMin] / 2.0 / $dbu + [$box xMax] / 2.0 / $dbu}] \
    [expr {[$box yMin] / 2.0 / $dbu + [$box yMax] / 2.0 / $dbu}]]
}

# Groups of at most size loads, cut across the longer side so that each
# part holds whole groups
proc scan_enable_groups {loads size} {
  set count [expr {([llength $loads] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] * ($count / 2) / $count}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_enable_groups [lrange $sorted $half end] $size]]
}

# One level: a buffer at the centre of each group
proc scan_enable_level {net size level} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [scan_enable_centre $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  set buffers {}
  set index 0
  foreach group [scan_enable_groups $loads $size] {
    set pins [lmap load $group {
      get_pins [string map {\\ ""} [[[lindex $load 0] getInst] getName]]/[[[lindex $load 0] getMTerm] getName]
    }]
    set x [expr {[tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]] / 2.0 \
      + [tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]] / 2.0}]
    set y [expr {[tcl::mathfunc::max {*}[lmap load $group {lindex $load 2}]] / 2.0 \
      + [tcl::mathfunc::min {*}[lmap load $group {lindex $load 2}]] / 2.0}]
    lappend buffers [insert_buffer -buffer_cell $::scan_enable_cell -load_pins $pins -location [list $x $y] \
      -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index]
    incr index
  }
  return $buffers
}

set scan_enable_net [[$::scan_block findBTerm scan_en] getNet]
set scan_enable_buffers [scan_enable_level $scan_enable_net $scan_enable_leaf_loads 0]
set scan_enable_depth 1
while {[llength [$scan_enable_net getITerms]] > $scan_enable_branch_loads} {
  lappend scan_enable_buffers {*}[scan_enable_level $scan_enable_net $scan_enable_branch_loads $scan_enable_depth]
  incr scan_enable_depth
}
set_dont_touch $scan_enable_buffers
puts "scan enable tree: [llength $scan_enable_buffers] buffers in $scan_enable_depth levels,\
  [llength [$scan_enable_net getITerms]] at the port"
