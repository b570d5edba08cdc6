# Kit views at the slow and the fast corner, then the database of the stage before
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef

# The SRAM has only its typical view, which serves both corners
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

read_db $::env(FLOW_IN)

# Shift mode beside the functional one, at both corners, so that repairs and reports also
# see the scan paths and the crossings that only shift mode times. The functional mode
# must be named before its constraints are read.
set_mode func
proc add_shift_mode {} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty $::fast_libs
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
}

# Worst and total negative slack of setup and hold in each scene, with the cell mix
proc report_corners {stage} {
    puts "Timing in each mode and corner, $stage"
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0.0}]
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
                incr failing
            }
            puts [format "  %-10s %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $scene $check $worst $total $failing]
        }
    }
    set cells 0
    set slvt 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "  %d cells, %.1f um2, %.1f%% SLVT" $cells $area [expr {100.0 * $slvt / $cells}]]
}
