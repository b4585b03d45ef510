# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and Vt. SE goes to scan_en,
# and SI takes the flop's own QN until the chains are stitched by location
# after global placement. The divider's state flops stay as they are,
# because they make a clock and are bypassed in shift.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match "*divider*" $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${vt} in the libraries"
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
    [$scan_flop findITerm SI] connect $output_net
  } else {
    [$scan_flop findITerm SI] connect $data_net
  }
  incr swapped
}

# Clock gates
# Synthesis ties the test pin of the gates that it adds low. Every gate takes
# scan_en instead, so that the registers behind it shift.
set gates_tied 0
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_tied

  # a tie cell left with no load goes
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept divider flops kept, $plain other sequential cells, $gates_tied clock gates tied to scan_en"
