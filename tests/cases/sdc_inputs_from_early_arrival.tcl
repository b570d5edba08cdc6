# Fault case for the read-back of the hand-off constraints: the setup delays of the ports
# that count from core_clk's mean arrival are resolved against the reference pin's early
# arrival instead of its late one, which makes every such input path look better
set file [open $::env(CASE_SDC)]
set text [read $file]
close $file
if {![regexp -line {^# Port delays on core_clk count from .*: (-?[0-9.]+) ps early, (-?[0-9.]+) ps late$} $text -> early late]} {
    error "no core_clk reference in $::env(CASE_SDC)"
}
set changed 0
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^set_input_delay (-?[0-9.]+) (-clock \[get_clocks \{core_clk\}\] -max .*)$} $line -> delay rest]} {
        set line [format "set_input_delay %.4f %s" [expr {$delay - ($late - $early)}] $rest]
        incr changed
    }
    lappend lines $line
}
if {$changed == 0} {
    error "no setup input delay on core_clk in $::env(CASE_SDC)"
}
set file [open $::env(CASE_OUT) w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$changed input delays moved [expr {$late - $early}] ps earlier"
