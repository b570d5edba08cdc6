# Fault case for the LEF check: ing_valid gets a second pin shape, an M7 wire along the
# first reserved track inside the core
set ::env(FLOW_IN) $::env(CASE_DB)
source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set index $m7_reserved_phase
while {[lindex $tracks $index] < [$core xMin]} {
    incr index $m7_reserved_every
}
set track [lindex $tracks $index]
set x [expr {($track - [$die xMin] - [$m7 getWidth] / 2) / double($dbu)}]
set y [expr {([$core yMin] - [$die yMin]) / double($dbu)}]
set shape [format "      LAYER M7 ;\n        RECT  %.3f %.3f %.3f %.3f ;" $x $y [expr {$x + [$m7 getWidth] / double($dbu)}] [expr {$y + 2.0}]]

set file [open $::env(CASE_LEF)]
set text [read $file]
close $file
if {[regsub {(  PIN ing_valid\n(?:[^\n]*\n)*?    PORT\n)} $text "\\1$shape\n" text] != 1} {
    error "no pin ing_valid in $::env(CASE_LEF)"
}
set file [open $::env(CASE_OUT) w]
puts -nonewline $file $text
close $file
puts "ing_valid given an M7 shape on the reserved track at [expr {$track / double($dbu)}] um"
