# Placement for the tree stage with one register moved two sites east and legalized. On
# the grade's placement this move of u_channel2.stage_even_data[7] alone takes the tree
# builder's own clustering from 9 to 10 levels.
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set moved [$block findInst {u_channel2.stage_even_data[7]$_DFFE_PP_}]
if {$moved eq "NULL"} {
    error "the register of this case is not in the placement"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $step}] $y
detailed_placement
lassign [$moved getLocation] new_x new_y
if {$new_x == $x && $new_y == $y} {
    error "legalization took [$moved getName] back to its place"
}
puts [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) um" [$moved getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
write_db $::env(FLOW_OUT)
