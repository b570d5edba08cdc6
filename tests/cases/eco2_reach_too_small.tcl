# Stop case for the metal-only change: a reach of 2 um, below the spare grid's pitch
# Reach: 2
# Stops with: no free spare
source flow/load.tcl
read_db $::env(CASE_DB)

write_db $::env(CASE_OUT)
