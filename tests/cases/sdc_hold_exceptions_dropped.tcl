# Fault case for the read-back of the hand-off constraints: every hold false path is left
# out, so crossings, resets and PHY pins gain hold checks that the routed session had not
set file [open $::env(CASE_SDC)]
set text [read $file]
close $file
set dropped [regsub -all {\nset_false_path -hold\\\n(?:[^\n]*\\\n)*[^\n]*} $text "" text]
if {$dropped == 0} {
    error "no hold false path in $::env(CASE_SDC)"
}
set file [open $::env(CASE_OUT) w]
puts -nonewline $file $text
close $file
puts "$dropped hold false paths left out"
