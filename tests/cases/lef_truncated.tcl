# Fault case for the LEF check: the abstract ends in the middle of its obstructions, as
# after a full disk
set file [open $::env(CASE_LEF)]
set text [read $file]
close $file
set at [string first "\n    LAYER M7 ;\n" $text]
if {$at < 0} {
    error "no M7 obstruction in $::env(CASE_LEF)"
}
set file [open $::env(CASE_OUT) w]
puts -nonewline $file [string range $text 0 [expr {$at + 200}]]
close $file
puts "abstract cut 200 characters into its M7 obstructions"
