# Global placement, judged at the slow corner with estimated parasitics
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Worst and total negative setup slack of each clock, and the share of SLVT cells
proc report_placed {stage} {
    puts "Placed timing at the slow corner, estimated parasitics, $stage"
    foreach clock {core_clk lnk0_clk lnk1_clk} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts [format "  %-9s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $clock $worst $total $failing]
    }
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "  %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_placed "after global placement"

# Every switching port gets its own buffer. Nets under case analysis keep all their
# loads unless named: scan_en and test_mode reach thousands of pins and get a tree here.
buffer_ports
repair_design -case_ports

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_placed "after repair and legalization"
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout capacitance slew} -digits 1

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
