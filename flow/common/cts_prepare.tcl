# Clock network set-up ahead of the tree builder (PRE_CTS_TCL)
# The divider is the first sink of its level's core root, and every other
# core sink moves behind a chain of clock buffers whose delay matches the
# divider and mux, so the divided registers and the core registers leave
# their trees at the same time.

set ::clock_pad_cell BUFx4_ASAP7_75t_L
set ::clock_probe_slew 40

# Arc delays, max over both edges, at one corner
proc arc_delay {from_pin to_pin corner} {
  set index [expr {$corner eq "slow" ? 1 : 3}]
  with_output_to_variable text { report_edges -from $from_pin -to $to_pin }
  set worst 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+ -> \S+\s+([-0-9.:]+)} $line -> values]} {
      set values [split $values :]
      set delay [lindex $values [expr {[llength $values] > 2 ? $index : 1}]]
      if {$delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

proc pin_of {cell port} {
  return [get_pins [get_full_name $cell]/$port]
}

proc driver_pin {net} {
  return [get_pins -of_objects $net -filter "direction == output"]
}

set mux [get_cells *_divider.u_mux]
set divided [get_cells *_divider.u_divided]
set mux_name [get_full_name $mux]
set divider_flops [get_cells -filter "ref_name =~ DFF*" *_divider.g_ratio*.u_state*]
set root_net [get_nets -of_objects [pin_of [lindex $divider_flops 0] CLK]]
puts "clock root [get_full_name $root_net], divider flops [llength $divider_flops]"

# Bypass leg
# Placement's buffer removal takes out the two buffers that the wrapper
# instantiates on the bypass leg. Put them back under their own names and
# keep them, because they set the offset in mode shift. Their cell is chosen
# below, once the divider has been measured.
set bypass_pin [pin_of $mux B1]
set prefix [string range $mux_name 0 [expr {[string last . $mux_name] - 1}]]
if {[llength [get_cells -quiet *_divider.u_bypass1*]] == 0} {
  set second [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $bypass_pin \
    -buffer_name $prefix.u_bypass1 -net_name $prefix.bypass]
  set first [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [pin_of $second A] \
    -buffer_name $prefix.u_bypass0 -net_name $prefix.bypass_mid]
  puts "bypass leg restored: [get_full_name $first] [get_full_name $second]"
}
set bypass_cells [list [get_cells *_divider.u_bypass0*] [get_cells *_divider.u_bypass1*]]

# Core clock mux
# Every register of the top is clocked through the mux of scan_clk and
# clk_core. Placement's repairs took the wrapper's AO22x2 down to AO22x1, in
# one build at RVT, and the partitions' clock pins came 50 to 110 ps later
# (trial builds of release 1.4). It takes the largest AO22 at SLVT and is
# kept from later repairs.
set core_mux [get_cells -quiet u_core_clock_mux.u_mux]
if {[llength $core_mux] == 1} {
  replace_cell $core_mux AO22x2_ASAP7_75t_SL
  set_dont_touch $core_mux
  puts "core clock mux: [get_full_name $core_mux] AO22x2_ASAP7_75t_SL"
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers around them. Take them off now and hang them on the
# register tree once it stands (cts_finish.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [llength $::sram_clock_pins]"

# Core side behind the pad chain, three stages to start with
# A partition's clock pin stays on the root, because the partition pads its
# own registers behind its own divider. The tree then delivers it early by
# the insertion delay of its timing view.
set core_loads {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[lsearch -exact $divider_flops $cell] >= 0 || [string match *_divider.u_bypass* [get_full_name $cell]]} {
    continue
  }
  if {[[[ord::get_db_block] findInst [get_full_name $cell]] isBlock]} {
    puts "partition clock pin on the root: [get_full_name $pin]"
    continue
  }
  lappend core_loads $pin
}
set pad_stages [list [insert_buffer -buffer_cell $::clock_pad_cell -load_pins $core_loads \
  -buffer_name clock_pad -net_name clock_core]]
proc add_pad_stage {} {
  upvar pad_stages pad_stages
  set pad_stages [linsert $pad_stages 0 [insert_buffer -buffer_cell $::clock_pad_cell \
    -load_pins [pin_of [lindex $pad_stages 0] A] -buffer_name clock_pad -net_name clock_pad]]
}
add_pad_stage
add_pad_stage

# Divider and stage delays at each corner
# The mux drives every divided register until the tree stands, so it gets
# its root buffer now and is measured with that load. The middle pad stage
# is the one whose input and load are both a single buffer. Register clock
# pins see a slew like the tree's.
set_clock_transition $::clock_probe_slew [all_clocks]
insert_buffer -buffer_cell $::clock_pad_cell -net [get_nets -of_objects [pin_of $mux Y]] \
  -buffer_name clock_divided_root -net_name clock_divided
set flop_out [driver_pin [get_nets -of_objects [pin_of $divided A]]]
set flop [get_cells -of_objects $flop_out]
set middle [lindex $pad_stages 1]
foreach corner {slow fast} {
  set divider_delay($corner) [expr {[arc_delay [pin_of $flop CLK] $flop_out $corner]
    + [arc_delay [pin_of $divided A] [pin_of $divided Y] $corner]
    + [arc_delay [pin_of $mux A1] [pin_of $mux Y] $corner]}]
  set stage_delay($corner) [arc_delay [pin_of $middle A] [pin_of $middle Y] $corner]
}

# One stage count serves both corners: the one whose worse miss is smaller
set best_count 3
set best_error 1e9
for {set count 3} {$count <= 8} {incr count} {
  set error 0.0
  foreach corner {slow fast} {
    set miss [expr {abs($count * $stage_delay($corner) - $divider_delay($corner))}]
    if {$miss > $error} {
      set error $miss
    }
  }
  if {$error < $best_error} {
    set best_error $error
    set best_count $count
  }
}
while {[llength $pad_stages] < $best_count} {
  add_pad_stage
}
set_dont_touch $pad_stages

# Bypass cell
# The two bypass buffers stand in for the divider register's clock-to-output
# and its inverter. The cell whose pair comes closest to that delay at both
# corners is taken.
foreach corner {slow fast} {
  set register_delay($corner) [expr {[arc_delay [pin_of $flop CLK] $flop_out $corner]
    + [arc_delay [pin_of $divided A] [pin_of $divided Y] $corner]}]
}
# The two cells may differ: at the top a pair of one kind missed by 10 ps at
# the slow corner (run cts_group-route-14).
set bypass_candidates {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
set best_pair {}
set best_error 1e9
foreach first $bypass_candidates {
  foreach second $bypass_candidates {
    replace_cell [lindex $bypass_cells 0] $first
    replace_cell [lindex $bypass_cells 1] $second
    set error 0.0
    foreach corner {slow fast} {
      set leg_delay($corner) 0.0
      foreach cell $bypass_cells {
        set leg_delay($corner) [expr {$leg_delay($corner) + [arc_delay [pin_of $cell A] [pin_of $cell Y] $corner]}]
      }
      set miss [expr {abs($leg_delay($corner) - $register_delay($corner))}]
      if {$miss > $error} {
        set error $miss
      }
    }
    if {$error < $best_error} {
      set best_error $error
      set best_pair [list $first $second]
      set best_delay [list $leg_delay(slow) $leg_delay(fast)]
    }
  }
}
replace_cell [lindex $bypass_cells 0] [lindex $best_pair 0]
replace_cell [lindex $bypass_cells 1] [lindex $best_pair 1]
set_dont_touch $bypass_cells
puts [format "bypass leg cells %s: %.1f ps slow, %.1f ps fast, against %.1f and %.1f, worse miss %.1f ps" \
  [join $best_pair " + "] {*}$best_delay $register_delay(slow) $register_delay(fast) $best_error]
unset_clock_transition [all_clocks]

foreach corner {slow fast} {
  puts [format "clock pad %s: divider and mux %.1f ps, stage %.1f ps, %d stages %.1f ps" $corner \
    $divider_delay($corner) $stage_delay($corner) [llength $pad_stages] \
    [expr {[llength $pad_stages] * $stage_delay($corner)}]]
}

# Root split
# At the top the root net runs to the four partitions across the die and to
# the pad chain and divider. The tree builder hung the pad chain and divider
# on an INVx1 leaf 90 um from the clock mux, which took 161 ps with a 313 ps
# edge (run cts_group-route-14), and it delayed the top's registers to meet
# the partitions' registers by the latency of their views. The core side now
# gets a root buffer of its own beside the mux, and the partitions' pins come
# off the clock until the tree stands. cts_finish.tcl gives them a trunk of
# their own and balances them against the top's registers.
set ::partition_clock_pins {}
if {$::env(CLOCK_ROOT_SPLIT)} {
  set block [ord::get_db_block]
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {[[$block findInst [get_full_name [get_cells -of_objects $pin]]] isBlock]} {
      lappend ::partition_clock_pins [get_full_name $pin]
    }
  }
  foreach name $::partition_clock_pins {
    [$block findITerm $name] disconnect
  }
  set core_root_pins [list [pin_of [lindex $pad_stages 0] A] [pin_of [lindex $bypass_cells 0] A]]
  foreach flop $divider_flops {
    lappend core_root_pins [pin_of $flop CLK]
  }
  set kept {}
  foreach cell [list [lindex $pad_stages 0] [lindex $bypass_cells 0]] {
    lappend kept [$block findInst [get_full_name $cell]]
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set core_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $core_root_pins \
    -buffer_name clock_core_root -net_name clock_core_root]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set_dont_touch $core_root

  # The mux goes beside the clock port on the north edge, where the
  # partitions' pins are: placement had put it 60 um into the die. The core
  # root and the pad chain stand together by the divider, where placement
  # put it nearer the middle of the die, so that the chain's wires are as
  # short as where it was measured. All are legalized after the tree.
  set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set ::clock_root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set ::clock_root_y [expr {[$port_box yMin] - 4000}]
  [$block findInst [get_full_name [get_cells -of_objects [driver_pin $root_net]]]] setLocation \
    $::clock_root_x $::clock_root_y
  lassign [[$block findInst [get_full_name [lindex $divider_flops 0]]] getLocation] divider_x divider_y
  foreach cell [concat [list $core_root] $pad_stages] {
    [$block findInst [get_full_name $cell]] setLocation $divider_x $divider_y
  }
  puts [format "root split: %d partition pins off the clock, mux at (%.1f, %.1f), core root and %d pad stages by the divider at (%.1f, %.1f)" \
    [llength $::partition_clock_pins] [expr {$::clock_root_x / 1000.0}] [expr {$::clock_root_y / 1000.0}] \
    [llength $pad_stages] [expr {$divider_x / 1000.0}] [expr {$divider_y / 1000.0}]]
}

# Estimates of the tree's wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
