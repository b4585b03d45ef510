# Parasitics of a final layout for the hand-off, read from its DEF

# Units only; extraction needs no timing
read_liberty [lindex $::env(CORNER_LIBS) 0]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance. The platform's RC
# file sets the kit's via resistances, and it must come after read_def
# because its wire settings need a linked design.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "cut %-4s %8.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

# ASAP7's rules hold one model, so there is one extraction corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)
