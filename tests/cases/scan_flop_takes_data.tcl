# Fault case for the scan shift simulation: one ingress data flop shifts with its scan
# enable at 0, so it captures the functional input that the simulation keeps changing
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set inst [$block findInst {u_ingress.word_data[16]$_DFF_P_}]
if {$inst eq "NULL"} {
    error "the flop u_ingress.word_data\[16\] is not in the layout"
}

# Scan enable from a tie-low cell beside it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] fault_tie]
set low [odb::dbNet_create $block fault_scan_enable]
[$tie findITerm L] connect $low
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $low
puts "scan enable of [$inst getName] tied low"

write_verilog $::env(CASE_OUT)
