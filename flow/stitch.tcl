# Scan chains: the scan flops of each clock domain, stitched by location after placement
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each domain, named by the clock port at the root of its tree
set domain_chains [dict create core_clk {} lnk0_clk {16 17} lnk1_clk {18 19}]
for {set chain 0} {$chain < 16} {incr chain} {
    dict lappend domain_chains core_clk $chain
}

# Scheduled clock offsets of the skew groups (ps, negative is early). Within a domain the
# flops are stitched in descending order of offset, so no scan hop captures later than it
# launches. Registers outside every group stay at zero.
source $::env(FLOW_SCHEDULE)
set offset_groups {}
dict for {group entry} $skew_groups {
    foreach pattern [dict get $entry registers] {
        lappend offset_groups $pattern [dict get $entry offset]
    }
}
proc offset_of {inst} {
    set name [$inst getName]
    foreach {pattern offset} $::offset_groups {
        if {[string match $pattern $name]} {
            return $offset
        }
    }
    return 0
}

# Synchronizer flops stay off the ends of the chains. A chain that ends on a first stage
# gives that stage a load outside its synchronizer, which the crossing check refuses.
set synchronizer_flops {*_sync.stage1* *_sync.stage2* *_reset.retime1* *_reset.retime2*}
proc is_synchronizer {inst} {
    foreach pattern $::synchronizer_flops {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Clock domain of each scan flop: the functional clock port whose tree reaches its clock
# pin through the test clock mux, buffers and the clock pins of the clock gates
set domain_of [dict create]
foreach clock [dict keys $domain_chains] {
    set nets [list [[$block findBTerm $clock] getNet]]
    set visited [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]]} {
                if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                    dict lappend domain_of $inst $clock
                }
            } elseif {![$master isBlock] && ![regexp {^(DFF|DHL|DLL)} [$master getName]]
                      && (![string match ICG* [$master getName]] || [[$term getMTerm] getSigType] eq "CLOCK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}

# Scan flops of each domain at their placed centres
set flops [dict create]
foreach clock [dict keys $domain_chains] {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![dict exists $domain_of $inst] || [llength [dict get $domain_of $inst]] != 1} {
        error "scan flop [$inst getName] has no single functional clock"
    }
    set box [$inst getBBox]
    dict lappend flops [dict get $domain_of $inst] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bins two rows high, each bin run in the other direction (lsort is
# stable, so the second sort keeps the order of the first within a bin)
set bin_height [expr {round(2 * $row_height * $dbu)}]
proc serpentine {points northward} {
    set keyed {}
    foreach point $points {
        lassign $point x y
        set bin [expr {$y / $::bin_height}]
        lappend keyed [list [expr {$northward ? $bin : -$bin}] [expr {$bin % 2 ? -$x : $x}] $point]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

# A chain takes one strip of its domain, runs north on one half of the strip and back
# south on the other, so both ends lie at the south, where the test pins are
proc strip_order {points start_west} {
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    if {$start_west} {
        return [concat [serpentine $west 1] [serpentine $east 0]]
    }
    return [concat [serpentine $east 1] [serpentine $west 0]]
}

# Flops by the clock gate that drives them, or by the tree for ungated flops. Each gate's
# flops run together, gates in the strip's order of their centres, so that most scan
# hops launch and capture on one gated branch.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            return [[$term getInst] getName]
        }
    }
    return ""
}
proc gate_order {points start_west} {
    set by_gate [dict create]
    foreach point $points {
        dict lappend by_gate [gate_of [lindex $point 2]] $point
    }
    set centres {}
    dict for {gate members} $by_gate {
        set x 0
        set y 0
        foreach point $members {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $gate]
    }
    set order {}
    foreach centre [strip_order $centres $start_west] {
        lappend order {*}[serpentine [dict get $by_gate [lindex $centre 2]] 1]
    }
    return $order
}

# Strips of equal count, west to east, go to the chains of the domain in number order.
# Each chain then runs north on the west half of its strip and back south on the east
# half, and its pins are placed below its two ends.
set chains [dict create]
dict for {clock numbers} $domain_chains {
    set points [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $points]
    set count [llength $numbers]
    for {set strip 0} {$strip < $count} {incr strip} {
        set chain [lindex $numbers $strip]
        set start_west 1
        set groups [dict create]
        foreach point [lrange $points [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]] {
            dict lappend groups [offset_of [lindex $point 2]] $point
        }
        set order {}
        foreach offset [lsort -integer -decreasing [dict keys $groups]] {
            if {$scan_order_by_gate} {
                lappend order {*}[lmap point [gate_order [dict get $groups $offset] $start_west] {lindex $point 2}]
            } else {
                lappend order {*}[lmap point [strip_order [dict get $groups $offset] $start_west] {lindex $point 2}]
            }
        }

        # A synchronizer flop at an end trades places with the nearest plain flop of
        # the same offset
        foreach {end step} {0 1 end -1} {
            set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
            set flop [lindex $order $index]
            if {![is_synchronizer $flop]} {
                continue
            }
            set other $index
            while {1} {
                incr other $step
                if {$other < 0 || $other >= [llength $order]} {
                    error "chain $chain has no plain flop to end on"
                }
                set candidate [lindex $order $other]
                if {![is_synchronizer $candidate] && [offset_of $candidate] == [offset_of $flop]} {
                    break
                }
            }
            set order [lreplace $order $other $other]
            set order [linsert $order [expr {$step > 0 ? 0 : "end"}] $candidate]
        }
        dict set chains $chain $order
    }
}

# Scan pins on the south edge below the ends of their chains, on the pin layer's tracks.
# Pins that would fall closer than the spacing below move east to the next free place.
set pin_layer [lindex $pin_ver_layers 0]
set pin_track [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridX]
set pin_spacing [expr {round(1.0 * $dbu)}]
proc pin_size {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {[$box dx] / double($::dbu)}] [expr {[$box dy] / double($::dbu)}]
}
proc free_track {x} {
    set core $::core
    set index [lsearch -sorted -integer -bisect $::pin_track $x]
    set index [expr {max(0, $index)}]
    while {$index < [llength $::pin_track]} {
        set track [lindex $::pin_track $index]
        set near 0
        foreach used $::used_tracks {
            if {abs($used - $track) < $::pin_spacing} {
                set near 1
                break
            }
        }
        if {!$near && $track >= [$core xMin] && $track <= [$core xMax]} {
            lappend ::used_tracks $track
            return $track
        }
        incr index
    }
    error "no free $::pin_layer track on the south edge east of $x"
}
set core [$block getCoreArea]
set used_tracks {}
foreach name {scan_clk scan_en test_mode} {
    lappend used_tracks [lindex [pin_centre $name] 0]
}
# A speed grade keeps the scan pins that it took from the released layout
foreach chain [expr {$::env(FLOW_PINS_FROM) eq "" ? [lsort -integer [dict keys $chains]] : {}}] {
    set order [dict get $chains $chain]
    foreach {port flop} [list scan_in\[$chain\] [lindex $order 0] scan_out\[$chain\] [lindex $order end]] {
        set box [$flop getBBox]
        set x [free_track [expr {([$box xMin] + [$box xMax]) / 2}]]
        lassign [pin_size $port] width height
        place_pin -pin_name $port -layer $pin_layer -location [list [expr {$x / double($dbu)}] [expr {$height / 2}]] \
            -pin_size [list $width $height] -force_to_die_boundary
    }
}

# Port cells sit at their pins until legalization
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
proc place_at_pin {inst port} {
    lassign [pin_centre $port] x
    set core $::core
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $::site_dbu * $::site_dbu}]
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
}

# The tie of a scan output goes, with whatever fed only that tie
proc remove_drivers {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
            error "[$net getName] is driven by [$inst getName], not by a tie"
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach pin [$input getITerms] {
                if {[$pin isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                remove_drivers $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Stitch: scan_in, a buffer, the flops from QN to SI, and a driver on scan_out. Each flop
# passes its scan input to QN inverted, so a chain of odd length ends on an inverter and
# every chain shifts its data unchanged from scan_in to scan_out.
set stitched 0
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set port_in [$block findBTerm scan_in\[$chain\]]
    set port_out [$block findBTerm scan_out\[$chain\]]

    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$port_in getNet]
    [$buffer findITerm Y] connect $buffered
    place_at_pin $buffer scan_in\[$chain\]

    set previous $buffered
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr stitched
    }

    set out_net [$port_out getNet]
    remove_drivers $out_net
    if {[llength [$out_net getITerms]]} {
        error "scan_out\[$chain\] has other loads"
    }
    set inverting [expr {[llength $order] % 2}]
    set driver [odb::dbInst_create $block [expr {$inverting ? $inverter_master : $buffer_master}] scan_out_driver_$chain]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    place_at_pin $driver scan_out\[$chain\]
}
if {$stitched != [llength [dict keys $domain_of]]} {
    error "$stitched flops stitched of [llength [dict keys $domain_of]]"
}

# Long scan hops and the new port nets get their repairs, then legal places
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
global_connect

# Chains as stitched
set chain_file [file rootname $::env(FLOW_OUT)].chains
set out [open $chain_file w]
puts $out "# chain\tclock\tposition\tinstance"
puts "Scan chains"
puts [format "  %5s  %-8s  %6s  %5s  %9s  %-44s  %s" chain clock flops early wire_um first last]
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set clock [dict get $domain_of [lindex $order 0]]
    set early 0
    set wire 0
    set previous [pin_centre scan_in\[$chain\]]
    set position 0
    foreach flop $order {
        if {[offset_of $flop] < 0} {
            incr early
        }
        set box [$flop getBBox]
        set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
        puts $out "$chain\t$clock\t$position\t[$flop getName]"
        incr position
    }
    set here [pin_centre scan_out\[$chain\]]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    puts [format "  %5d  %-8s  %6d  %5d  %9.0f  %-44s  %s" $chain $clock [llength $order] $early \
        [expr {$wire / double($dbu)}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $out
puts ""

# Scan enable tree: buffers and inverters between the pin and the scan flops, its widest
# net, and the scan flops that it reaches uninverted
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set cells 0
set widest 0
set reached 0
set gates_reached 0
while {[llength $nets]} {
    lassign [lindex $nets end] net inverted
    set nets [lreplace $nets end end]
    set loads 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        incr loads
        set inst [$term getInst]
        if {[regexp {^(?:CK)?(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
            incr cells
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        } elseif {[[$term getMTerm] getName] eq "SE" && !$inverted} {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                incr gates_reached
            } else {
                incr reached
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "Scan enable: $cells buffers and inverters, widest net $widest loads, $reached scan flops and $gates_reached clock gates reached"
if {$reached != $stitched} {
    error "scan_en reaches $reached of $stitched scan flops through its tree"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
