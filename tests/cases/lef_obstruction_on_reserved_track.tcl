# Fault case for the LEF check: one extra M7 obstruction, 1 um tall, across the tenth
# reserved track in the middle of the block
set ::env(FLOW_IN) $::env(CASE_DB)
source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track [lindex $tracks [expr {9 * $m7_reserved_every + $m7_reserved_phase}]]
set x [expr {($track - [$die xMin] - [$m7 getWidth] / 2) / double($dbu)}]
set y [expr {[$die dy] / 2.0 / $dbu}]
set shape [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $y [expr {$x + [$m7 getWidth] / double($dbu)}] [expr {$y + 1.0}]]

set file [open $::env(CASE_LEF)]
set text [read $file]
close $file
if {[regsub {\n    LAYER M7 ;\n} $text "\n    LAYER M7 ;\n$shape\n" text] != 1} {
    error "no M7 obstruction in $::env(CASE_LEF)"
}
set file [open $::env(CASE_OUT) w]
puts -nonewline $file $text
close $file
puts "M7 obstruction added on the reserved track at [expr {$track / double($dbu)}] um"
