# Stop case for the metal-only change: the write strobe's register is renamed, so the stage
# cannot find the net that it drives
# Reach: 30
# Stops with: register u_ingress.cfg_write, which the change needs, is not in the database
source flow/load.tcl
read_db $::env(CASE_DB)

set block [ord::get_db_block]
set inst [$block findInst {u_ingress.cfg_write$_DFF_P_}]
if {$inst eq "NULL"} {
    error "the routed database has no write strobe register"
}
$inst rename {u_ingress.cfg_write_renamed$_DFF_P_}
puts "[$inst getName] renamed"

write_db $::env(CASE_OUT)
