# Worst setup endpoints of a routed database by class, at one corner with its SPEF
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
set corner $::env(PATHS_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 400}]
set delay [expr {[info exists ::env(PATHS_CHECK)] && $::env(PATHS_CHECK) eq "hold" ? "min" : "max"}]

# Class of a path from its two ends
proc on_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getMaster]
    return [$inst isBlock]
}
proc path_class {start end clock} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start is_port]} {
        return input
    }
    if {[get_property $end is_port]} {
        return output
    }
    if {[on_macro $end]} {
        return into_sram
    }
    if {[on_macro $start]} {
        return out_of_sram
    }
    if {[regexp {u_(write|read|request|ack)_sync\.stage1} $end_name] || [string match *g_entry* $start_name]} {
        return crossing
    }
    if {[string match u_pacing.u_pace.* $start_name] && [string match u_pacing.u_pace.* $end_name]} {
        return decision
    }
    if {[string match u_pacing.u_allocator.* $end_name]} {
        return allocator
    }
    if {[string match u_pacing.g_port*.u_repacer.* $end_name]} {
        return repacer
    }
    if {[string match u_framer* $end_name]} {
        return [expr {$clock eq "core_clk" ? "framer_core" : "framer_link"}]
    }
    return register
}

# Cells on the data path, and how many of them hold repair put there
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_full_name [$pin instance]]
        if {[lindex $cells end] ne $inst} {
            lappend cells $inst
        }
    }
    return $cells
}

set classes {input output into_sram out_of_sram decision crossing allocator repacer framer_core framer_link register}
foreach class $classes {
    set seen($class) 0
    set worst($class) {}
}
set path_ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set clock [get_property $path_end endpoint_clock]
    if {$clock ne ""} {
        set clock [get_property $clock full_name]
    }
    set class [path_class $start $end $clock]
    incr seen($class)
    if {[llength $worst($class)] < 3} {
        lappend worst($class) $path_end
    }
}

puts "Worst $count endpoints of each path group by class ([expr {$delay eq "max" ? "setup" : "hold"}], $corner corner, [file tail $::env(PATHS_SDC)])"
foreach class $classes {
    set first [lindex $worst($class) 0]
    set slack [expr {$first eq "" ? "-" : [format %.1f [get_property $first slack]]}]
    puts [format "  %-12s %4d endpoints  worst %8s ps" $class $seen($class) $slack]
}
foreach class $classes {
    foreach path_end $worst($class) {
        set cells [path_cells $path_end]
        set points [get_property $path_end points]
        set launch [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        set hold 0
        foreach cell $cells {
            if {[regexp {(^|\.)hold[0-9]+$} $cell]} {
                incr hold
            }
        }
        puts [format "%-12s %7.1f ps  data %6.1f ps  %2d cells (%d hold)  %s -> %s" $class \
            [get_property $path_end slack] [expr {$arrival - $launch}] \
            [llength $cells] $hold [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
