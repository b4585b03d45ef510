# Flat session of both levels, for OpenSTA's sta: the top's and the
# partition's final netlists linked together, each level's final SPEF read
# into its own scope, and the top's constraints made consistent with the real
# partition netlist. Sourced by flat_timing.tcl; the reports come after it.
#
# Environment (flow/reports.mk sets it):
#   CORNER, MODE          slow|fast, func|shift
#   CORNER_LIBS           Liberty files of the corner, cells first
#   TOP, PARTITION        module names (cts_group, cts_channel)
#   TOP_NETLIST, TOP_SPEF, TOP_SDC
#   PARTITION_NETLIST, PARTITION_SPEF, PARTITION_SDC
#   SPEF_<instance>       optional: another SPEF for one partition instance
#   UNANNOTATED_MAX       driven nets with loads that may lack parasitics
#   FLAT_SHIFT_GATES      open (default) or as-read, see open_clock_gates
#   ICG_TEST_PIN          the clock gates' test pin (SE)
#   DIVIDER_MUX           pattern of the dividers' clock muxes (*_divider?u_mux)
#   THREADS, OUT

namespace eval ::flat {
  variable failures {}
  variable notes {}
  variable files_read {}
  variable instances {}
  # partition clock name -> flat clock name, per instance
  variable clock_map
  array set clock_map {}
}

proc ::flat::env {name {default "\0"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "\0"} {
    error "flat: environment variable $name is not set"
  }
  return $default
}

proc ::flat::fail {message} {
  variable failures
  lappend failures $message
  puts "FAIL: $message"
}

proc ::flat::note {message} {
  variable notes
  lappend notes $message
  puts "note: $message"
}

proc ::flat::read_file_noted {kind file args} {
  variable files_read
  if {![file readable $file]} {
    error "flat: cannot read $kind $file"
  }
  # the file's date as read, for the reports' headers
  set stamp [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
  lappend files_read [list $kind $file [lindex $args 0] $stamp [file size $file]]
}

proc ::flat::stamp {label} {
  variable start
  if {![info exists start]} {
    set start [clock milliseconds]
  }
  puts [format "time %-28s %7.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Index of a partition instance, as the top SDC takes it: the trailing digits
proc ::flat::index {inst} {
  if {[regexp {(\d+)$} $inst -> n]} {
    return $n
  }
  return "_$inst"
}

# ---------------------------------------------------------------- design

proc ::flat::load_design {} {
  variable instances
  stamp start
  sta::set_thread_count [env THREADS 1]
  # The kit's Liberty has timing groups on output ports (message 1212).
  suppress_msg 1212
  foreach lib [env CORNER_LIBS] {
    read_file_noted liberty $lib
    read_liberty $lib
  }
  stamp liberty
  set partition [env PARTITION]
  set top [env TOP]
  read_file_noted netlist [env PARTITION_NETLIST] $partition
  read_verilog [env PARTITION_NETLIST]
  read_file_noted netlist [env TOP_NETLIST] $top
  read_verilog [env TOP_NETLIST]
  if {![link_design $top]} {
    error "flat: link_design $top failed"
  }
  stamp link

  # Every leaf instance must have a Liberty cell, and each partition
  # instance must be the partition's netlist, not a black box.
  set unlinked {}
  set leaves 0
  foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf]} {
      incr leaves
      if {[$inst liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
      }
    }
  }
  foreach inst [get_cells -filter "ref_name == $partition" *] {
    set name [get_full_name $inst]
    if {[$inst is_leaf]} {
      lappend unlinked "$name ($partition without a netlist)"
    } else {
      lappend instances $name
    }
  }
  if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instance(s): [join [lrange $unlinked 0 9] {, }]"
    error "flat: unlinked instances"
  }
  if {![llength $instances]} {
    fail "no instance of $partition in $top"
    error "flat: no partition instance"
  }
  puts "linked: $leaves leaf instances, partitions [join $instances { }]"

  read_file_noted spef [env TOP_SPEF] $top
  read_spef [env TOP_SPEF]
  foreach inst $instances {
    set spef [env SPEF_$inst [env PARTITION_SPEF]]
    read_file_noted spef $spef $inst
    read_spef -path $inst $spef
  }
  stamp spef
  check_annotation
}

# Drivers without parasitics. A driver whose net has no load is harmless
# (unused SRAM outputs, spare tie cells); one with loads counts against
# UNANNOTATED_MAX. An instance without any annotated driver had no SPEF.
proc ::flat::check_annotation {} {
  variable instances
  variable unannotated_report
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set dangling 0
  set loaded {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set loads 0
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        set it [$net connected_pin_iterator]
        while {[$it has_next]} {
          set other [$it next]
          if {[$other is_leaf] && [$other is_load]} {
            incr loads
          }
        }
        $it finish
      }
    }
    if {$section eq "unannotated" && $loads == 0} {
      incr dangling
    } else {
      lappend loaded "$name ($section, $loads loads)"
    }
  }
  set per_instance {}
  foreach inst $instances {
    set count 0
    foreach item $loaded {
      if {[string match "$inst/*" $item]} {
        incr count
      }
    }
    lappend per_instance "$inst $count"
  }
  set limit [env UNANNOTATED_MAX 0]
  set unannotated_report [list $dangling [llength $loaded] $limit $per_instance [lrange $loaded 0 19]]
  puts "parasitics: $dangling unannotated drivers without loads, [llength $loaded] with loads (limit $limit)"
  if {[llength $loaded] > $limit} {
    fail "[llength $loaded] driven nets without parasitics (limit $limit), e.g. [join [lrange $loaded 0 4] {, }]"
  }
}

# ------------------------------------------------------------ constraints

# Edits of the top SDC for the flat session. The top SDC was written for the
# partitions' timing view, which has no arc from clk_core to phy_clk, so it
# stands a clock of its own at each partition's phy_clk pin in for the
# partition's clocks. The flat netlist has the arc, so:
#  func: phy_arcs_in_view is 1, the top SDC's own branch for a view with the
#        arc (phyN_clk a divided clk_core at the top's pin), and the view's
#        pin budgets and cut arcs are left out with the other branch;
#  shift: the stand-in clock at the partition pin is dropped, and phyN_clk
#        follows the partition's forwarded clock through the strip, as the
#        SDC says it does.
# In both, the partitions' own clocks are applied at each instance from the
# partition SDC (::flat::partition_clocks) right after the top's clocks, so
# that the port budgets the top SDC sets with at_mean_arrival already see
# them. Each edit must match exactly once, or the session stops.
proc ::flat::sdc_edits {mode} {
  set hook "\n\n# flat session: the partitions' own clocks at each instance\n::flat::partition_clocks\n"
  set propagated "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
  if {$mode eq "func"} {
    set edits [list [list $propagated "$propagated$hook"]]
  } else {
    # shift.sdc propagates its clocks after the PHY clocks are made, at its
    # end, so the partitions' clocks go in after the top's own clocks,
    # ahead of the case analysis and the port budgets.
    set anchor "\n# Shift mode selects scan_clk"
    set edits [list [list $anchor "$hook$anchor"]]
  }
  if {$mode eq "func"} {
    lappend edits [list "set phy_arcs_in_view 0" \
      "set phy_arcs_in_view 1 ;# flat session: the partition netlist carries the arc"]
  } else {
    lappend edits [list \
      "  create_clock -name clk_ch\${n} -period 10000 \[get_pins \$name/phy_clk\]\n  create_generated_clock -name phy\${n}_clk -source \[get_pins \$name/phy_clk\] -divide_by 1 \[get_ports phy\${n}_clk\]" \
      "  # flat session: the partition's forwarded clock, not a stand-in\n  create_generated_clock -name phy\${n}_clk -source \[::flat::leaf_driver \$name/phy_clk\] -master_clock \[::flat::partition_clock \$name phy_clk\] -divide_by 1 \[get_ports phy\${n}_clk\]"]
  }
  return $edits
}

proc ::flat::occurrences {text part} {
  set count 0
  set at 0
  while {[set at [string first $part $text $at]] >= 0} {
    incr count
    incr at [string length $part]
  }
  return $count
}

proc ::flat::read_constraints {} {
  set mode [env MODE]
  set sdc [env TOP_SDC]
  read_file_noted sdc $sdc top
  read_file_noted sdc [env PARTITION_SDC] "each partition instance"
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach edit [sdc_edits $mode] {
    lassign $edit old new
    set count [occurrences $text $old]
    if {$count != 1} {
      fail "$sdc: the flat edit for '[lindex [split $old \n] 0]' matches $count times, not once"
      error "flat: top SDC does not take the flat edits"
    }
    set at [string first $old $text]
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  }
  set flat_sdc [file join [env OUT] flat_$mode.sdc]
  set channel [open $flat_sdc w]
  puts $channel "# [file tail $sdc] with the flat session's edits (flow/common/flat_session.tcl)"
  puts -nonewline $channel $text
  close $channel
  set ::clock_tree_built 1
  read_sdc $flat_sdc
  # Clocks made after the SDC's own set_propagated_clock are propagated too.
  set_propagated_clock [all_clocks]
  # The rst_n budgets of the two levels add up: the top bounds its side to a
  # partition's pin by 400 ps and the partition its own side by 400 ps, so
  # the whole path into a partition's reset synchronizers gets both.
  variable instances
  foreach inst $instances {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $inst/*reset_sync*] -filter "lib_pin_name == RESETN"]
    if {[llength $pins] > 0} {
      set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $pins
    }
  }
  stamp constraints
  check_partition_clocks
  if {$mode eq "shift"} {
    open_clock_gates
  }
}

# Register clock pins that their active edge does not reach
proc ::flat::edgeless_registers {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      continue
    }
    set edge [lindex [cell_edges [$inst liberty_cell] [get_property $pin lib_pin_name]] 0]
    if {[get_property $pin arrival_max_$edge] eq "-INF"} {
      lappend found $pin
    }
  }
  return $found
}

# In shift, scan_en holds each clock gate's test pin at 1, so the gate passes
# the clock on both edges. The kit's ICG has its rising arc only in the
# unconditional group, which the timer drops once a conditional arc (the
# falling one, when ENA + SE) is true, so no rising edge reaches the
# registers behind the gates and their paths go untimed. The session then
# holds the gates' test pins (ICG_TEST_PIN, SE) at 0 instead: the timer keeps
# both arcs, the delays are the same, and the registers behind the gates are
# timed; the gates' own enable checks wake up and are left in.
proc ::flat::open_clock_gates {} {
  variable edgeless_before
  set edgeless [edgeless_registers]
  set edgeless_before [llength $edgeless]
  if {!$edgeless_before} {
    return
  }
  set test_pin [env ICG_TEST_PIN SE]
  set pins {}
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq $test_pin} {
        lappend pins $pin
      }
    }
  }
  if {[env FLAT_SHIFT_GATES open] ne "open" || ![llength $pins]} {
    note "shift: $edgeless_before registers get no active clock edge through the clock gates under scan_en = 1 (left as read)"
    return
  }
  suppress_msg 1521
  set_case_analysis 0 $pins
  set after [llength [edgeless_registers]]
  note "shift: under scan_en = 1 the timer passes only the falling edge through the kit's clock gates (its rising arc is unconditional and dropped once a conditional arc holds), so $edgeless_before registers got no rising clock edge; the session holds the $test_pin pins of [llength $pins] gates at 0, so the gates pass both edges as the cells do in shift ($after registers still without their edge)"
  stamp "clock gates"
}

# The leaf driver inside an instance behind its hierarchical output pin
proc ::flat::leaf_driver {hpin} {
  set pin [get_pins $hpin]
  set net [get_nets -of_objects $pin]
  set drivers {}
  foreach net_name [list $hpin [get_full_name $net]] {
    set inner [get_nets -quiet $net_name]
    if {$inner eq ""} {
      continue
    }
    set it [$inner connected_pin_iterator]
    while {[$it has_next]} {
      set other [$it next]
      if {[$other is_leaf] && [$other is_driver]} {
        lappend drivers $other
      }
    }
    $it finish
    break
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] != 1} {
    error "flat: $hpin has [llength $drivers] leaf drivers"
  }
  return [lindex $drivers 0]
}

proc ::flat::partition_clock {inst name} {
  variable clock_map
  if {![info exists clock_map($inst,$name)]} {
    error "flat: the partition SDC makes no clock $name"
  }
  return $clock_map($inst,$name)
}

# The partition SDC, evaluated once per instance in a child interpreter.
# Its clocks, their uncertainties, the divider's cut leg and the derates of
# its SRAM cells are applied in the instance's scope; its port budgets,
# drivers, loads and port exceptions belong to the partition's own boundary,
# which is an inner net here, and are left out (listed in the summary).
# A clock it makes at one of its ports is the top's clock of that name that
# reaches the port; checked after the SDC is read.
proc ::flat::partition_clocks {} {
  variable instances
  variable skipped_commands
  array set skipped_commands {}
  set channel [open [env PARTITION_SDC]]
  set text [read $channel]
  close $channel
  foreach inst $instances {
    set child [interp create]
    $child eval {
      proc unknown {args} {
        skipped [lindex $args 0]
        return ""
      }
      set ::clock_tree_built 1
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
      set_disable_timing set_timing_derate get_ports get_pins get_cells get_clocks get_lib_cells
      all_clocks skipped} {
      $child alias $command ::flat::scoped $inst $command
    }
    foreach command {source} {
      $child alias $command ::flat::scoped $inst skipped
    }
    if {[catch {$child eval $text} message]} {
      interp delete $child
      fail "[env PARTITION_SDC] in $inst: $message"
      error "flat: partition SDC failed in $inst"
    }
    interp delete $child
  }
}

# A partition port that a clock is defined at: the top's clock source that
# drives it (an input) or the leaf driver behind it (an output).
proc ::flat::clock_port {inst pin} {
  if {[get_property $pin direction] eq "output"} {
    return [list pin [leaf_driver [get_full_name $pin]]]
  }
  return [list input [get_property $pin lib_pin_name]]
}

proc ::flat::map_objects {inst objects} {
  set mapped {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
      lassign [clock_port $inst $object] kind value
      if {$kind eq "pin"} {
        lappend mapped $value
      } else {
        error "[get_full_name $object] is an input port of the partition; only its clock source is mapped"
      }
    } else {
      lappend mapped $object
    }
  }
  return $mapped
}

proc ::flat::scoped {inst command args} {
  variable clock_map
  variable skipped_commands
  set n [index $inst]
  switch -- $command {
    skipped {
      set name [lindex $args 0]
      if {[info exists skipped_commands($name)]} {
        incr skipped_commands($name)
      } else {
        set skipped_commands($name) 1
      }
      return ""
    }
    get_ports {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      return [get_pins -quiet {*}$options [lmap p $patterns {string cat $inst/ $p}]]
    }
    get_cells {
      set patterns [lindex $args end]
      return [get_cells {*}[lrange $args 0 end-1] [lmap p $patterns {string cat $inst/ $p}]]
    }
    get_pins {
      if {[lsearch -exact $args -of_objects] >= 0} {
        return [get_pins {*}$args]
      }
      set patterns [lindex $args end]
      return [get_pins {*}[lrange $args 0 end-1] [lmap p $patterns {string cat $inst/ $p}]]
    }
    get_clocks {
      set names {}
      foreach name [lindex $args end] {
        if {[info exists clock_map($inst,$name)]} {
          lappend names $clock_map($inst,$name)
        } else {
          error "get_clocks $name: no such partition clock"
        }
      }
      return [get_clocks $names]
    }
    get_lib_cells {
      return [get_lib_cells {*}$args]
    }
    all_clocks {
      return [lmap key [array names clock_map $inst,*] {get_clocks $clock_map($key)}]
    }
    create_clock {
      set name [option_value $args -name]
      set pins [lindex $args end]
      foreach pin $pins {
        lassign [clock_port $inst $pin] kind value
        if {$kind ne "input"} {
          error "create_clock $name at an output of the partition"
        }
      }
      # The top's clock of the same name drives the port.
      if {[get_clocks -quiet $name] eq ""} {
        error "create_clock $name at [lmap p $pins {get_full_name $p}]: the top has no clock $name"
      }
      set clock_map($inst,$name) $name
      variable port_clocks
      lappend port_clocks [list $inst $name $pins]
      return ""
    }
    create_generated_clock {
      set name [option_value $args -name]
      set flat_name $name$n
      set clock_map($inst,$name) $flat_name
      set targets [map_objects $inst [lindex $args end]]
      set rest [lrange $args 0 end-1]
      set out [list -name $flat_name]
      for {set i 0} {$i < [llength $rest]} {incr i} {
        set word [lindex $rest $i]
        switch -- $word {
          -name {
            incr i
          }
          -source {
            incr i
            set source [lindex $rest $i]
            set pins {}
            set master ""
            foreach pin $source {
              if {[$pin is_hierarchical]} {
                # the port's clock is the top's clock of the same name
                set port [get_property $pin lib_pin_name]
                set master [port_clock_name $inst $pin]
                lappend pins {*}[get_property [get_clocks $master] sources]
              } else {
                lappend pins $pin
              }
            }
            lappend out -source $pins
            if {$master ne "" && [lsearch -exact $rest -master_clock] < 0} {
              lappend out -master_clock [get_clocks $master]
            }
          }
          -master_clock {
            incr i
            set master_name [lindex $rest $i]
            if {![info exists clock_map($inst,$master_name)]} {
              error "create_generated_clock $name: no partition clock $master_name"
            }
            lappend out -master_clock $clock_map($inst,$master_name)
          }
          default {
            lappend out $word
          }
        }
      }
      create_generated_clock {*}$out $targets
      return ""
    }
    set_clock_uncertainty - set_propagated_clock - set_disable_timing {
      set mapped [map_objects $inst [lindex $args end]]
      return [$command {*}[lrange $args 0 end-1] $mapped]
    }
    set_timing_derate {
      # Only the derates of the partition's own cells; the global ones are
      # the top's.
      set last [lindex $args end]
      if {[llength $last] && [sta::is_object [lindex $last 0]]} {
        return [set_timing_derate {*}$args]
      }
      scoped $inst skipped "set_timing_derate (global)"
      return ""
    }
  }
}

proc ::flat::option_value {words option} {
  set at [lsearch -exact $words $option]
  if {$at < 0} {
    error "no $option in '$words'"
  }
  return [lindex $words [expr {$at + 1}]]
}

# The clock defined by the partition SDC at one of its input ports
proc ::flat::port_clock_name {inst pin} {
  variable port_clocks
  foreach entry $port_clocks {
    lassign $entry entry_inst name pins
    if {$entry_inst eq $inst && [lsearch -exact $pins $pin] >= 0} {
      return $name
    }
  }
  error "[get_full_name $pin] has no clock in the partition SDC"
}

# Each clock the partition SDC defines at one of its ports must be the top's
# clock that reaches the port in this mode.
proc ::flat::check_partition_clocks {} {
  variable port_clocks
  if {![info exists port_clocks]} {
    set port_clocks {}
  }
  foreach entry $port_clocks {
    lassign $entry inst name pins
    foreach pin $pins {
      set loads {}
      set it [[get_nets [get_full_name $pin]] connected_pin_iterator]
      while {[$it has_next]} {
        set other [$it next]
        if {[$other is_leaf] && [$other is_load] && [string match "$inst/*" [get_full_name $other]]} {
          lappend loads $other
        }
      }
      $it finish
      foreach load $loads {
        set clocks [lmap c [get_property $load clocks] {get_name $c}]
        if {$clocks ne [list $name]} {
          fail "[get_full_name $pin]: the partition SDC's clock $name, but [get_full_name $load] carries {$clocks}"
        }
      }
    }
  }
}

# ------------------------------------------------------------- registers

# The level of an object: the partition instance it sits in, or top
proc ::flat::level_of {name} {
  variable instances
  foreach inst $instances {
    if {[string match "$inst/*" $name]} {
      return $inst
    }
  }
  return top
}

# Divider muxes: the clock mux of each clock divider, whose output roots the
# divided clock's tree (clk_dec at the top, clk_ch in each partition). In
# func it carries the divided clock, in shift the bypass leg from scan_clk.
# The pattern is the one the SDCs use for the same cells.
proc ::flat::divider_muxes {} {
  variable instances
  set muxes {}
  foreach cell [get_cells -hierarchical [env DIVIDER_MUX *_divider?u_mux]] {
    set name [get_full_name $cell]
    dict lappend muxes [level_of $name] $cell
  }
  foreach level [concat top $instances] {
    set count [expr {[dict exists $muxes $level] ? [llength [dict get $muxes $level]] : 0}]
    if {$count != 1} {
      fail "$level has $count divider muxes ([env DIVIDER_MUX *_divider?u_mux]), not 1"
      error "flat: divider muxes not found"
    }
  }
  return $muxes
}

# Leaf pins reached forward from a pin through the clock network: register
# clock pins and macro clock pins are collected; buffers, inverters, clock
# gates and other cells are passed through by their outputs.
proc ::flat::tree_sinks {root} {
  set sinks {}
  set seen [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set it [$net connected_pin_iterator]
    set loads {}
    while {[$it has_next]} {
      set other [$it next]
      if {[$other is_leaf] && [$other is_load]} {
        lappend loads $other
      }
    }
    $it finish
    foreach load $loads {
      set inst [$load instance]
      set key [get_full_name $inst]
      if {[dict exists $seen $key]} {
        continue
      }
      if {[get_property $load is_register_clock]} {
        dict set seen $key 1
        lappend sinks $load
        continue
      }
      set cell [$inst liberty_cell]
      if {$cell ne "NULL" && [get_property $inst is_macro]} {
        dict set seen $key 1
        lappend sinks $load
        continue
      }
      dict set seen $key 1
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        lappend queue $out
      }
    }
  }
  return $sinks
}

# Launch and capture edges of a register cell's clock pin: the edge of its
# clock-to-output arc and of its setup check (a latch opens on one edge and
# closes on the other).
proc ::flat::cell_edges {libcell clock_port} {
  variable edge_cache
  set key "[$libcell name]/$clock_port"
  if {[info exists edge_cache($key)]} {
    return $edge_cache($key)
  }
  set launch ""
  set capture ""
  foreach arc_set [$libcell timing_arc_sets] {
    if {[[$arc_set from] bus_name] ne $clock_port} {
      continue
    }
    set role [$arc_set role]
    set arcs [$arc_set timing_arcs]
    if {![llength $arcs]} {
      continue
    }
    set edge [[lindex $arcs 0] from_edge_name]
    if {$role in {"Reg Clk to Q" "Latch En to Q"} && $launch eq ""} {
      set launch $edge
    } elseif {$role eq "setup" && $capture eq ""} {
      set capture $edge
    }
  }
  if {$launch eq ""} {
    set launch rise
  }
  if {$capture eq ""} {
    set capture $launch
  }
  set edge_cache($key) [list $launch $capture]
  return $edge_cache($key)
}

# Clock latency of a transition at a pin, without the clock's ideal edge:
# {clock early late} in ps, from the worst early and late clock arrivals.
proc ::flat::pin_latency {pin rf} {
  variable edge_times
  set vertex [lindex [$pin vertices] 0]
  set result {}
  set clock ""
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
    if {$path eq "NULL" || $path eq ""} {
      return {}
    }
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> name mark]} {
      return {}
    }
    if {$clock ne "" && $name ne $clock} {
      return {}
    }
    set clock $name
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    if {![info exists edge_times($name,$edge)]} {
      set edge_times($name,$edge) [[get_clocks $name] time $edge]
    }
    lappend result [sta::time_sta_ui [expr {[$path arrival] - $edge_times($name,$edge)}]]
  }
  return [list $clock {*}$result]
}

# Every register of the flat design with its level, its tree (core or
# divided), its clock and the latencies of its launch and capture edges.
# Left out: SRAMs (kept apart as macros), the dividers' own flops and any
# register that drives a clock, because they sit at the root on purpose.
proc ::flat::registers {} {
  variable registers
  variable macros
  variable excluded
  variable divided_roots
  if {[info exists registers]} {
    return $registers
  }
  stamp "registers"
  set registers [dict create]
  set macros [dict create]
  set excluded {}
  set divided [dict create]
  set prefixes {}
  set divided_roots [dict create]
  dict for {level mux} [divider_muxes] {
    set root [get_pins -of_objects $mux -filter "direction == output"]
    dict set divided_roots $level [get_full_name $mux]
    lappend prefixes [string range [get_full_name $mux] 0 end-[string length u_mux]]
    foreach sink [tree_sinks $root] {
      dict set divided [get_full_name $sink] $level
    }
  }
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set pin_name [get_full_name $pin]
    set level [level_of $name]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set latency [pin_latency $pin rise]
      if {[llength $latency]} {
        dict set macros $pin_name [list level $level clock [lindex $latency 0] \
          latency [expr {([lindex $latency 1] + [lindex $latency 2]) / 2.0}] late [lindex $latency 2]]
      }
      continue
    }
    set skip 0
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $out]} {
          set skip 1
        }
      }
    }
    if {$skip} {
      lappend excluded $name
      continue
    }
    set class [expr {[dict exists $divided $pin_name] ? "divided" : "core"}]
    lassign [cell_edges [$inst liberty_cell] [get_property $pin lib_pin_name]] launch capture
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set entry [dict create level $level class $class pin $pin_name clocks $clocks \
      launch_edge $launch capture_edge $capture]
    foreach {side edge} [list launch $launch capture $capture] {
      set latency [pin_latency $pin $edge]
      if {[llength $latency]} {
        lassign $latency clock early late
        dict set entry $side [expr {($early + $late) / 2.0}]
        dict set entry ${side}_early $early
        dict set entry ${side}_late $late
        dict set entry clock $clock
      }
    }
    dict set registers $name $entry
  }
  stamp "registers done"
  return $registers
}

# The registers' clocks by level and tree, and the faults that stop a report
# from classifying them: a register with no clock or with several, a tree
# whose registers do not share one clock, and (func) a divided tree on the
# core clock.
proc ::flat::register_faults {} {
  variable instances
  set faults {}
  set by [dict create]
  dict for {name entry} [registers] {
    set clocks [dict get $entry clocks]
    if {[llength $clocks] != 1 || ![dict exists $entry launch]} {
      lappend faults "$name has clock(s) {$clocks} and no single clock latency"
      continue
    }
    dict set by [dict get $entry level] [dict get $entry class] [lindex $clocks 0] 1
  }
  set core_clocks {}
  foreach level [concat top $instances] {
    foreach class {core divided} {
      if {![dict exists $by $level $class]} {
        lappend faults "$level has no $class register"
        continue
      }
      set clocks [dict keys [dict get $by $level $class]]
      if {[llength $clocks] != 1} {
        lappend faults "$level: the $class registers have clocks {$clocks}"
      }
      if {$class eq "core"} {
        lappend core_clocks {*}$clocks
      }
    }
  }
  set core_clocks [lsort -unique $core_clocks]
  if {[llength $core_clocks] != 1} {
    lappend faults "the core registers of the levels have clocks {$core_clocks}"
  }
  if {[env MODE] eq "func"} {
    dict for {level classes} $by {
      if {[dict exists $classes divided] && [dict exists $classes core]} {
        foreach clock [dict keys [dict get $classes divided]] {
          if {$clock in $core_clocks} {
            lappend faults "$level: the divided tree is on $clock in func"
          }
        }
      }
    }
  }
  return [list $by [lrange $faults 0 19] [llength $faults]]
}
