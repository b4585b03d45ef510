# Clock tree clean-up and timing repair (POST_CTS_TCL)

# Leaf nets of the register tree below a net, through buffers and inverter pairs
proc register_leaf_nets {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            set flip [expr {[string match INV* $master] || [string match CKINV* $master]}]
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Divider at the root
# The tree builder may hang the divider registers or the bypass leg below
# buffers of its own, which delays the divided clocks against the core side.
# They go back onto the net that feeds the pad chain, the point at which the
# pad chain was measured, and buffers left without loads are removed.
set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
  if {![string match clock_pad* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set head 1
  foreach iterm [$input_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match clock_pad* [[$iterm getInst] getName]]} {
      set head 0
    }
  }
  if {$head} {
    set root $input_net
  }
}
puts "pad chain fed by [$root getName]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_divider.g_ratio*.u_state* $name] && [string match DFF* $master]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match *_divider.u_bypass0* $name]} {
    set iterm [$inst findITerm A]
  } else {
    continue
  }
  if {[$iterm getNet] ne $root} {
    puts "divider sink $name moved from [[$iterm getNet] getName] to the root"
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $root
    $inst setDoNotTouch $kept
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set loads 0
    if {[$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      incr loads [llength [[$output getNet] getBTerms]]
    }
    if {$loads == 0} {
      set net [$output getNet]
      puts "clock buffer [$inst getName] left without loads, removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# SRAM clock pins onto the register tree
# An SRAM pin on a leaf net loads that leaf and comes late, so it is hung one
# level up, behind a buffer of its own in place of the leaf buffer.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e12
  foreach leaf [register_leaf_nets [$block findNet $net_name]] {
    foreach driver [$leaf getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $driver
        }
      }
    }
  }
  set parent [$block findNet $net_name]
  if {$best ne ""} {
    foreach input [[$best getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
  }
  $iterm connect $parent
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $inst_name/clk] \
    -buffer_name clock_sram -net_name clock_sram
  puts "SRAM clock $inst_name behind a buffer on [$parent getName]"
}

# Lockup latches ahead of their leaf
# A lockup latch launches on the falling edge, which leaves the tree about
# 60 ps after the rising one at SS. At its leaf the partition's chain 7 latch
# came 61.5 ps after the rising edge of the clk_ch register that captures
# from it in shift (limit 60 ps, runs/decoder-bus-1.rst), so each latch
# takes the first net of the same sense ahead of its leaf buffer.
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set inverted 0
  set target ""
  while {$target eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set flip 0
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set flip 1
    } else {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set inverted [expr {$inverted ^ $flip}]
    if {!$inverted} {
      set target $net
    }
  }
  if {$target ne ""} {
    $clock_pin disconnect
    $clock_pin connect $target
    puts "lockup latch [$inst getName]: clock from [$target getName]"
  }
}

# Partition trunk
# The partitions' pins hang on a root buffer beside the mux and, for each
# pair, a strong buffer between its two pins on the north edge. Their long
# trees make them the pins that must come first.
if {[llength $::partition_clock_pins] > 0} {
  set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set mux_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
  proc clock_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
  }
  set partition_root [clock_buffer clock_partition_root $buffer_master $mux_net $::clock_root_x $::clock_root_y]
  set trunk_net [[$partition_root findITerm Y] getNet]
  foreach side {west east} {
    set side_pins {}
    set total_x 0
    set pin_y 0
    foreach name $::partition_clock_pins {
      set iterm [$block findITerm $name]
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($side eq "west") == ($x < [[$block getDieArea] xMax] / 2)} {
        lappend side_pins $iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set total_x [expr {$total_x + $pin_x}]
      }
    }
    if {[llength $side_pins] == 0} {
      continue
    }
    set side_buffer [clock_buffer clock_partition_$side $buffer_master $trunk_net \
      [expr {int($total_x / [llength $side_pins])}] [expr {$pin_y + 1000}]]
    foreach iterm $side_pins {
      $iterm connect [[$side_buffer findITerm Y] getNet]
    }
  }
  puts "partition trunk: [llength $::partition_clock_pins] partition clock pins behind clock_partition_root"
}

# Port budgets follow the tree, so the SDC is read again with it built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Weak branch buffers
# The tree builder can leave a small buffer at a branch of the tree. At the
# top it put BUFx2 at two branches of the core tree, whose output slew at SS
# read 133 ps after routing against 37 to 72 ps at the leaf buffers, and the
# 43 registers below them came 60 to 90 ps after the rest of the top's, the
# latest of all (612.5 ps insertion, run release-1.3-signoff). A tree buffer
# that drives other tree buffers, and whose output slew at the slow corner is
# over the slowest leaf buffer's, is sized up one step of TREE_BUFFER_SIZES at
# a time until it is not. Leaf buffers, which drive only registers, clock
# gates and macros, set the bound and are left as built; inverters of the
# tree are left too.
proc tree_output_slew {inst} {
  set pin [get_pins [$inst getName]/Y]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
if {[info exists ::env(BRANCH_SLEW_REPAIR)] && $::env(BRANCH_SLEW_REPAIR)} {
  set sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  set branches {}
  set leaf_slew 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set drives_tree 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set drives_tree 1
      }
    }
    if {$drives_tree} {
      lappend branches $inst
    } else {
      set leaf_slew [expr {max($leaf_slew, [tree_output_slew $inst])}]
    }
  }
  set resized 0
  foreach inst $branches {
    set slew [tree_output_slew $inst]
    set before [[$inst getMaster] getName]
    while {$slew > $leaf_slew} {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if {$index < 0} {
        # Not on the ladder: the first size larger than the cell's drive
        regexp {x(\d+)} $master -> drive
        set index -1
        foreach size $sizes {
          regexp {x(\d+)} $size -> step
          if {$step <= $drive} {
            incr index
          }
        }
      }
      if {$index + 1 >= [llength $sizes]} {
        break
      }
      replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
      estimate_parasitics -placement
      set slew [tree_output_slew $inst]
    }
    set after [[$inst getMaster] getName]
    if {$after ne $before} {
      incr resized
      puts [format "branch buffer %s: %s to %s, output slew %.1f ps (leaf bound %.1f ps)" \
        [$inst getName] $before $after $slew $leaf_slew]
    }
  }
  puts [format "branch buffers: %d of %d sized up, leaf bound %.1f ps" $resized [llength $branches] $leaf_slew]
}

# Divided against core registers
# The pad chain matches the divider, but the core tree below it is deeper
# than the divided tree, so the divided registers came up to 106 ps early at
# their crossing pairs (run cts_channel-route-8). Pad stages are taken off the
# head of the chain, or added there, by the difference of the two trees'
# mean arrivals at the slow corner.
proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

if {$::env(BALANCE_DIVIDED) ne ""} {
  set divided_clock $::env(BALANCE_DIVIDED)
  set offset [expr {[mean_clock_arrival clk_core] - [mean_clock_arrival $divided_clock]}]
  set head ""
  foreach inst [$block getInsts] {
    if {[string match clock_pad* [$inst getName]] && [[$inst findITerm A] getNet] eq $root} {
      set head $inst
    }
  }
  set stage [expr {[arc_delay [get_pins [$head getName]/A] [get_pins [$head getName]/Y] slow]}]
  set stages [expr {round($offset / $stage)}]
  puts [format "clock balance: core registers %.1f ps after %s, pad stage %.1f ps, %+d stages" \
    $offset $divided_clock $stage [expr {-$stages}]]
  while {$stages > 0} {
    set head_net [[$head findITerm Y] getNet]
    set next ""
    foreach iterm [$head_net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match clock_pad* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    $head setDoNotTouch 0
    $next setDoNotTouch 0
    [$next findITerm A] disconnect
    [$head findITerm A] disconnect
    odb::dbInst_destroy $head
    odb::dbNet_destroy $head_net
    [$next findITerm A] connect $root
    $next setDoNotTouch 1
    set head $next
    incr stages -1
  }
  while {$stages < 0} {
    $head setDoNotTouch 0
    set head [insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins [$head getName]/A] \
      -buffer_name clock_pad -net_name clock_pad]
    set_dont_touch $head
    set head [$block findInst [get_full_name $head]]
    incr stages
  }
  # The core side can still be late with one pad stage left, where gates
  # behind gates make its tree deeper than the divided one (the top's
  # reassembly slots). The divided root then takes the stages still missing
  # ahead of it.
  set divided_pads 0
  if {$stages > 0} {
    set divided_root [$block findInst [get_full_name [get_cells clock_divided_root*]]]
  }
  while {$stages > 0} {
    $divided_root setDoNotTouch 0
    set pad [insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins [$divided_root getName]/A] \
      -buffer_name clock_divided_pad -net_name clock_divided_pad]
    set_dont_touch $pad
    $divided_root setDoNotTouch 1
    incr divided_pads
    incr stages -1
  }
  if {$divided_pads > 0} {
    puts "clock balance: $divided_pads pad stages ahead of [$divided_root getName]"
  }
  estimate_parasitics -placement
  puts [format "clock balance: core registers %.1f ps after %s" \
    [expr {[mean_clock_arrival clk_core] - [mean_clock_arrival $divided_clock]}] $divided_clock]
}

# Partitions against the top's registers
# A partition's registers stand its view's mean latency after its clock pin.
# Buffers go ahead of the partitions' root buffer, or ahead of the core
# side's, one at a time and measured again after each, for as long as the
# next one brings the two means at the slow corner closer. A count taken
# once from one buffer's delay stopped two buffers short of a third, whose
# 23 ps were then missing: the partitions' registers stood 36 ps after the
# top's, and flat timing at the FTL inputs, whose budgets count from the
# mean of both, missed setup by 10.7 ps (run cts_group-route-32).
if {$::env(PARTITION_LATENCY) ne ""} {
  set handle [open $::env(PARTITION_LATENCY)]
  set text [read $handle]
  close $handle
  if {![regexp {mean_ps ([0-9.]+)} $text -> partition_latency]} {
    error "no mean latency in $::env(PARTITION_LATENCY)"
  }
  proc partition_arrival {} {
    set total 0.0
    set pins [get_pins u_channel*/clk_core]
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
  }
  proc partition_offset {latency} {
    return [expr {[mean_clock_arrival clk_core] - [partition_arrival] - $latency}]
  }
  set offset [partition_offset $partition_latency]
  puts [format "partition balance: top registers %.1f ps, partition pins %.1f ps plus %.1f ps" \
    [mean_clock_arrival clk_core] [partition_arrival] $partition_latency]
  # positive: the top's registers are late, so the partitions get the buffers
  set target [get_cells [expr {$offset > 0 ? "clock_partition_root" : "clock_core_root*"}]]
  set added 0
  while {$added < 12} {
    set inst [$block findInst [get_full_name $target]]
    $inst setDoNotTouch 0
    set next [insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins [get_full_name $target]/A] \
      -buffer_name clock_balance -net_name clock_balance]
    $inst setDoNotTouch 1
    set_dont_touch $next
    estimate_parasitics -placement
    set new_offset [partition_offset $partition_latency]
    if {abs($new_offset) >= abs($offset)} {
      # the last buffer brought the means no closer: it comes out again
      set next_inst [$block findInst [get_full_name $next]]
      set input_net [[$next_inst findITerm A] getNet]
      set output_net [[$next_inst findITerm Y] getNet]
      $next_inst setDoNotTouch 0
      $inst setDoNotTouch 0
      [$inst findITerm A] disconnect
      [$next_inst findITerm A] disconnect
      odb::dbInst_destroy $next_inst
      [$inst findITerm A] connect $input_net
      $inst setDoNotTouch 1
      if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
      estimate_parasitics -placement
      break
    }
    set offset $new_offset
    set target $next
    incr added
  }
  puts [format "partition balance: %d buffers, top registers %.1f ps, partition registers %.1f ps" \
    $added [mean_clock_arrival clk_core] [expr {[partition_arrival] + $partition_latency}]]
}

# Bypass leg in place
# Measured on the placed wires, the top's bypass leg reached the divider's
# mux 38 ps before the divided edge (run cts_group-route-29), which moves
# the divided tree by that much in mode shift alone. The pair is chosen again
# here, by the same rule as before the tree, against the divider's own path
# as it now stands: from its register's clock pin to the mux, and from the
# first bypass buffer's input to the mux.
if {$::env(BYPASS_IN_PLACE)} {
  set mux_name [get_full_name [get_cells *_divider.u_mux]]
  set flop_name [get_full_name [lindex [get_cells -filter "ref_name =~ DFF*" *_divider.g_ratio*.u_state*] 0]]
  set bypass_names [list [get_full_name [get_cells *_divider.u_bypass0*]] [get_full_name [get_cells *_divider.u_bypass1*]]]
  proc leg_arrivals {mux_name flop_name first_bypass} {
    set divided [expr {[get_property [get_pins $mux_name/A1] arrival_max_rise] - [get_property [get_pins $flop_name/CLK] arrival_max_rise]}]
    set bypass [expr {[get_property [get_pins $mux_name/B1] arrival_max_rise] - [get_property [get_pins $first_bypass/A] arrival_max_rise]}]
    return [list $divided $bypass]
  }
  foreach name $bypass_names {
    [$block findInst $name] setDoNotTouch 0
  }
  set best_pair {}
  set best_error 1e9
  foreach first {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R} {
    foreach second {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R} {
      replace_cell [get_cells [lindex $bypass_names 0]] $first
      replace_cell [get_cells [lindex $bypass_names 1]] $second
      lassign [leg_arrivals $mux_name $flop_name [lindex $bypass_names 0]] divided bypass
      if {abs($bypass - $divided) < $best_error} {
        set best_error [expr {abs($bypass - $divided)}]
        set best_pair [list $first $second]
      }
    }
  }
  replace_cell [get_cells [lindex $bypass_names 0]] [lindex $best_pair 0]
  replace_cell [get_cells [lindex $bypass_names 1]] [lindex $best_pair 1]
  foreach name $bypass_names {
    [$block findInst $name] setDoNotTouch 1
  }
  lassign [leg_arrivals $mux_name $flop_name [lindex $bypass_names 0]] divided bypass
  puts [format "bypass leg in place: %s, %.1f ps against the divider's %.1f ps (slow)" \
    [join $best_pair " + "] $bypass $divided]
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold in mode shift
# In shift the divided registers take scan_clk through the bypass legs, and
# every port is timed against scan_clk, so paths that func never sees (PHY
# inputs into divided registers) can miss hold there. The router keeps one
# mode at a time, so shift is read, its hold repaired, and func read again.
# Each mode has scenes of its own (read_mode.tcl).
source $::env(PROJECT_FLOW)/common/read_mode.tcl
if {$::env(SHIFT_HOLD_REPAIR)} {
  ::flow_read_mode shift $::env(LEVEL_SHIFT_SDC) {estimate_parasitics -placement}
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
  set port_buffers [::flow_port_buffers]
  set_dont_touch $port_buffers
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_dont_touch $port_buffers
  detailed_placement
  ::flow_read_mode func $::env(LEVEL_SDC)
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

source $::env(PROJECT_FLOW)/common/clock_report.tcl
