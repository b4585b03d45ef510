# Modes in the flow's sessions
# The router times a mode only through its scenes. The session starts with one
# scene a corner (slow and fast) in an unnamed mode; the first read_sdc -mode
# takes that mode over, and a mode read after it has no scene and is not
# timed, which the router only warns of. So the routed ECO's hold repair in
# shift, which read shift after func, timed func alone, and the clock-tree
# step, which read shift first, left func untimed after it
# (runs/port-budgets-1.rst and its log excerpts in tools/logs/flow-modes.txt).
# Here func always takes over the session's scenes, any other mode gets a
# scene a corner of its own (MODE_slow, MODE_fast, with the corner's
# libraries), and the mode read becomes the mode of the commands that follow,
# repairs too. The script given runs after a new mode's scenes exist and
# before its SDC is read, so that the SDC's port budgets see that mode's
# parasitics.

proc ::flow_scene {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

proc ::flow_read_mode {mode sdc {parasitics {}}} {
  if {[sta::cmd_mode_name] eq "default"} {
    read_sdc -mode func $::env(LEVEL_SDC)
  }
  set_mode func
  set names [lmap scene [sta::scenes] {$scene name}]
  if {$mode ne "func" && [::flow_scene $mode fast] ni $names} {
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene [::flow_scene $mode $corner] -mode $mode \
        -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    if {$parasitics ne ""} {
      uplevel #0 $parasitics
    }
  }
  read_sdc -mode $mode $sdc
  set_mode $mode
  puts "mode $mode: scenes [lmap scene [sta::scenes] {$scene name}]"
}

# Port buffers: the cells that an input port drives and those that drive an
# output port. The hold repair in shift sized the buffer of a partition's
# scan_out[0] down (BUFx4 to BUFx3) on its 156 um wire to the pin, which left
# 352 ps of slew at that pin in the top against its 320 ps (run
# cts_group-route-38). Those repairs keep the port buffers as they are and add
# hold buffers instead.
proc ::flow_port_buffers {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend cells [get_cells [string map {\\ ""} [$inst getName]]]
      }
    }
  }
  return [lsort -unique $cells]
}
