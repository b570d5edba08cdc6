# Hand-off views of the routed block: a Liberty timing model of one corner (VIEW_CORNER =
# slow or fast) in each run, and with the slow one the abstract LEF (VIEW_LEF). With two corners loaded, a fast view
# would take slow clock-to-output delays and hide hold misses at the top, so each corner
# has a session of its own. The views are timed with the functional constraints, but
# without their port driving cell: a model counts the driver into every arc, and the top
# gives its own drivers.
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

# A run-time copy of the constraints without the port driving cell
set out_dir [file dirname $::env(VIEW_OUT)]
set common [open constraints/mayenne_common.sdc]
set text [read $common]
close $common
set kept [regsub -all -line {^set_driving_cell .*$} $text "# driving cell left to the top" text]
if {$kept != 1} {
    error "expected one set_driving_cell line in the common constraints, found $kept"
}
set copy [open $out_dir/common_$corner.sdc w]
puts $copy $text
close $copy
set func [open constraints/mayenne_func.sdc]
set text [read $func]
close $func
if {[regsub -all -line {^source constraints/mayenne_common.sdc$} $text "source $out_dir/common_$corner.sdc" text] != 1} {
    error "the functional constraints do not source the common ones"
}
set copy [open $out_dir/func_$corner.sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $out_dir/func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_IN)].spef
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set cell $::env(DESIGN_TOP)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEW_OUT)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
