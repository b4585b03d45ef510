# Constraints of a level in one mode, written out resolved for one corner
# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds through a helper at read time and turns into a reference
# register. That register differs between corners and between timers, so
# each corner is read in a session of its own, in the timer that sign-off
# runs, with the tree built and the hand-off's parasitics.

suppress_message STA 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Clock gates' test pins in shift
# scan_en holds every gate's SE pin at 1 in shift. The timer then drops the
# kit's ICG rising arc, which has no condition, beside a falling arc whose
# condition (ENA + SE) is true, so the registers behind the gates get no
# rising edge. Sign-off removes that condition in its copy of the Liberty.
# We hold the pins at 0 before the SDC asks for the mean arrival, so that the
# port budgets count from sign-off's reference register, and write the hold
# into the hand-off SDC.
set test_pins {}
if {$::env(MODE) eq "shift"} {
  set gates [get_cells -filter "is_clock_gate == 1" *]
  foreach gate $gates {
    lappend test_pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  if {![llength $gates] || [llength $test_pins] != [llength $gates]} {
    puts "Error: [llength $gates] clock gates in $::env(LEVEL), [llength $test_pins] SE pins"
    exit 1
  }
  suppress_message STA 1521
  set_case_analysis 0 $test_pins
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The hold goes after the writer's text with its reason
if {[llength $test_pins]} {
  unset_case_analysis $test_pins
}
set written $::env(OUT).written
write_sdc -digits 4 $written
if {[llength $test_pins]} {
  set_case_analysis 0 $test_pins
}

# Heading, then the writer's text
set channel [open $written]
set text [read $channel]
close $channel
set channel [open $::env(OUT) w]
puts $channel "# $::env(LEVEL), $::env(MODE) mode, $::env(CORNER) corner (ps, fF)"
puts $channel "# Written from the final layout after reading $::env(SDC) with the clock tree built."
puts -nonewline $channel $text
if {[llength $test_pins]} {
  puts $channel ""
  puts $channel "# Clock gates' test pins held at 0. scan_en drives them to 1 in shift, where"
  puts $channel "# a timer that reads the kit's ICG cells passes only the falling edge and"
  puts $channel "# leaves the registers behind the gates untimed. At 0 the gates pass both"
  puts $channel "# edges with the same delays. Expect one warning that the propagated value"
  puts $channel "# differs from the constraint (OpenSTA 1521) per pin."
  foreach name [lsort [lmap pin $test_pins {get_full_name $pin}]] {
    puts $channel "set_case_analysis 0 \[get_pins {$name}\]"
  }
  puts "shift: SE pins of [llength $test_pins] clock gates held at 0"
}
close $channel
file delete $written

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
