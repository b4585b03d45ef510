# Synthesis of one level with gatesyn, driven by tools.mk through the environment

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [required SYNTH_TOP]
set out_dir [required SYNTH_OUT_DIR]

# Libraries
# The first Liberty sets the time unit, so the kit's cells (ps) come before
# the macros (ns).
foreach lib [required SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}] {
  read_liberty $lib
}
read_lef -tech [required SYNTH_TECH_LEF]
set_dont_use [required SYNTH_DONT_USE]

# Sources
set sources {}
set list_file [open [required SYNTH_FILELIST]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list_file

set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# Register and polarity rules
# Registers stay as written and with their own polarity, so that sign-off's
# RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [required SYNTH_THREADS]

# Clock gating
# Register banks with a load enable of at least SYNTH_GATE_MIN_BITS bits get
# a gate of the kit, at most 32 registers behind one. SYNTH_GATE_OPTIONS adds
# -not_behind_gates where the RTL's own gates should not get a second one.
if {[info exists env(SYNTH_GATE_MIN_BITS)] && $env(SYNTH_GATE_MIN_BITS) > 0} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $env(SYNTH_GATE_MIN_BITS) -max_bits 32 \
    {*}[expr {[info exists env(SYNTH_GATE_OPTIONS)] ? $env(SYNTH_GATE_OPTIONS) : ""}]
}

link_design $top
read_sdc -read_dir [required SYNTH_SDC_DIR] [required SYNTH_SDC]

# Build
# The stage folder is kept as the equivalence checker's hints.
file delete -force $out_dir/stages
synthesize -effort [required SYNTH_EFFORT] -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
report_results
report_checks -path_count 20
report_design_area
