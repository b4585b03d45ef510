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

set ::clock_tree_built 1
read_sdc $::env(SDC)

set written $::env(OUT).written
write_sdc -digits 4 $written

# Heading, then the writer's text
set channel [open $written]
set text [read $channel]
close $channel
set channel [open $::env(OUT) w]
puts $channel "# $::env(LEVEL), $::env(MODE) mode, $::env(CORNER) corner (ps, fF)"
puts $channel "# Written from the final layout after reading $::env(SDC) with the clock tree built."
puts -nonewline $channel $text
close $channel
file delete $written

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
