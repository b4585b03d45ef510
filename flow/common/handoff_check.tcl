# Integrator's timing of one hand-off level in one mode at one corner
# Only hand-off files and the kit's and SRAMs' Liberty are read, in OpenSTA's
# own sta, so nothing of the project's scripts or of sign-off's helpers can
# stand in for a missing constraint.

set result [dict create level $::env(LEVEL) mode $::env(MODE) corner $::env(CORNER)]
set faults {}

proc write_result {result faults} {
  set channel [open $::env(OUT) w]
  dict for {key value} $result {
    puts $channel "$key $value"
  }
  foreach fault $faults {
    puts $channel "fault $fault"
  }
  close $channel
}

# The kit's Liberty puts timing groups on output ports (message 1212)
suppress_msg 1212
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $::env(LEVEL)]} {
  lappend faults "link_design $::env(LEVEL) failed"
  write_result $result $faults
  exit 1
}
set unlinked {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  lappend faults "[llength $unlinked] instance(s) without a Liberty cell, e.g. [lrange $unlinked 0 4]"
}
read_spef $::env(SPEF)

# The SDC must stand alone: no script, helper or Tcl control of the project
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
foreach {pattern what} {
  {^\s*source\M}             "sources a script"
  {^\s*(if|foreach|proc)\M}  "holds Tcl control"
  {at_mean_arrival|mean_clock_arrival|::clock_arrival|clock_tree_built|timing_view}
                             "names a project or sign-off helper"
  {/opt/signoff}             "names the installed sign-off"
} {
  if {[regexp -line -- $pattern $text line]} {
    lappend faults "SDC [string trim $what]: [string range [string trim $line] 0 80]"
  }
}

# An object that matches nothing leaves a constraint out, so it fails, as
# does an error. Other warnings are counted by message number.
sta::redirect_string_begin
set code [catch {read_sdc $::env(SDC)} message]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  lappend faults "read_sdc failed: $message"
}
set lost {}
set kinds [dict create]
foreach line [split $messages \n] {
  if {[regexp {^Error} $line] || [regexp {^Warning.* not found} $line]} {
    lappend lost $line
  } elseif {[regexp {^Warning (\d+):} $line -> number]} {
    dict incr kinds $number
  }
}
dict set result sdc_warnings [expr {[dict size $kinds] ? [join [lmap {number count} $kinds {string cat $number x $count}] ,] : "none"}]
if {[llength $lost]} {
  lappend faults "read_sdc gave [llength $lost] warning(s) of objects not found or errors, first: [lindex $lost 0]"
}
if {![llength [all_clocks]]} {
  lappend faults "SDC defines no clock"
}
# The constraints are those of the built tree, so every clock is propagated
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    lappend faults "clock [get_name $clock] is ideal, not propagated"
  }
}

# Drivers without parasitics that have loads. Unused outputs (spare SRAM
# bits, tie cells without a load) have no net to annotate.
sta::redirect_string_begin
set code [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$code || ![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend faults "no parasitic annotation report: $message"
}
set loaded 0
set examples {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  incr loaded
  if {[llength $examples] < 5} {
    lappend examples $name
  }
}
dict set result unannotated $loaded
if {$loaded} {
  lappend faults "$loaded driver(s) with loads have no parasitics, e.g. $examples"
}

# Registers that their active clock edge does not reach. Their paths go
# untimed and their arrival drops out of the mean, with no warning from the
# timer (a clock gate that passes one edge only, for example).
proc active_edges {pin} {
  set port [get_property $pin lib_pin_name]
  set edges {}
  foreach arc_set [[[$pin instance] liberty_cell] timing_arc_sets] {
    if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arc_set from] bus_name] eq $port} {
      foreach arc [$arc_set timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  return [lsort -unique $edges]
}
set edgeless {}
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  foreach edge [active_edges $pin] {
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $late] || abs($late) > 1e9} {
      lappend edgeless "[get_full_name $pin] ($edge)"
      break
    }
  }
}
dict set result edgeless [llength $edgeless]
if {!$registers} {
  lappend faults "no register clock pins"
} elseif {[llength $edgeless]} {
  lappend faults "[llength $edgeless] of $registers register clock pin(s) get no active clock edge, e.g. [lrange $edgeless 0 2]"
}

# Worst slack over every check of each kind, as sign-off gives its figures
foreach {kind delay} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    lappend faults "no $kind path is timed"
    set slack -
  } else {
    set slack [format %.4f $slack]
  }
  dict set result $kind $slack
  report_checks -path_delay $delay -group_path_count 1 -format end
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Mean clock arrival at the rising-edge registers of each clock, midway
# between early and late. Macros and the dividers, which drive a clock,
# are no sinks of the tree.
foreach clock [all_clocks] {
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$drives_clock || ![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0 - $rise}]
    incr count
  }
  if {$count} {
    dict set result arrival_[get_name $clock] [format %.4f [expr {$total / $count}]]
  }
}

write_result $result $faults
