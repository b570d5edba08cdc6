# Fault case for the floorplan check: one spare cluster loses its scan flop
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        lappend flops [$inst getName]
    }
}
if {![llength $flops]} {
    error "the placed design has no spare flop"
}
set flop [lindex [lsort -dictionary $flops] 0]
odb::dbInst_destroy [$block findInst $flop]
puts "$flop removed"

write_def $::env(CASE_OUT)
