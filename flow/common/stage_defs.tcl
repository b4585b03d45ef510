# DEF of one saved stage, for the stage hashes
read_db $::env(IN)
write_def $::env(OUT)
