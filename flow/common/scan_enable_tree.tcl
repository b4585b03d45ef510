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

# Partition pins
# A partition's scan_en pin is a large load (35 fF, with a 167 ps slew limit
# in its slow view) at the partition's edge, far from its centre. Synthesis
# feeds the four pins from one buffer, which the placement repair later
# removes, and they ended on leaves of the tree beside 19 flops (221 ps at
# SS). Each pin is moved to the port's net and gets a buffer of its own at
# the pin, and the tree takes that buffer as a load.
set ::scan_enable_pin_cell BUFx8_ASAP7_75t_R

# A net left with a driver and no load goes, with its driver
proc scan_enable_drop_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc scan_enable_pins {net} {
  set dbu [[$::scan_block getDb] getDbuPerMicron]
  set buffers {}
  set index 0
  set partitions {}
  foreach inst [$::scan_block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    set iterm [$inst findITerm scan_en]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getId] != [$net getId]} {
      $iterm disconnect
      $iterm connect $net
      scan_enable_drop_driver $old
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "scan enable tree: no shape for [$inst getName]/scan_en"
    }
    set pin [get_pins [string map {\\ ""} [$inst getName]]/scan_en]
    lappend buffers [insert_buffer -buffer_cell $::scan_enable_pin_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_enable_pin_$index -net_name scan_enable_pin_$index]
    incr index
  }
  puts "scan enable tree: $index partition pins with a buffer of their own"
  return $buffers
}

set scan_enable_net [[$::scan_block findBTerm scan_en] getNet]
set scan_enable_buffers [scan_enable_pins $scan_enable_net]
lappend scan_enable_buffers {*}[scan_enable_level $scan_enable_net $scan_enable_leaf_loads 0]
set scan_enable_depth 1
while {[llength [$scan_enable_net getITerms]] > $scan_enable_branch_loads} {
  lappend scan_enable_buffers {*}[scan_enable_level $scan_enable_net $scan_enable_branch_loads $scan_enable_depth]
  incr scan_enable_depth
}
set_dont_touch $scan_enable_buffers
puts "scan enable tree: [llength $scan_enable_buffers] buffers in $scan_enable_depth levels,\
  [llength [$scan_enable_net getITerms]] at the port"
