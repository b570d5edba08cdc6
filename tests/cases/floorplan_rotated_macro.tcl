# Fault case for the floorplan check: one SRAM turned back to R0 where the row wants R180
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 0]]
set corner [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM
puts "[$bank getName] turned to R0"

write_def $::env(CASE_OUT)
