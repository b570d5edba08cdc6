# Fault case for the LEF check: the obstruction of the free M7 track that carries the
# first VDD stack is left out, so the top could route over our supply metal
set ::env(FLOW_IN) $::env(CASE_DB)
source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set stack ""
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {$stack eq "" && ![$box isVia] && [$box getTechLayer] eq $m7} {
            set stack $box
        }
    }
}
if {$stack eq ""} {
    error "no VDD stack on M7"
}
set line [format "     RECT  %.3f 0 %.3f %.3f ;\n" [expr {([$stack xMin] - [$die xMin]) / double($dbu)}] \
    [expr {([$stack xMax] - [$die xMin]) / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

set file [open $::env(CASE_LEF)]
set text [read $file]
close $file
set at [string first $line $text]
if {$at < 0} {
    error "no obstruction over the VDD stack at [expr {[$stack xMin] / double($dbu)}] um in $::env(CASE_LEF)"
}
set text [string replace $text $at [expr {$at + [string length $line] - 1}]]
set file [open $::env(CASE_OUT) w]
puts -nonewline $file $text
close $file
puts "M7 obstruction over the VDD stack at [expr {[$stack xMin] / double($dbu)}] um left out"
