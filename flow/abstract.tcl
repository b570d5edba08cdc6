# Abstract LEF of the routed block, with every reserved M7 track open across it
source flow/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Every layer in use blocked over the die, and the M9 supply stripes as pins
set bloated $::env(VIEW_WORK)/[file tail [file rootname $::env(VIEW_LEF)]]_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# M7 is blocked only on the free tracks, one wire wide and over the full height, so that
# the top sees no wide shape whose spacing would reach into a reserved track. Our M7
# metal (supply stacks and signal wires) lies on free tracks only.
set m7 [$tech findLayer M7]
set half_wire [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set rectangles {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {$index % $m7_reserved_every == $m7_reserved_phase} {
        continue
    }
    set track [expr {[lindex $tracks $index] - [$die xMin]}]
    lappend rectangles [format "     RECT  %s 0 %s %s ;" [microns [expr {$track - $half_wire}]] \
        [microns [expr {$track + $half_wire}]] [microns [$die dy]]]
}

set file [open $bloated]
set text [read $file]
close $file
set pattern {\n    LAYER M7 ;\n +RECT +0 0 ([0-9.]+) ([0-9.]+) ;\n}
set found [regexp -all -indices $pattern $text]
if {$found != 1 || ![regexp -indices $pattern $text span width height]
    || [string range $text {*}$width] != [microns [$die dx]] || [string range $text {*}$height] != [microns [$die dy]]} {
    error "the abstract does not block M7 over the die exactly once"
}
set text [string replace $text {*}$span "\n    LAYER M7 ;\n[join $rectangles "\n"]\n"]
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
puts "M7: [llength $rectangles] free tracks blocked, [expr {[llength $tracks] - [llength $rectangles]}] reserved tracks open"
