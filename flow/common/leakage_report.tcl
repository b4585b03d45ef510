# Leakage of one level's final netlist at one corner
# LIBS holds the kit's and the macros' Liberty of that corner, NETLIST the
# final netlist and TOP its module. Leakage needs no activity, so every cell
# is taken as it stands; the partitions at the top count through their
# views.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set total 0.0
set macros 0.0
foreach inst [get_cells *] {
  set cell [get_lib_cells -of_objects $inst -quiet]
  if {$cell eq ""} {
    continue
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  set total [expr {$total + $leakage}]
  if {[string match fakeram* [get_property $inst ref_name]] || [get_property $inst ref_name] eq "cts_channel"} {
    set macros [expr {$macros + $leakage}]
  }
}
puts [format "leakage %s %s: %.3f mW in all, %.3f mW in macros and partitions, %.3f mW in cells" \
  $::env(TOP) $::env(CORNER) [expr {$total * 1e3}] [expr {$macros * 1e3}] [expr {($total - $macros) * 1e3}]]
