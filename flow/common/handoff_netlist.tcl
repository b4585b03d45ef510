# Final netlists of a level for the hand-off: logical, and with every cell and supply

read_db $::env(FINAL)/final.odb

# Physical-only cells are those whose master has no signal pin: fillers,
# decaps and taps. Tie cells drive logic and stay in.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
}
set physical {}
foreach name [lsort [dict keys $masters]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
    puts [format "physical-only %-24s %7d" $name [dict get $masters $name]]
  }
}
if {![llength $physical]} {
  error "no physical-only cell in $::env(LEVEL); fillers and taps are expected"
}

write_verilog -remove_cells $physical $::env(OUT)/$::env(LEVEL).v
write_verilog -include_pwr_gnd $::env(OUT)/$::env(LEVEL)_physical.v
