# Timing repair of a routed design on extracted wires, on laypnr
# The flow's routed ECO steps call flow_routed_repair with a dict of OpenROAD
# arguments, and this hook turns it into laypnr's repair_routed_timing, which
# extracts, repairs, places and routes the changed nets in one command. Keys:
#   setup_margin, hold_margin   margins in the SDC's unit (a key left out
#                               leaves that repair to the command's default)
#   extract                     arguments of extract_parasitics
#   repair                      arguments of repair_timing
#   route                       arguments of detailed_route
#   hold_only                   1: repair hold alone and leave the design
#                               repair out (slew, capacitance, fanout)
#   more_rounds                 1: let the command run its extra rounds

proc ::flow_routed_repair {options} {
  set command [list repair_routed_timing]
  if {[dict exists $options hold_only] && [dict get $options hold_only]} {
    lappend command -skip_design
  }
  foreach {key flag} {setup_margin -setup_margin hold_margin -hold_margin extract -extract_args
                      repair -repair_args route -route_args} {
    if {[dict exists $options $key]} {
      lappend command $flag [dict get $options $key]
    }
  }
  if {[dict exists $options more_rounds] && [dict get $options more_rounds]} {
    lappend command -more_rounds
  }
  puts "routed repair: $command"
  {*}$command
}
