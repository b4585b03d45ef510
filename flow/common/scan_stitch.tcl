# Scan chain stitching by location, run after the first global placement.
# Flops are grouped by clock tree, ordered in serpentine bands and cut into
# equal chains from scan_in[k] to scan_out[k]. At the top each chain then
# runs through chain k of every partition in turn.

set ::scan_block [ord::get_db_block]
set ::scan_lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$::scan_lockup_master eq "NULL"} {
  error "scan_stitch: no DLLx1_ASAP7_75t_L in the libraries"
}
set chain_count 8
set band_rows 4
set level [$::scan_block getName]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port net, with a tie cell left by the RTL removed
proc scan_port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "${name}_scan"]
    $bterm connect $net
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  return $net
}

# Root of a clock net
# The trace goes up through clock gates, buffers and inverters, and stops at
# a port or at any other driver, such as a clock mux.
proc scan_clock_root {net} {
  if {[info exists ::scan_root_of($net)]} {
    return $::scan_root_of($net)
  }
  set root [$net getName]
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    }
    if {$input ne ""} {
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        set root [scan_clock_root $upstream]
      }
    }
  }
  set ::scan_root_of($net) $root
  return $root
}

proc scan_sync_first_stage {name} {
  if {[string match *reset_sync* $name]} {
    return 1
  }
  return [regexp {sync.*(stage1|meta|first)} $name]
}

# Lockup latch after a flop, clocked by the ungated root of that flop's tree
# Behind the flop's own clock gate the latch came up to 66 ps after the
# capturing flop of the next tree in shift, over the 60 ps crossing limit
# (runs/decoder-bus-1.rst). Every gate is open in shift, so the root gives the
# latch the same edges without the gate's delay.
proc scan_lockup {name source data_net} {
  set latch [odb::dbInst_create $::scan_block $::scan_lockup_master $name]
  set location [$source getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  set root [$::scan_block findNet [scan_clock_root [[$source findITerm CLK] getNet]]]
  if {$root eq "NULL"} {
    error "scan_stitch: no clock root net for [$source getName]"
  }
  [$latch findITerm CLK] connect $root
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $::scan_block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Scan flops by clock tree and band
set site [[lindex [$::scan_block getRows] 0] getSite]
set band [expr {[$site getHeight] * $band_rows}]
set flops {}
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set root [scan_clock_root $clock_net]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  lappend flops [list $root $row [expr {$row % 2 ? -$x : $x}] $inst]
  incr ::scan_tree_size($root)
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops"
}

# Largest tree first, each in serpentine order
set trees [lsort -command {apply {{a b} {
  expr {$::scan_tree_size($b) - $::scan_tree_size($a)}
}}} [array names ::scan_tree_size]]
set ordered {}
foreach tree $trees {
  set members {}
  foreach flop $flops {
    if {[lindex $flop 0] eq $tree} {
      lappend members $flop
    }
  }
  lappend ordered {*}[lsort -integer -index 1 [lsort -integer -index 2 $members]]
}

# Equal cuts
# A chain whose last flop is a synchronizer's first stage swaps it with the
# flop before, because a capture there would cross domains in shift.
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * [llength $ordered] / $chain_count}]
  set chain [lrange $ordered $start [expr {$end - 1}]]
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![scan_sync_first_stage [[lindex $chain $i 3] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [linsert [lreplace $chain $i $i] end $moved]
  }
  lappend chains $chain
  set start $end
}

# Partitions of the top, in name order
set partitions {}
foreach inst [$::scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
array set partition_length {}
if {[llength $partitions] > 0} {
  set report_path $::env(CHANNEL_ABSTRACT_DIR)/../place/scan_chains.txt
  set channel_report [open $report_path]
  foreach line [split [read $channel_report] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s} $line -> k own total]} {
      set partition_length($k) $total
    }
  }
  close $channel_report
}

# Stitch
set lockups {}
set rows {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set net [scan_port_net "scan_in\[$k\]"]
  set previous ""
  set count 0
  foreach flop $chain {
    set inst [lindex $flop 3]
    if {$previous ne "" && [lindex $previous 0] ne [lindex $flop 0]} {
      set name "scan_lockup_${k}_[llength [lsearch -all -index 1 $lockups $k]]"
      set net [scan_lockup $name [lindex $previous 3] $net]
      lappend lockups [list $name $k [string map {\\ ""} [[lindex $previous 3] getName]] [lindex $previous 0]]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous $flop
    incr count
  }

  # The chain leaves this level
  set name "scan_lockup_${k}_[llength [lsearch -all -index 1 $lockups $k]]"
  set net [scan_lockup $name [lindex $previous 3] $net]
  lappend lockups [list $name $k [string map {\\ ""} [[lindex $previous 3] getName]] [lindex $previous 0]]
  set total $count
  foreach partition $partitions {
    set inst [lindex $partition 1]
    set scan_input [$inst findITerm "scan_in\[$k\]"]
    $scan_input disconnect
    $scan_input connect $net
    set scan_output [$inst findITerm "scan_out\[$k\]"]
    $scan_output disconnect
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_out_$k"]
    $scan_output connect $net
    incr total $partition_length($k)
  }

  set out [[$::scan_block findBTerm "scan_out\[$k\]"] getNet]
  if {$out ne "NULL"} {
    set driver [scan_driver $out]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
    odb::dbNet_destroy $net
  } else {
    [$::scan_block findBTerm "scan_out\[$k\]"] connect $net
  }
  set chain_lockups [llength [lsearch -all -index 1 $lockups $k]]
  lappend rows [list $k $count $total [expr {$total % 2 ? "yes" : "no"}] $chain_lockups \
    [string map {\\ ""} [[lindex $chain 0 3] getName]] [string map {\\ ""} [[lindex $previous 3] getName]]]
}

# Ties left without a load
foreach inst [$::scan_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
}

# The lockups join the supply nets by the rules that the grid stored
global_connect

# Chain report
file mkdir $::env(RESULTS_DIR)
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "Scan chains of $level: [llength $ordered] flops of this level in $chain_count chains"
puts $report "Partitions in each chain: [join [lmap partition $partitions {lindex $partition 0}] {, }]"
puts $report ""
puts $report [format "%-5s %7s %7s %8s %7s  %s" chain flops total inverted lockups "first flop / last flop"]
foreach row $rows {
  lassign $row k count total inverted chain_lockups first last
  puts $report [format "%-5d %7d %7d %8s %7d  %s" $k $count $total $inverted $chain_lockups $first]
  puts $report [format "%-5s %7s %7s %8s %7s  %s" "" "" "" "" "" $last]
}
puts $report ""
puts $report [format "%-20s %5s  %-40s %s" lockup chain "after flop" "clock root"]
foreach lockup $lockups {
  lassign $lockup name k after root
  puts $report [format "%-20s %5d  %-40s %s" $name $k $after $root]
}
close $report
puts "scan_stitch: [llength $ordered] flops in $chain_count chains, [llength $lockups] lockup latches,\
  trees [join [lmap tree $trees {format "%s (%d)" $tree $::scan_tree_size($tree)}] {, }]"

source $::env(PROJECT_FLOW)/common/scan_enable_tree.tcl
