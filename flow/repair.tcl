# ECO on the routed database for the last electrical violations: repair on the extracted
# parasitics, legal places for the changed cells alone, and incremental routing
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-M6
set_wire_rc -clock -layer $wire_rc_layer

set block [ord::get_db_block]
read_spef [file rootname $::env(FLOW_IN)].spef
report_corners "routed, extracted"

# Cells and their masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The scan enable and test mode are constants in both modes, so the timer computes no slew
# on their trees and the flow's repairs pass them over. Repair runs here in the functional
# mode alone, with both lifted, and both are set again before timing is reported.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "Repair changed [llength $changed] cells: [join [lmap inst $changed { $inst getName }] {, }]"

# Legal places for the changed cells only
set changed_names [dict create]
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]]} {
        lappend statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement

# Nets on the changed cells are routed again, on the routes of all others
set rerouted [dict create]
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "Nets rerouted: [dict size $rerouted]"

add_shift_mode
estimate_parasitics -global_routing
report_corners "repaired, on global routes"

detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc [file rootname $::env(FLOW_OUT)].drc.rpt -verbose 1

set antennas [check_antennas -report_file [file rootname $::env(FLOW_OUT)].antenna.rpt]
if {$antennas} {
    error "$antennas antenna violations, and the kit has no diode to repair them with"
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(FLOW_OUT)
