# Fault case for the floorplan check: ing_valid moved from the west edge to the east edge
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set port [$block findBTerm ing_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set length [$box dx]
set width [$box dy]
set y [$box yMin]
odb::dbBPin_destroy $pin

set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $length}] $y [$die xMax] [expr {$y + $width}]
$pin setPlacementStatus PLACED
puts "ing_valid moved to the east edge"

write_def $::env(CASE_OUT)
