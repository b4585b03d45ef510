# Partition and SRAM placement (um)

set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Channels 0 and 1 west of the centre, 2 and 3 east of it. The eastern pair is
# mirrored so that the pins on each partition's centre side face the centre.
set channel_x {4 86 280 362}
set channel_orientation {R0 R0 MY MY}
set channels [instances_of cts_channel]
if {[llength $channels] != 4} {
  error "expected 4 cts_channel instances, found [llength $channels]"
}
foreach name $channels x $channel_x orientation $channel_orientation {
  place_macro -macro_name $name -location [list $x 8] -orientation $orientation
}

# Reassembly SRAMs: two rows of two facing pairs in the centre column. Each
# pair is one channel's two buffers, and their pins (on the SRAM's west edge
# in R0) face the logic column between them, so the left one is mirrored.
# Channels 0 and 1 take the western pairs, 2 and 3 the eastern ones. The lower
# row leaves the south band free for the staging and decoder registers.
set pair_x {{164 196.3} {225 257.3}}
set row_y {48 140}
set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $buffers]"
}
set index 0
foreach pair $pair_x {
  foreach y $row_y {
    foreach x $pair orientation {MY R0} {
      place_macro -macro_name [lindex $buffers $index] -location [list $x $y] -orientation $orientation
      incr index
    }
  }
}

# Request table at the east edge, pins facing the ingress and response logic
# of the east column
set tables [instances_of fakeram_256x64]
if {[llength $tables] != 1} {
  error "expected 1 fakeram_256x64 instance, found [llength $tables]"
}
place_macro -macro_name [lindex $tables 0] -location {463.2 100} -orientation R0
