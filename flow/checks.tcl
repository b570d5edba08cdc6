# Placed design against its constraints, macros and supplies; any fault stops the flow
source flow/load.tcl

set faults {}
set block [ord::get_db_block]

# Every name in a query of the constraints finds something, each pattern on its own
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY {*}$args]
        if {"-of_objects" in $args || "-quiet" in $args} {
            return $found
        }
        foreach pattern [lindex $args end] {
            if {![llength [unchecked_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                lappend ::unmatched "QUERY $pattern"
            }
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
    rename $query {}
    rename unchecked_$query $query
}
foreach query $unmatched {
    lappend faults "constraint matches nothing: $query"
}

# Every endpoint is timed, every register clocked. The timer lists as unconstrained an
# endpoint whose only startpoints are ports bounded by set_max_delay, with no clock (the
# grade's held inputs in shift mode); such an endpoint still has a timed path and a slack.
# Spare flops, whose clock is tied off, are the only unclocked registers allowed. Every
# other line of the report is a fault.
set report [file rootname $::env(FLOW_OUT)].setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set bounded 0
set untimed {}
set section ""
set spare_clocks 0
foreach line $lines {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set section unconstrained
    } elseif {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
        set section unclocked
    } elseif {$section eq "unclocked" && [regexp {^  spare_r\d+_c\d+_flop_\d+/CLK$} $line]} {
        incr spare_clocks
    } elseif {$section eq "unconstrained" && [regexp {^  (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set path_end [expr {[llength $pin] == 1 ? [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] : ""}]
        if {$path_end ne "" && [string is double -strict [get_property $path_end slack]]} {
            incr bounded
        } else {
            lappend untimed $name
        }
    } elseif {$line ne ""} {
        set section other
        lappend untimed $line
    }
}
if {$spare_clocks} {
    puts "Spare flops with their clock tied off: $spare_clocks"
}
if {[llength $untimed]} {
    lappend faults "timing setup is not clean ([llength $untimed] lines, first: [lindex $untimed 0]), see $report"
}
if {$bounded} {
    puts "Endpoints timed by set_max_delay alone, with no clock at their start: $bounded"
}

# Macros placed, inside the core, unturned but for the row's two orientations, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R180 MX}} {
        lappend faults "macro [$inst getName] is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is not on $want"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults in the placed design"
}
puts "Placed design clean: constraints matched, endpoints timed, [llength $macros] macros legal, supplies joined"
