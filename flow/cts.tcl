# Clock trees, the skew schedule and timing repair in both modes at both corners
source flow/corners.tcl
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-M6

# The platform prices clock wire at the stock flow's 51 ohm/um; our trunks run on M5 and M6.
set_wire_rc -clock -layer $wire_rc_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return NULL
}

# SRAM clock pins off the net before the tree, so that they get no macro tree of their own.
# Where each SRAM has its own clock gate, the gate's clock pin comes off instead and the
# gate keeps driving the macro.
set sram_clocks {}
set sram_branches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        if {$sram_clock_gates} {
            set gate [[driver_of [$pin getNet]] getInst]
            if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$pin getNet] getITerms]] != 2} {
                error "[$inst getName]/clk is not driven by a clock gate of its own"
            }
            set pin [$gate findITerm CLK]
        }
        set clock_root [$pin getNet]
        lappend sram_branches $pin
        $pin disconnect
    }
}
puts "SRAM clock [expr {$sram_clock_gates ? {gates} : {pins}}] taken off [$clock_root getName]: [llength $sram_branches]"

# The scan clock port reaches only the three clock muxes, and its case analysis in this
# mode keeps it from the tree and from port buffering, so it gets its buffer here.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_clk -buffer_name scan_clk_port -net_name scan_clk_port

# The core clock pin reaches one cell, its test clock mux, which placement puts near the
# registers' centre. The tree builder then buffers the long way from the west pin to the
# mux in three stages (about 90 ps) before the tree proper begins. With the mux beside
# the pin the tree starts there and that way becomes its trunk. The link clocks have no
# insertion limit, and their muxes stay where placement put them, next to the core mux,
# so that scan_clk reaches all three trees alike in shift mode.
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set loads [lsort -unique [lmap term [[[$block findBTerm core_clk] getNet] getITerms] {$term getInst}]]
if {[llength $loads] != 1} {
    error "core_clk reaches [llength $loads] cells, not its mux alone"
}
set core_mux [lindex $loads 0]
$core_mux setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$core_mux setPlacementStatus PLACED
detailed_placement
puts "Core clock mux [$core_mux getName] ([[$core_mux getMaster] getName]) placed beside core_clk"

# Trees of the core and both link clocks, in LVT buffers. The bound on skew keeps the tree
# builder from spending skew on data paths, which the schedule alone may do.
# Clock gates are copied to the leaf clusters that they gate, like the buffers there.
proc build_trees {clustering} {
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer -max_skew 30 -apply_ndr half \
        -clone_clock_gates {*}$::clock_tree_options {*}$clustering
}

# Latest late arrival at a core_clk register, with placement parasitics, and the most
# cells (buffers, the test mux and clock gates) between the core_clk pin and a register
proc latest_core_arrival {} {
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin] after the tree"
        }
        set latest [expr {max($latest, $late)}]
    }
    return $latest
}
proc tree_levels {} {
    set level 0
    set nets [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term getIoType] ne "INPUT" || ([$inst getName] ne $::core_mux_name
                        && ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]])} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            incr level
        }
        set nets $next
    }
    return $level
}

# A 0.1 um move of one sink can flip the tree builder between level counts, 11 to 37 ps
# apart at the latest sink. Where the settings list several clusterings or a budget, each
# tree is built as a trial, measured and taken back, and the one with the earliest latest
# sink is built again and kept. The kept tree is not timed again, because parasitics
# estimated at this point change the repairs that follow. It must repeat its trial's
# buffer and level counts, and its trial's latest sink must stay within the budget, or
# the stage stops here rather than at sign-off.
proc instance_count {} {
    llength [[ord::get_db_block] getInsts]
}
if {[llength $tree_clusterings] > 1 || $tree_latest_budget ne ""} {
    source $::env(FLOW_TRIAL_PROCS)
    set core_mux_name [$core_mux getName]
    set before [instance_count]
    set best_latest ""
    foreach clustering $tree_clusterings {
        trial_begin
        build_trees $clustering
        set latest [latest_core_arrival]
        set levels [tree_levels]
        set added [expr {[instance_count] - $before}]
        trial_undo
        puts [format "Core tree with clustering {%s}: %d levels, %d cells added, latest sink %.1f ps" \
            $clustering $levels $added $latest]
        if {$best_latest eq "" || $latest < $best_latest} {
            set best $clustering
            set best_latest $latest
            set best_levels $levels
            set best_added $added
        }
    }
    build_trees $best
    set levels [tree_levels]
    set added [expr {[instance_count] - $before}]
    puts [format "Core tree kept: clustering {%s}, %d levels, %d cells added, latest sink %.1f ps in its trial (%s)" \
        $best $levels $added $best_latest [expr {$tree_latest_budget eq "" ? "no budget" : "budget $tree_latest_budget ps"}]]
    if {$levels != $best_levels || $added != $best_added} {
        error "the kept tree has $levels levels and $added cells, not the $best_levels and $best_added of its trial"
    }
    if {$tree_latest_budget ne "" && $best_latest > $tree_latest_budget} {
        error [format "latest core sink %.1f ps after the tree passes the budget of %.1f ps" $best_latest $tree_latest_budget]
    }
} else {
    build_trees [lindex $tree_clusterings 0]
}

proc pin_centre_of {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Nets of a buffer tree: reached from the root through buffers and inverters alone
proc tree_nets {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach term [[lindex $found $index] getITerms] {
            set inst [$term getInst]
            if {[$term getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                }
            }
        }
    }
    return $found
}
# The core clock pin reaches its test mux through one small buffer where the settings ask
# for it. The tree builder gives the short net from the pin to the mux a root and a leaf
# buffer of its own (about 45 ps at SS) ahead of the tree proper, and the mux beside the
# pin needs neither. Sign-off wants a buffer between a port and logic, so one stays.
if {$clock_pin_drives_mux} {
    set pin_net [[$block findBTerm core_clk] getNet]
    set pin_buffers {}
    foreach net [lrange [tree_nets $pin_net] 1 end] {
        lappend pin_buffers [[[driver_of $net] getInst] getName]
    }
    if {![llength $pin_buffers]} {
        error "core_clk has no buffer between its pin and its mux"
    }
    remove_buffers {*}$pin_buffers
    set loads [lsort -unique [lmap term [$pin_net getITerms] { [$term getInst] getName }]]
    if {$loads ne [list [$core_mux getName]]} {
        error "core_clk reaches $loads after its buffers were removed, not its mux alone"
    }
    lassign [pin_centre_of core_clk] pin_x pin_y
    insert_buffer -buffer_cell $clock_pin_buffer -net [$pin_net getName] -location [list $pin_x $pin_y] \
        -buffer_name core_clk_pin -net_name core_clk_pin
    detailed_placement
    puts "Core clock pin drives [$core_mux getName] through one $clock_pin_buffer: [join $pin_buffers {, }] removed"
}

# SRAM clock pins onto the register tree, balanced to the flops. Each pin loads as much as
# 50 flops, so it gets a BUFx12f of its own beside the nearest ungated leaf buffer, fed from
# the net that feeds that leaf. A copy of the leaf's own buffer clocked the pins 14 ps late.
# A clock gate is no buffer, so its registers are not reached. An SRAM clock gate is placed
# where that BUFx12f would go, resized to drive the macro pin and its wire, and fed from the
# leaf's net or, one level up, from the net that feeds the leaf buffer's driver.
set leaves {}
foreach net [tree_nets $clock_root] {
    foreach term [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
set sram_gates {}
foreach macro_pin $sram_clocks pin $sram_branches {
    lassign [$macro_pin getAvgXY] found x y
    set best ""
    foreach net $leaves {
        lassign [[driver_of $net] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_x $leaf_x
            set best_y $leaf_y
        }
    }
    set leaf_buffer [[driver_of $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    if {$sram_clock_gates && $sram_clock_gate_feed eq "upper"} {
        set upper [[driver_of $feed] getInst]
        if {![string match BUF* [[$upper getMaster] getName]]} {
            error "leaf buffer [$leaf_buffer getName] is not fed through a buffer"
        }
        set feed [[$upper findITerm A] getNet]
    }
    $pin connect $feed
    set macro [[$macro_pin getInst] getName]
    if {$sram_clock_gates} {
        set gate [$pin getInst]
        $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_cell]
        $gate setLocation $best_x $best_y
        $gate setPlacementStatus PLACED
        lappend sram_gates [$gate getName]
    } else {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $macro/clk] \
            -location [list [expr {$best_x / double($dbu)}] [expr {$best_y / double($dbu)}]] \
            -buffer_name sram_clock -net_name sram_clock
    }
    puts [format "%s/clk fed from %s beside leaf buffer %s, %.1f um away" $macro [$feed getName] \
        [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# The port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# Clock arrival of each group against the mean of all core_clk registers, at each corner
source $::env(FLOW_SCHEDULE)
proc group_offsets {groups} {
    set offsets {}
    dict for {corner pins} [::clock_arrival::sinks core_clk] {
        set mean [::clock_arrival::mean $pins]
        set arrival {}
        dict for {pin time} $pins {
            dict set arrival [get_full_name $pin] $time
        }
        dict for {name group} $groups {
            set times {}
            foreach pattern [dict get $group registers] {
                foreach pin [get_pins -quiet $pattern/CLK] {
                    if {[dict exists $arrival [get_full_name $pin]]} {
                        lappend times [dict get $arrival [get_full_name $pin]]
                    }
                }
            }
            if {![llength $times]} {
                error "skew group $name finds no register clocked by core_clk"
            }
            dict set offsets $name $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        }
    }
    return $offsets
}

# Offset groups. On each leaf net the group's registers move to a buffer of their own, like
# the leaf's driver. An early group's buffer is fed two levels nearer the root, which takes
# one stage off their clock path, and a group that then lies too early is trimmed by a
# BUFx2 on its tap nets. A late group's buffer hangs on the leaf net itself, one stage more,
# and a group that then lies too early gets a second stage of BUFx2.
dict for {name group} $skew_groups {
    set offset [dict get $group offset]
    if {abs($offset) > $skew_offset_limit} {
        error "skew group $name: offset $offset ps lies beyond $skew_offset_limit ps"
    }
    if {$offset == 0} {
        continue
    }
    set by_leaf {}
    foreach pattern [dict get $group registers] {
        foreach pin [get_pins $pattern/CLK] {
            set term [$block findITerm [get_full_name $pin]]
            dict lappend by_leaf [[$term getNet] getName] $term
        }
    }
    set taps {}
    dict for {leaf terms} $by_leaf {
        set leaf_buffer [[driver_of [$block findNet $leaf]] getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
            error "skew group $name: leaf $leaf is not driven by a buffer"
        }
        if {$offset < 0} {
            set upper [[driver_of [[$leaf_buffer findITerm A] getNet]] getInst]
            if {![string match BUF* [[$upper getMaster] getName]]} {
                error "skew group $name: leaf $leaf is not fed through two buffers"
            }
            set feed [[$upper findITerm A] getNet]
        } else {
            set feed [$block findNet $leaf]
        }
        set names {}
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            $term disconnect
            $term connect $feed
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            lappend names "[[$term getInst] getName]/CLK"
        }
        set centre [list [expr {$sum_x / [llength $terms] / double($dbu)}] [expr {$sum_y / [llength $terms] / double($dbu)}]]
        set tap [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $names] \
            -location $centre -buffer_name skew_$name -net_name skew_$name]
        lappend taps $names
    }
    detailed_placement
    estimate_parasitics -placement
    set built [dict get [group_offsets [dict create $name $group]] $name slow]
    puts [format "Skew group %s: %d registers on %d taps, %.1f ps against %.1f planned" $name \
        [llength [join [dict values $by_leaf]]] [llength $taps] $built $offset]
    if {$built < $offset - $skew_offset_tolerance || ($offset > 0 && $built < $offset - $skew_offset_tolerance / 2)} {
        foreach names $taps {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $names] \
                -buffer_name skew_${name}_trim -net_name skew_${name}_trim
        }
        detailed_placement
        estimate_parasitics -placement
        set built [dict get [group_offsets [dict create $name $group]] $name slow]
        puts [format "Skew group %s trimmed: %.1f ps against %.1f planned" $name $built $offset]
    }
}

# SRAM clock pins against the same mean: the timer's arrival, midway between early and late
proc sram_offsets {pins} {
    set offsets {}
    dict for {corner sinks} [::clock_arrival::sinks core_clk] {
        set times {}
        foreach pin $pins {
            set name "[[$pin getInst] getName]/clk"
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
            if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
        dict set offsets $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [::clock_arrival::mean $sinks]}]
    }
    return $offsets
}
proc report_schedule {groups sram_pins} {
    puts "Skew schedule of core_clk: planned and built offsets (ps)"
    dict for {name corners} [group_offsets $groups] {
        set group [dict get $groups $name]
        set fast_plan [expr {[dict exists $group offset_fast] ? [dict get $group offset_fast] : [dict get $group offset]}]
        puts [format "  %-13s planned %5.1f / %5.1f  slow %6.1f  fast %6.1f  %s" $name [dict get $group offset] \
            $fast_plan [dict get $corners slow] [dict get $corners fast] [dict get $group serves]]
    }
    set corners [sram_offsets $sram_pins]
    puts [format "  %-13s planned %5.1f / %5.1f  slow %6.1f  fast %6.1f  %s" sram_clocks 0 0 \
        [dict get $corners slow] [dict get $corners fast] "SRAM clock pins, balanced to the flops"]
}
report_schedule $skew_groups $sram_clocks

# Clock-gating setup and hold at each SRAM gate's enable, at both corners
proc report_sram_gates {gates} {
    if {![llength $gates]} {
        return
    }
    puts "SRAM clock gates: enable slack (ps), setup and hold at the slow and the fast corner"
    foreach gate $gates {
        set slacks {}
        foreach scene {slow fast} {
            foreach delay {max min} {
                set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to [get_pins $gate/ENA] -group_path_count 1] 0]
                lappend slacks [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
            }
        }
        puts [format "  %-38s %-22s setup %7s / %7s  hold %7s / %7s" $gate \
            [[[[ord::get_db_block] findInst $gate] getMaster] getName] {*}[lmap {i} {0 2 1 3} {lindex $slacks $i}]]
    }
}
report_sram_gates $sram_gates

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_corners "after the clock tree"

# Setup first, then hold with a margin for routing. Hold repair gives way to setup.
repair_timing -setup -setup_margin 10
report_corners "after setup repair"
set names {}
foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
}
# Hold repair alone may use the kit's RVT delay cells, which the dont_use list bars
# elsewhere. They gave a third less hold-buffer area than BUFx2 and BUFx4.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells

# SRAM inputs first, where the settings ask for it. A hold miss at an address or enable pin
# comes from a short branch (read pointer or write stage into the pin's mux), while the read
# decision reaches the same pin through the mux select. A delay cell at the pin would sit on
# both, so each one goes on the input of the short path that has the most setup slack.
# Pins with setup slack to spare (the write data) are left to hold repair.
if {$sram_hold_on_short_side} {
    set inserted 0
    set unmended {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk" || [$term getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            set pin_setup [get_property $pin slack_max]
            if {![string is double -strict $pin_setup] || $pin_setup >= $sram_hold_setup_reserve} {
                continue
            }
            for {set round 0} {$round < $sram_hold_rounds} {incr round} {
                set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
                if {$path_end eq "" || [get_property $path_end slack] >= $sram_hold_margin} {
                    break
                }
                set best ""
                set best_slack ""
                foreach point [get_property $path_end points] {
                    set load [get_property $point pin]
                    if {[get_property $load is_port] || [get_property $load direction] ne "input"} {
                        continue
                    }
                    set setup [get_property $load slack_max]
                    if {[string is double -strict $setup] && ($best eq "" || $setup > $best_slack)} {
                        set best $load
                        set best_slack $setup
                    }
                }
                if {$best eq "" || $best_slack < $sram_hold_setup_reserve} {
                    lappend unmended [get_full_name $pin]
                    break
                }
                insert_buffer -buffer_cell $sram_hold_cell -load_pins $best -buffer_name sram_hold -net_name sram_hold
                incr inserted
            }
        }
    }
    puts "SRAM inputs: $inserted delay cells on short branches, [llength $unmended] pins left to hold repair"
    report_corners "after SRAM hold on the short side"
}

repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "Hold repair: %d buffers, %.1f um2" $hold_buffers $hold_area]

# Timing repair sizes every cell for slack and area. The scan enable is a constant in both
# modes, so its tree has no slew in the timer and repair shrank its drivers past the slew
# limit (an INVx1 on 84 um of wire). Slew and capacitance are repaired after it, with the
# scan enable let go for the moment so that its tree is seen.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corners "after repair and legalization"
report_schedule $skew_groups $sram_clocks
report_sram_gates $sram_gates
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# The scan enable keeps its buffer tree through the repairs
set scan_nets [tree_nets [$block findNet scan_en]]
set widest 0
foreach net $scan_nets {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
puts "scan_en: [expr {[llength $scan_nets] - 1}] buffers in its tree, at most $widest loads a net"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -path_group core_clk -fields {fanout slew} -digits 1
report_design_area

write_db $::env(FLOW_OUT)
