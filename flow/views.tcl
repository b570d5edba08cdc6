# Liberty timing model of the routed block in one mode at one corner. With two corners
# loaded, a fast model would take slow clock-to-output delays and hide hold misses at the
# top, so each corner has a session of its own. The model is timed with the hand-off
# constraints of its mode and corner, but without their port driving cell: a model counts
# the driver into every arc, and the top gives its own drivers.
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { error "VIEW_CORNER must be slow or fast, not $corner" }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# Run-time copy of the constraints without the port driving cell
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$dropped == 0} {
    error "$::env(VIEW_SDC) sets no driving cell"
}
set copy $::env(VIEW_WORK)/[file tail [file rootname $::env(VIEW_OUT)]]_undriven.sdc
set file [open $copy w]
puts $file $text
close $file

read_sdc $copy
read_spef [file rootname $::env(FLOW_IN)].spef
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set name [file rootname [file tail $::env(VIEW_OUT)]]
write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $::env(VIEW_OUT)
