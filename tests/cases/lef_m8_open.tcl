# Fault case for the LEF check: the M8 obstruction is left out, so the top could route
# over our M8 supply straps
set file [open $::env(CASE_LEF)]
set text [read $file]
close $file
if {[regsub {\n    LAYER M8 ;\n +RECT [^\n]*\n} $text "\n" text] != 1} {
    error "no single M8 obstruction in $::env(CASE_LEF)"
}
set file [open $::env(CASE_OUT) w]
puts -nonewline $file $text
close $file
puts "M8 obstruction left out"
