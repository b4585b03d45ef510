# Flat timing of both levels at one corner in one mode (OpenSTA's sta).
#
# One session: the top's and the partition's final netlists linked, the
# final SPEFs read per scope, the top SDC with the partitions' own clocks
# (flat_session.tcl). Then the reports named in REPORTS, each writing its
# text, a one-line row and a status file under OUT:
#   timing    setup and hold, the PHY ports, the partition boundary
#   crossing  crossing_skew.tcl: clk_core against the divided clocks
#   targets   clock_targets.tcl: insertion delay and skew
# A report whose figures miss writes FAIL into its status; the session exits
# non-zero only when it could not read, link or constrain the design, and
# then every report's status says so.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_session.tcl]

# ----------------------------------------------------------------- helpers

proc ::flat::fmt {value} {
  if {$value eq "" || $value eq "-"} {
    return "-"
  }
  return [format %.1f $value]
}

proc ::flat::clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# Path ends as plain records. OpenSTA frees the path ends of one
# find_timing_paths at the next, so they are read out at once:
# {slack start end start_clock end_clock sram}
proc ::flat::find_paths {args} {
  set records {}
  foreach path_end [find_timing_paths {*}$args] {
    set sram 0
    set names {}
    foreach side {startpoint endpoint} {
      set pin [get_property $path_end $side]
      lappend names [get_full_name $pin]
      set inst [$pin instance]
      if {$inst ne "NULL" && [$inst is_leaf] && [get_property $inst is_memory]} {
        set sram 1
      }
    }
    lappend records [list [get_property $path_end slack] {*}$names \
      [clock_name [get_property $path_end startpoint_clock]] \
      [clock_name [get_property $path_end endpoint_clock]] $sram]
  }
  return $records
}

# Records reduced to one per endpoint, the worst, worst first
proc ::flat::worst_per_endpoint {records} {
  set worst [dict create]
  foreach record $records {
    set pin [lindex $record 2]
    if {![dict exists $worst $pin] || [lindex $record 0] < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin $record
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

# WNS, TNS, missing endpoints and the rows (records, worst first)
proc ::flat::slack_summary {records} {
  set rows [worst_per_endpoint $records]
  set wns ""
  set tns 0.0
  set missing 0
  foreach row $rows {
    set slack [lindex $row 0]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr missing
    }
  }
  return [dict create wns $wns tns $tns missing $missing count [llength $rows] rows $rows]
}

proc ::flat::path_line {record} {
  lassign $record slack start end start_clock end_clock sram
  return [format "%9s  %-9s -> %-9s %s -> %s%s" [fmt $slack] $start_clock $end_clock $start $end \
    [expr {$sram ? "  (SRAM, estimate)" : ""}]]
}

proc ::flat::write_rows {channel title summary count} {
  puts $channel $title
  set rows [dict get $summary rows]
  if {![llength $rows]} {
    puts $channel "    (none)"
    return
  }
  puts $channel [format "    %9s  %-9s    %-9s %s" slack_ps launch capture "startpoint -> endpoint"]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $channel "    [path_line $row]"
  }
}

# Full paths of the worst endpoints, queued for the paths file. report_checks
# writes to a file by its own redirection only, so they are written once the
# summary is closed (write_queued_paths).
proc ::flat::write_full_paths {channel title delay rows count} {
  variable path_queue
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack start end
    lappend path_queue [list $title $delay $start $end]
  }
}

proc ::flat::write_queued_paths {file} {
  variable path_queue
  if {![info exists path_queue]} {
    return
  }
  foreach item $path_queue {
    lassign $item title delay start end
    set channel [open $file a]
    puts $channel "==== $title"
    close $channel
    set from [get_pins -quiet $start]
    if {$from eq ""} {
      set from [get_ports $start]
    }
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports $end]
    }
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 >> $file
  }
  set path_queue {}
}

proc ::flat::write_status {name failures} {
  set channel [open [file join [env OUT] $name.status] w]
  if {[llength $failures]} {
    foreach failure $failures {
      puts $channel "FAIL: $failure"
    }
  } else {
    puts $channel PASS
  }
  close $channel
}

proc ::flat::header {channel title} {
  variable files_read
  variable notes
  puts $channel "$title, [env MODE] mode, [env CORNER] corner"
  puts $channel "Flat session: [env TOP] with [env PARTITION] linked at [join $::flat::instances {, }]."
  puts $channel "Files read:"
  foreach entry $files_read {
    lassign $entry kind file scope stamp size
    if {$kind eq "liberty"} {
      continue
    }
    # paths relative to the project, whichever machine made the report
    set root [file dirname [file dirname $::script_dir]]
    if {[string first $root/ $file] == 0} {
      set file [string range $file [string length $root/] end]
    }
    puts $channel [format "  %-8s %-50s %-24s %s UTC, %d bytes" $kind $file $scope $stamp $size]
  }
  set libs [lmap entry $files_read {expr {[lindex $entry 0] eq "liberty" ? [file tail [lindex $entry 1]] : [continue]}}]
  puts $channel "  liberty  [llength $libs] files: [join $libs { }]"
  puts $channel "SRAM views are typical only: figures that rest on an SRAM are estimates."
  foreach note $notes {
    puts $channel "Note: $note"
  }
  puts $channel ""
}

proc ::flat::session_failures {} {
  variable failures
  return [lmap failure $failures {string cat "session: " $failure}]
}

# ------------------------------------------------------------------ timing

proc ::flat::timing_report {} {
  variable instances
  set out [env OUT]
  set run "[env MODE] [env CORNER]"
  set failures [session_failures]
  set text [open [file join $out timing.txt] w]
  set paths [open [file join $out timing_paths.txt] w]
  header $text "Flat timing"

  # Clock definitions as the session has them
  puts $text "Clocks:"
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts $text [format "  %-10s period %8.1f  %-9s at %s" [get_name $clock] [get_property $clock period] \
      [expr {[$clock is_generated] ? "generated" : "primary"}] [join $sources { }]]
  }
  variable skipped_commands
  if {[array size skipped_commands]} {
    puts $text "Partition SDC commands left out in the flat session (the partition's boundary is inner here):"
    puts $text "  [join [lmap {name count} [array get skipped_commands] {string cat $name " x" $count}] {, }]"
  }

  # Port budget references
  # The specification counts the FTL, test and shift budgets from the mean
  # arrival of every register of the block (doc/constraints.rst), which this
  # session sees and sign-off of the top does not.
  if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    puts $text "Port budgets count from: no reference register was recorded."
    lappend failures "no port budget reference register was recorded"
  } else {
    puts $text "Port budgets count from:"
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set comma [string first , $key]
      set clock [string range $key 0 [expr {$comma - 1}]]
      set pin [string range $key [expr {$comma + 1}] end]
      lassign [::clock_arrival::measure $clock] name pins means
      set mean_text [join [lmap {corner mean} $means {format "%.1f ps" [sta::time_sta_ui $mean]}] ", "]
      puts $text [format "  %-10s %s, nearest the mean (%s) of %d registers" $clock $pin $mean_text [dict size $pins]]
    }
  }
  puts $text ""

  # Registers without a clock and other set-up faults
  sta::with_output_to_variable checks { check_setup -verbose -no_clock -generated_clocks -loops }
  if {[string trim $checks] ne ""} {
    puts $text "check_setup (unclocked registers, generated clocks, loops):"
    foreach line [lrange [split [string trim $checks] "\n"] 0 20] {
      puts $text "  $line"
    }
    lappend failures "check_setup: [lindex [split [string trim $checks] \n] 0]"
  } else {
    puts $text "check_setup: every register has a clock, the generated clocks are sound, no loops."
  }
  set edgeless [edgeless_registers]
  if {[llength $edgeless]} {
    puts $text "Registers that their active clock edge does not reach: [llength $edgeless] (e.g. [join [lmap pin [lrange $edgeless 0 4] {get_full_name $pin}] {, }])"
    lappend failures "[llength $edgeless] registers get no active clock edge, so their paths are not timed"
  } else {
    puts $text "Every register's active clock edge reaches its clock pin."
  }
  sta::with_output_to_variable checks { check_setup -verbose -unconstrained_endpoints }
  set unconstrained [lrange [split [string trim $checks] "\n"] 1 end]
  puts $text "Unconstrained endpoints: [llength $unconstrained] (e.g. [join [lrange [lmap l $unconstrained {string trim $l}] 0 7] {, }])"
  puts $text ""

  set row [list]
  foreach {kind delay} {setup max hold min} {
    stamp "timing $kind"
    set groups [find_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $groups]} {
      lappend failures "empty report: no $kind path"
      set summary [dict create wns "" tns 0 missing 0 count 0 rows {}]
    } else {
      # The worst path of every endpoint: the misses, and the routes below
      set summary [slack_summary [find_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]]
    }
    set endpoints($kind) [dict get $summary rows]
    set wns [dict get $summary wns]
    puts $text [format "%s: WNS %s ps, TNS %s ps, %d endpoint(s) missing" [string totitle $kind] \
      [fmt $wns] [fmt [dict get $summary tns]] [dict get $summary missing]]
    puts $text "  by capture clock (worst path of each group):"
    foreach record $groups {
      puts $text "    [path_line $record]"
    }
    write_rows $text "  worst endpoints:" $summary 5
    puts $text ""
    write_full_paths $paths "worst $kind endpoint ($run)" $delay [dict get $summary rows] 3
    if {$wns ne "" && $wns < 0} {
      lappend failures "$kind WNS [fmt $wns] ps, [dict get $summary missing] endpoint(s) missing"
    }
    lappend row [fmt $wns] [fmt [dict get $summary tns]] [dict get $summary missing]
    set result($kind) $summary
  }

  # The PHY interface at the top's pins: from the phyN_ inputs and to the
  # phyN_ data outputs (the forwarded clocks carry no data check)
  puts $text "PHY interface at the top's pins (phyN_ ports):"
  set phy_inputs [get_ports -quiet -filter "direction == input" phy*]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_sources [get_full_name $pin]
    }
  }
  set phy_outputs {}
  foreach port [get_ports -quiet -filter "direction == output" phy*] {
    if {[get_full_name $port] ni $clock_sources} {
      lappend phy_outputs $port
    }
  }
  if {![llength $phy_inputs] || ![llength $phy_outputs]} {
    lappend failures "empty report: no phyN_ ports"
  }
  foreach {kind delay} {setup max hold min} {
    set from [find_paths -path_delay $delay -from $phy_inputs -group_path_count 1000000 -endpoint_path_count 1]
    set to [find_paths -path_delay $delay -to $phy_outputs -group_path_count 1000000 -endpoint_path_count 1]
    foreach {side set} [list from $from to $to] {
      set by_port [dict create]
      foreach record $set {
        set port [lindex $record [expr {$side eq "from" ? 1 : 2}]]
        regexp {^phy(\d+)_} $port -> n
        dict lappend by_port $n $record
      }
      foreach n [lsort -integer [dict keys $by_port]] {
        set summary [slack_summary [dict get $by_port $n]]
        puts $text [format "  phy%s_* %-4s %-5s: %4d path(s), worst %8s ps, %d missing" $n $side $kind \
          [dict get $summary count] [fmt [dict get $summary wns]] [dict get $summary missing]]
        lappend phy_worst($kind) [dict get $summary wns]
        if {[dict get $summary missing]} {
          lappend failures "phy${n}_ $side $kind: [dict get $summary missing] path(s) missing, worst [fmt [dict get $summary wns]] ps"
        }
        write_full_paths $paths "phy${n}_ $side, $kind ($run)" $delay [dict get $summary rows] 1
      }
      if {![dict size $by_port]} {
        lappend failures "empty report: no $kind path $side the phyN_ ports"
      }
    }
    set summary [slack_summary [concat $from $to]]
    write_rows $text "  worst $kind paths at the phyN_ ports:" $summary 4
  }
  puts $text ""

  # Paths that cross the partition boundary, by the worst path of each
  # endpoint: those that start in one level and end in another. (A path
  # through the instances' pins would ask the timer for a filtered search
  # over every endpoint, which takes tens of minutes in shift, where the scan
  # chains cross everywhere.) An endpoint whose worst path stays in a level
  # counts there, so a crossing path behind a worse one is not listed, but
  # its endpoint's miss is counted above all the same.
  puts $text "Paths across the partition boundary (the worst path of each endpoint, by the levels it starts and ends in):"
  foreach kind {setup hold} {
    set by_route [dict create]
    set crossing {}
    foreach record $endpoints($kind) {
      set from [level_of [lindex $record 1]]
      set to [level_of [lindex $record 2]]
      if {$from ne $to} {
        dict lappend by_route "$from -> $to" $record
        lappend crossing $record
      }
    }
    foreach route [lsort [dict keys $by_route]] {
      set summary [slack_summary [dict get $by_route $route]]
      puts $text [format "  %-28s %-5s: %5d endpoint(s), worst %8s ps, %d missing" $route $kind \
        [dict get $summary count] [fmt [dict get $summary wns]] [dict get $summary missing]]
      if {[dict get $summary missing]} {
        lappend failures "boundary $route $kind: [dict get $summary missing] endpoint(s) missing"
      }
    }
    set summary [slack_summary $crossing]
    write_rows $text "  worst $kind paths across the boundary:" $summary 5
    write_full_paths $paths "across the boundary, $kind ($run)" [expr {$kind eq "setup" ? "max" : "min"}] \
      [dict get $summary rows] 2
    if {![llength $crossing]} {
      lappend failures "empty report: no $kind path across the partition boundary"
    }
    set cross_worst($kind) [dict get $summary wns]
  }
  puts $text ""

  set phy_setup [expr {[info exists phy_worst(setup)] ? [tcl::mathfunc::min {*}[lmap v $phy_worst(setup) {expr {$v eq "" ? 1e9 : $v}}]] : ""}]
  set phy_hold [expr {[info exists phy_worst(hold)] ? [tcl::mathfunc::min {*}[lmap v $phy_worst(hold) {expr {$v eq "" ? 1e9 : $v}}]] : ""}]
  lappend row [fmt $phy_setup] [fmt $phy_hold] [fmt $cross_worst(setup)] [fmt $cross_worst(hold)]
  set failures [lsort -unique $failures]
  set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
  puts $text "Result: $status"
  foreach failure $failures {
    puts $text "  $failure"
  }
  close $text
  close $paths
  write_queued_paths [file join $out timing_paths.txt]
  set channel [open [file join $out timing.row] w]
  puts $channel [format "%-6s %-5s %9s %11s %5s %9s %11s %5s %9s %9s %9s %9s  %s" [env MODE] [env CORNER] {*}$row $status]
  close $channel
  write_status timing $failures
}

# ------------------------------------------------------------------- main

proc ::flat::run_reports {} {
  set reports [env REPORTS "timing crossing targets"]
  file mkdir [env OUT]
  foreach name $reports {
    file delete -force [file join [env OUT] $name.status]
  }
  if {[catch {
    load_design
    # Numbers from a design that did not read whole would mislead.
    variable failures
    if {[llength $failures]} {
      error "the design did not read whole"
    }
    read_constraints
  } message]} {
    puts "flat session failed: $message"
    puts $::errorInfo
    set failures [concat [session_failures] [list "session: $message"]]
    foreach name $reports {
      write_status $name [lsort -unique $failures]
    }
    exit 1
  }
  foreach name $reports {
    stamp "report $name"
    switch -- $name {
      timing {
        set code [catch {timing_report} message]
      }
      crossing {
        source [file join $::script_dir crossing_skew.tcl]
        set code [catch {crossing_report} message]
      }
      targets {
        source [file join $::script_dir clock_targets.tcl]
        set code [catch {targets_report} message]
      }
      default {
        set code 1
        set message "unknown report $name"
      }
    }
    if {$code} {
      puts "report $name failed: $message"
      puts $::errorInfo
      write_status $name [concat [session_failures] [list "report $name: $message"]]
    }
  }
  stamp done
}

::flat::run_reports
