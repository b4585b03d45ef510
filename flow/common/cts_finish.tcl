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

# SRAM clock pins onto the register tree
# An SRAM pin on a leaf net loads that leaf and comes late, so it is hung one
# level up, behind a buffer of its own in place of the leaf buffer.
set block [ord::get_db_block]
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

# Port budgets follow the tree, so the SDC is read again with it built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_FLOW)/common/clock_report.tcl
