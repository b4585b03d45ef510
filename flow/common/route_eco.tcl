# Timing ECO on the routed design (POST_DETAIL_ROUTE_TCL)
# The repairs before routing work on estimated wires, and the port budgets of
# the SDC that the flow carries were frozen when the tree was built. The
# partition ended routing 78 ps short of setup (run cts_channel-route-6), so
# the routed design is repaired once more on extracted wires, with the SDC
# read again so that the budgets follow the routed tree.

set ::clock_tree_built 1

# Setup repair takes out no buffer here, because every port must meet one,
# and it had removed the one on rst_n. It also leaves the clock tree as the
# tree step built and balanced it: no clock changes at its finish, and every
# cell that drives a clock net is kept.
set repair_args [list -skip_buffer_removal -skip_last_gasp]
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
        && ![$inst isDoNotTouch]} {
      lappend clock_cells [get_cells [string map {\\ ""} [$inst getName]]]
    }
  }
}
set_dont_touch $clock_cells
puts "clock cells kept by the repair: [llength $clock_cells]"
set extract_args [list -ext_model_file $::env(RCX_RULES)]

# Each mode has scenes of its own, and the mode read last is the one that
# the repairs work in (read_mode.tcl).
source $::env(PROJECT_FLOW)/common/read_mode.tcl
set routed_parasitics [list extract_parasitics -for_timing {*}$extract_args]
::flow_read_mode func $::env(LEVEL_SDC)

# Slew at the output ports
# A parent times the level's output pins against the limit of the cell that
# drives them, but here a port carries no limit, so the slew at the end of a
# long wire to the pin was never repaired: each partition's scan_out[0],
# driven by a BUFx3 over 156 um, came to 332 to 353 ps at the top's SS
# corner, against 320 ps (runs cts_group-route-38 and -39). With
# ECO_PORT_MAX_TRANSITION the routed repairs hold every output port to it;
# the SDC is read again after it, so that its own tighter limits stand.
proc ::eco_port_limits {} {
  if {[info exists ::env(ECO_PORT_MAX_TRANSITION)] && $::env(ECO_PORT_MAX_TRANSITION) ne ""} {
    set_max_transition $::env(ECO_PORT_MAX_TRANSITION) [all_outputs]
    read_sdc -mode func $::env(LEVEL_SDC)
  }
}
::eco_port_limits

# Repair on extracted wires
# The router's own command does it, through the hook in ROUTED_REPAIR_HOOK.
source $::env(ROUTED_REPAIR_HOOK)
set repair_options [dict create setup_margin $::env(ECO_SETUP_MARGIN) hold_margin $::env(ECO_HOLD_MARGIN) \
  extract $extract_args repair $repair_args more_rounds $::env(ECO_MORE_ROUNDS)]
::flow_routed_repair $repair_options
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold in mode shift, where the divided registers take scan_clk through the
# bypass legs. Setup in func is checked again afterwards.
# The session keeps func's scenes while shift is repaired, and the router's
# hold repair keeps setup in every scene at the setup margin that it is
# given, 0 without one. A hold buffer in shift could so take func's setup
# down to 0, and the func repair after it takes out no buffer.
# ECO_SHIFT_SETUP_MARGIN gives the shift repair func's margin.
set shift_setup_margin [expr {[info exists ::env(ECO_SHIFT_SETUP_MARGIN)] ? $::env(ECO_SHIFT_SETUP_MARGIN) : ""}]
if {$::env(ECO_SHIFT_HOLD)} {
  ::flow_read_mode shift $::env(LEVEL_SHIFT_SDC) $routed_parasitics
  set port_buffers [::flow_port_buffers]
  set_dont_touch $port_buffers
  set shift_options [dict create hold_margin $::env(ECO_HOLD_MARGIN) extract $extract_args repair $repair_args]
  if {$shift_setup_margin ne ""} {
    dict set shift_options setup_margin $shift_setup_margin
  }
  ::flow_routed_repair $shift_options
  unset_dont_touch $port_buffers
  report_worst_slack -min -digits 1
  ::flow_read_mode func $::env(LEVEL_SDC)
  ::eco_port_limits
  ::flow_routed_repair [dict create setup_margin $::env(ECO_SETUP_MARGIN) hold_margin $::env(ECO_HOLD_MARGIN) \
    extract $extract_args repair $repair_args]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

unset_dont_touch $clock_cells

# Port buffers
# The repair can hang loads straight on an input port (it did with the reset
# synchronizers on rst_n), and every port must meet a buffer. Such loads get
# a buffer of their own, routed incrementally. Clock ports feed their trees
# and are left alone.
global_route -start_incremental
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *clk* [$bterm getName]]} {
    continue
  }
  set loads {}
  set kept {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      lappend loads [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend kept [$iterm getInst]
      }
    }
  }
  if {[llength $loads] > 0} {
    # a kept load (the top's clock mux on test_mode) is let go for the insertion
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -buffer_name port_buffer -net_name port_buffer]
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    set_dont_touch $buffer
    lappend unbuffered [$bterm getName]
  }
}
puts "port buffers added: [llength $unbuffered] $unbuffered"
if {[llength $unbuffered] > 0} {
  detailed_placement
}
global_route -end_incremental
if {[llength $unbuffered] > 0} {
  detailed_route
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing on sign-off's extraction
# The repairs above time the router's own extraction, whose RC networks
# differ from those of the OpenROAD extraction that sign-off runs: on the
# layout of run cts_group-route-35 the router put the partitions' clock pins
# 8 ps earlier at the fast corner than sign-off did, on the same wires
# (runs/port-budgets-1.rst). The routed design is extracted once more as
# sign-off extracts it, each mode's hold is repaired on those parasitics where
# it misses at the fast corner and func setup where it misses at the slow
# corner, and the worst slack of each interface is reported for comparison
# with sign-off.
proc ::eco_signoff_parasitics {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  exec env LEFS=$::env(ECO_LEFS) DEF=$def CORNER_LIBS=[lindex $::env(ECO_EXTRACT_LIBS) 0] \
    PLATFORM_DIR=$::env(PLATFORM_DIR) RCX_RULES=$::env(RCX_RULES) OUT=$spef \
    $::env(ECO_EXTRACT_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $::env(PROJECT_FLOW)/common/handoff_extract.tcl > $::env(LOG_DIR)/$name.log 2>@1
  read_spef $spef
}

# Worst slack of each endpoint at each corner, grouped as sign-off's timing
# table groups them: by the port where the endpoint's worst path starts, by
# the output port where it ends, or as registers. A group is a port's name up
# to its first '_' or '[', and phyN for each PHY slice.
proc ::eco_port_group {name} {
  if {[regexp {^(phy\d)_} $name -> phy]} {
    return $phy
  }
  regsub {[_\[].*$} $name {} group
  return $group
}
proc ::eco_interface_report {mode file} {
  set out [open $file a]
  foreach corner {fast slow} {
    foreach delay {min max} {
      set worst {}
      set paths [find_timing_paths -path_delay $delay -scenes [::flow_scene $mode $corner] \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $start] < 0} {
          set group "input [::eco_port_group $start]"
        } elseif {[string first / $end] < 0} {
          set group "output [::eco_port_group $end]"
        } else {
          set group "registers -"
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
          dict set worst $group $slack
        }
      }
      foreach group [lsort [dict keys $worst]] {
        puts $out [format "%-6s %-5s %-4s %-18s %10.2f" $mode $corner $delay $group [dict get $worst $group]]
      }
    }
  }
  close $out
}

# Worst slack over every path group in one scene
proc ::eco_worst {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[info exists ::env(ECO_SIGNOFF_PARASITICS)] && $::env(ECO_SIGNOFF_PARASITICS)} {
  set report $::env(REPORTS_DIR)/signoff_parasitics.txt
  file delete $report
  ::eco_signoff_parasitics signoff_parasitics
  global_route -start_incremental
  set repaired 0
  foreach mode {func shift} sdc [list $::env(LEVEL_SDC) $::env(LEVEL_SHIFT_SDC)] {
    ::flow_read_mode $mode $sdc
    set worst [::eco_worst min [::flow_scene $mode fast]]
    puts "signoff parasitics: $mode worst hold at the fast corner [format %.2f $worst]"
    if {$worst < 0} {
      set hold_args [list -hold_margin $::env(ECO_HOLD_MARGIN)]
      if {$mode eq "shift" && $shift_setup_margin ne ""} {
        lappend hold_args -setup_margin $shift_setup_margin
      }
      set_dont_touch $clock_cells
      repair_timing -hold {*}$hold_args
      unset_dont_touch $clock_cells
      incr repaired
    }
  }
  # Setup in func at the slow corner, where the two extractions put the
  # partitions' outputs up to 7 ps apart (run cts_group-route-40).
  ::flow_read_mode func $::env(LEVEL_SDC)
  ::eco_port_limits
  set worst [::eco_worst max [::flow_scene func slow]]
  puts "signoff parasitics: func worst setup at the slow corner [format %.2f $worst]"
  if {$worst < 0} {
    set_dont_touch $clock_cells
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_args
    unset_dont_touch $clock_cells
    incr repaired
  }
  if {$repaired} {
    detailed_placement
  }
  global_route -end_incremental
  if {$repaired} {
    detailed_route
    ::eco_signoff_parasitics signoff_parasitics_after
  }

  # Output port buffers held back for hold
  # An output that a partition drives reaches its port through one buffer,
  # which alone sets its hold against the forwarded clock. Setup repair takes
  # these buffers to SLVT, which left the PHY command outputs 7.6 ps of hold
  # at FF (trial build p2, against 9.6 ps in release 1.3). A buffer on a port
  # of ECO_HOLD_VT_PORTS whose hold at the fast corner is under the hold
  # margin takes the LVT cell of its size, which has the same footprint and
  # pins, and keeps it only if setup at the slow corner stays above
  # ECO_HOLD_VT_SETUP.
  if {[info exists ::env(ECO_HOLD_VT_PORTS)] && $::env(ECO_HOLD_VT_PORTS) ne ""} {
    set slow [::flow_scene func slow]
    set fast [::flow_scene func fast]
    set swapped 0
    set kept 0
    foreach port [get_ports -quiet $::env(ECO_HOLD_VT_PORTS)] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} $master -> base]} {
        continue
      }
      set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -scenes $fast] 0] slack]
      if {$hold >= $::env(ECO_HOLD_MARGIN)} {
        continue
      }
      replace_cell [get_full_name $cell] ${base}_ASAP7_75t_L
      set setup [get_property [lindex [find_timing_paths -to $port -path_delay max -scenes $slow] 0] slack]
      if {$setup < $::env(ECO_HOLD_VT_SETUP)} {
        replace_cell [get_full_name $cell] $master
        incr kept
      } else {
        incr swapped
      }
    }
    puts "hold Vt on output ports: $swapped buffers to LVT, $kept kept for setup"
  }

  foreach mode {func shift} sdc [list $::env(LEVEL_SDC) $::env(LEVEL_SHIFT_SDC)] {
    ::flow_read_mode $mode $sdc
    ::eco_interface_report $mode $report
  }
  ::flow_read_mode func $::env(LEVEL_SDC)
  puts "signoff parasitics: $repaired repairs"
}
