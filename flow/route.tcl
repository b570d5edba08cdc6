# Global and detailed routing on M2 to M7, clear of the reserved M7 tracks
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
add_shift_mode
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-M6
set_wire_rc -clock -layer $wire_rc_layer

set block [ord::get_db_block]
set reports [file rootname $::env(FLOW_OUT)]

# Global route. Without -allow_congestion any overflow stops the stage here.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global routing"

# Repair on the global routes, which then follow the edits
global_route -start_incremental
repair_timing -setup -setup_margin 5
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement
global_connect
estimate_parasitics -global_routing
report_corners "after repair on global routes"

# Detailed routing starts only with timing near met: within 5% of the core period
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]
set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
if {$worst < $placed_core_wns_goal} {
    report_checks -path_delay max -scenes slow -fields {fanout slew} -digits 1
    error [format "setup WNS %.1f ps at global route is beyond %.1f ps: not routed in detail" $worst $placed_core_wns_goal]
}

# Detailed route. The reserved M7 tracks are obstructions in the database, so the router
# keeps off them like any blockage.
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $reports.drc.rpt -verbose 1

# The kit's technology LEF states no antenna rules and the library has no diode, so the
# check must find nothing.
set antennas [check_antennas -report_file $reports.antenna.rpt]
if {$antennas} {
    error "$antennas antenna violations, and the kit has no diode to repair them with"
}

# Row fill: every gap, in the flavour of its neighbours, so that wells, implants and rails run
# unbroken between the taps
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(FLOW_OUT)
