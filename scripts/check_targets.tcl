# Routed design against the targets of the plan that sign-off does not measure:
# core_clk skew outside the scheduled offsets, insertion delay, the offsets against the
# schedule, the hold-buffer area and the SLVT share, with placed utilization as a figure.
#
# One corner is loaded at a time (TARGETS_CORNER = slow or fast), with the extracted
# parasitics of the routed design, so that early and late arrivals are both that corner's.
# The insertion limit holds for the latest late arrival, with the 5% late derate of the
# slow corner. Skew and offsets take each sink midway between its early and late arrival,
# which cancels the symmetric derates, and that nominal insertion is printed beside it.
# Anything that cannot be measured is a failure.
#
# Inputs: TARGETS_DEF (routed DEF), TARGETS_SPEF, TARGETS_SDC, TARGETS_CORNER,
# TARGETS_SCHEDULE (the skew schedule file of the flow).
source flow/settings.tcl

# The specification's limits (plan, "Targets"); the schedule file cannot change them
set limit_skew_ps 80.0
set limit_insertion_ps 350.0
set limit_offset_ps 100.0
set limit_offset_tolerance_ps 15.0
set limit_hold_area_share 0.10
set limit_slvt_share 0.35

set failures 0
proc report {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}
proc finish {} {
    if {$::failures} {
        puts "TARGETS FAIL: $::failures failed"
        exit 1
    }
    puts "TARGETS PASS"
    exit 0
}
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report 0 "input $name is not given"
        finish
    }
    if {$name ne "TARGETS_CORNER" && ![file readable $::env($name)]} {
        report 0 "input $name: $::env($name) cannot be read"
        finish
    }
    return $::env($name)
}
set def_file [need TARGETS_DEF]
set spef_file [need TARGETS_SPEF]
set sdc_file [need TARGETS_SDC]
set schedule_file [need TARGETS_SCHEDULE]
set corner [need TARGETS_CORNER]

switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default {
        report 0 "corner $corner is neither slow nor fast"
        finish
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Targets at the $corner corner, [llength [$block getInsts]] instances from $def_file"

# Every net with a driver and a load must carry extracted parasitics. The timer also lists
# drivers whose net has no load (unused outputs such as a full adder's carry), which have
# no wire to extract, and output pins that the layout leaves without a net. Those drive
# no sink, so they are counted and passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    report 0 "parasitic annotation report not understood: [string range $annotation 0 200]"
    finish
}
set unannotated 0
set unloaded 0
set netless 0
set driver_lines [lrange [split [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1] "\n"] 0 end]
foreach line $driver_lines {
    set driver [string trim $line]
    if {$driver eq ""} {
        continue
    }
    set term [$block findITerm $driver]
    if {$term eq "NULL"} {
        set bterm [$block findBTerm $driver]
        if {$bterm eq "NULL"} {
            report 0 "parasitic annotation: driver $driver not found in the layout"
            finish
        }
        set net [$bterm getNet]
    } else {
        set net [$term getNet]
    }
    if {$net eq "NULL"} {
        incr netless
        if {$netless <= 5} {
            puts "  driver $driver has no net"
        }
        continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 0} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "  net [$net getName] from $driver has $loads loads and no parasitics"
        }
    } else {
        incr unloaded
    }
}
puts "  drivers without a net: $netless"
report [expr {$unannotated + $unloaded + $netless == $listed}] "parasitic annotation: $listed drivers listed, [expr {$unannotated + $unloaded + $netless}] read"
report [expr {$unannotated == 0}] "parasitics: $unannotated loaded nets without extracted parasitics ($unloaded drivers without a load)"

# Skew schedule: each group's planned offset and register patterns
source $schedule_file
if {![info exists skew_groups] || [dict size $skew_groups] == 0} {
    report 0 "schedule $schedule_file defines no skew group"
    finish
}

# Sinks of core_clk: edge-triggered register clock pins and the SRAM clock pins. The
# clock gates' latches open on the low phase and are not tree sinks.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] 0.0
}
set sram_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sinks "[$inst getName]/clk" 0.0
        incr sram_pins
    }
}
report [expr {$sram_pins == $sram_count}] "SRAM clock pins among the sinks: $sram_pins of $sram_count"
if {[dict size $sinks] < 1000} {
    report 0 "only [dict size $sinks] core_clk sinks found"
    finish
}

# Planned offset of each sink at this corner: the group it belongs to, else zero. A group
# plans its offset at SS, and at FF too where that differs (offset_fast).
proc planned_offset {group} {
    if {$::corner eq "fast" && [dict exists $group offset_fast]} {
        return [dict get $group offset_fast]
    }
    return [dict get $group offset]
}
set planned {}
dict for {name group} $skew_groups {
    if {![dict exists $group offset] || ![dict exists $group registers] || ![dict exists $group serves]} {
        report 0 "skew group $name lacks its offset, registers or the path it serves"
        continue
    }
    set offset [planned_offset $group]
    report [expr {abs($offset) <= $limit_offset_ps}] \
        [format "skew group %s planned at %.1f ps (limit +/-%.0f)" $name $offset $limit_offset_ps]
    set members 0
    foreach pattern [dict get $group registers] {
        foreach pin [get_pins -quiet $pattern/CLK] {
            set pin_name [get_full_name $pin]
            if {![dict exists $sinks $pin_name]} {
                report 0 "skew group $name: $pin_name is no core_clk sink"
                continue
            }
            if {[dict exists $planned $pin_name]} {
                report 0 "skew group $name: $pin_name is already in another group"
                continue
            }
            dict set planned $pin_name [list $name $offset]
            incr members
        }
    }
    report [expr {$members > 0}] "skew group $name holds $members registers"
}

# Arrival of each sink, early and late, at this corner
set unmeasured 0
set insertion_sum 0.0
set worst_late 0.0
set worst_late_pin ""
set deviations {}
foreach pin_name [dict keys $sinks] {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {
        incr unmeasured
        if {$unmeasured <= 5} {
            puts "  no clock arrival at $pin_name: early '$early', late '$late'"
        }
        continue
    }
    set insertion [expr {($early + $late) / 2.0}]
    dict set sinks $pin_name $insertion
    set insertion_sum [expr {$insertion_sum + $insertion}]
    if {$late > $worst_late} {
        set worst_late $late
        set worst_late_pin $pin_name
    }
    set offset [expr {[dict exists $planned $pin_name] ? [lindex [dict get $planned $pin_name] 1] : 0.0}]
    lappend deviations [list [expr {$insertion - $offset}] $pin_name]
}
report [expr {$unmeasured == 0}] "clock arrival measured at [expr {[dict size $sinks] - $unmeasured}] of [dict size $sinks] sinks"
if {$unmeasured} {
    finish
}

set count [dict size $sinks]
set mean [expr {$insertion_sum / $count}]
set deviations [lsort -real -index 0 $deviations]
lassign [lindex $deviations 0] first first_pin
lassign [lindex $deviations end] last last_pin
set insertions [lsort -real [dict values $sinks]]
set latest [lindex $insertions end]

puts [format "  insertion at %d sinks: earliest %.1f, mean %.1f, latest %.1f ps; latest late arrival %.1f ps at %s" \
    $count [lindex $insertions 0] $mean $latest $worst_late $worst_late_pin]
foreach pin_name [lsort [dict keys $sinks]] {
    if {[string match spare_* $pin_name]} {
        puts [format "  spare register on the tree: %s at %.1f ps, %+.1f ps from the mean" $pin_name \
            [dict get $sinks $pin_name] [expr {[dict get $sinks $pin_name] - $mean}]]
    }
}
report [expr {$worst_late <= $limit_insertion_ps}] \
    [format "insertion delay %.1f ps at the latest sink with the late derate, %.1f ps without (limit %.0f)" \
        $worst_late $latest $limit_insertion_ps]
report [expr {$last - $first <= $limit_skew_ps}] \
    [format "skew outside scheduled offsets %.1f ps, from %s (%.1f) to %s (%.1f) (limit %.0f)" \
        [expr {$last - $first}] $first_pin $first $last_pin $last $limit_skew_ps]

# Built offset of each group: its mean insertion against the mean of all sinks
dict for {name group} $skew_groups {
    set times {}
    dict for {pin_name entry} $planned {
        if {[lindex $entry 0] eq $name} {
            lappend times [dict get $sinks $pin_name]
        }
    }
    if {![llength $times]} {
        continue
    }
    set built [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set offset [planned_offset $group]
    report [expr {abs($built - $offset) <= $limit_offset_tolerance_ps}] \
        [format "skew group %s built at %.1f ps against %.1f planned (tolerance %.0f): %s" \
            $name $built $offset $limit_offset_tolerance_ps [dict get $group serves]]
}
set sram_times {}
dict for {pin_name time} $sinks {
    if {[string match */clk $pin_name]} {
        lappend sram_times $time
    }
}
set sram_built [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times] - $mean}]
report [expr {abs($sram_built) <= $limit_offset_tolerance_ps}] \
    [format "SRAM clock pins built at %.1f ps against 0 planned (tolerance %.0f)" $sram_built $limit_offset_tolerance_ps]

# Cell mix: standard cells without the macros, taps, fill and spare cells. Hold buffers are
# the ones that hold repair names hold<number> and the delay cells that the SRAM hold pass
# names sram_hold<number>. Free spare cells are counted apart and are
# in neither ratio; a spare that drives a net serves the function and counts as its cells.
set spare_cells 0
set spare_area 0.0
set spare_clusters [dict create]
set spares_used 0
set spare_clusters_used [dict create]
set tap_area 0.0
set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set sram_hold_cells 0
set hold_area 0.0
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [$master isFiller]} {
        continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> cluster]} {
        set used 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match TIE* [$master getName]]} {
                set used 1
            }
        }
        if {!$used} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
            dict incr spare_clusters $cluster
            continue
        }
        incr spares_used
        dict incr spare_clusters_used $cluster
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(sram_)?hold\d+$} [$inst getName] -> sram_pass]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        if {$sram_pass ne ""} {
            incr sram_hold_cells
        }
    }
}
if {$cells == 0 || $cell_area <= 0.0} {
    report 0 "no standard cells found"
    finish
}
report [expr {$hold_cells > 0}] "hold buffers found: $hold_cells, of which $sram_hold_cells from the SRAM hold pass"
report [expr {$hold_area <= $limit_hold_area_share * $cell_area}] \
    [format "hold buffers %.1f of %.1f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
        $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] [expr {100 * $limit_hold_area_share}]]
report [expr {$slvt <= $limit_slvt_share * $cells}] \
    [format "SLVT %d of %d cells, %.2f%% (limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] \
        [expr {100 * $limit_slvt_share}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "  placed utilization %.2f%%: %.1f um2 of cells and taps and %.1f um2 of SRAM in %.1f um2 of core; %d cells" \
    [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area $macro_area $core_area $cells]
puts [format "  spare cells: %d in %d clusters, %.1f um2, outside both ratios" $spare_cells [dict size $spare_clusters] $spare_area]
if {$spares_used} {
    puts [format "  spare cells used by a change: %d in %d clusters, counted as function cells" $spares_used \
        [dict size $spare_clusters_used]]
}
puts [format "  area by class: SRAM %.1f, function cells %.1f, hold buffers %.1f, spare cells %.1f, taps %.1f um2" \
    $macro_area [expr {$cell_area - $hold_area}] $hold_area $spare_area $tap_area]

finish
