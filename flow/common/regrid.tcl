# Power grid built again on a placed level, at its final widths
# The level's PDN_TCL reads the widths from the environment.

read_db $::env(IN)
pdngen -ripup
pdngen -reset
source $::env(PDN_TCL)
pdngen
check_placement
write_db $::env(OUT)
