# Functional ECO on the routed release database: the changed registers' fan-in cones from
# the patched netlist, placed in the gaps without moving a released cell, then routed
# incrementally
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
set prefix $::env(ECO_PREFIX)
set handle [open $::env(ECO_CONES)]
set cones [lindex [read $handle] 0]
close $handle

# Hierarchical names keep their brackets escaped in the database, as the netlist reader
# stores them; a bare bracket in a DEF component name reads as a bus index downstream
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

proc holds_state {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} [$master getName]]}
}

# Release figures before any edit, on the release's extracted parasitics
read_spef [file rootname $::env(FLOW_IN)].spef
report_corners "release database"

# Fill comes out first; the new cells take its place and the gaps are filled again at the end.
# The global router follows every edit from here on.
remove_fillers
global_route -start_incremental

# Old cones: each changed register's D pin is freed, and the logic that then drives nothing
# is swept back to the registers, ports and shared gates
set swept {}
set touched {}
set open_nets {}
foreach register [dict get $cones changed_registers] {
    set inst [find_inst [dict get $register name]]
    set pin [$inst findITerm D]
    lappend open_nets [[$pin getNet] getName]
    $pin disconnect
}
while {[llength $open_nets]} {
    set net [$block findNet [lindex $open_nets 0]]
    set open_nets [lrange $open_nets 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] > 1} {
        lappend touched [$net getName]
        continue
    }
    set driver [lindex [$net getITerms] 0]
    if {$driver ne "" && ![holds_state [$driver getInst]]} {
        set inst [$driver getInst]
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {[$pin isInputSignal] && $input ne "NULL"} {
                $pin disconnect
                lappend open_nets [$input getName]
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    } elseif {$driver ne ""} {
        lappend touched [$net getName]
        continue
    }
    odb::dbNet_destroy $net
}
puts "Swept [llength $swept] cells of the old cones"
foreach cell $swept {
    puts "  swept [lindex $cell 0] ([lindex $cell 1])"
}

# Sign-off's frozen table names the swept gates, which the release database's build fixed.
# A database built otherwise sweeps other names, and the stage stops rather than pass it on.
set swept_names [lsort [lmap cell $swept { lindex $cell 0 }]]
set listed_names [lsort $::env(ECO_SWEPT_LISTED)]
if {$swept_names ne $listed_names} {
    set unlisted [lmap name $swept_names { if {$name in $listed_names} continue; set name }]
    set unswept [lmap name $listed_names { if {$name in $swept_names} continue; set name }]
    error "the swept gates differ from the except list of the ECO's sign-off configuration:\
        swept but not listed: [join $unlisted { }]; listed but not swept: [join $unswept { }]"
}
puts "Swept gates equal the except list of the ECO's sign-off configuration"

# New cells and registers, and the nets between them
set new_insts {}
set net_of [dict create]
proc eco_net {reference} {
    global block prefix net_of
    if {[dict exists $reference net]} {
        set key "net:[dict get $reference net]"
        if {![dict exists $net_of $key]} {
            dict set net_of $key [odb::dbNet_create $block "${prefix}[string trim [dict get $reference net] _]"]
        }
        return [dict get $net_of $key]
    }
    if {[dict exists $reference register]} {
        set key "register:[dict get $reference register]:[dict get $reference pin]"
        if {![dict exists $net_of $key]} {
            dict set net_of $key [odb::dbNet_create $block "${prefix}q[dict size $net_of]"]
        }
        return [dict get $net_of $key]
    }
    if {[dict exists $reference port]} {
        set port [$block findBTerm [dict get $reference port]]
        if {$port eq "NULL"} {
            error "port [dict get $reference port] is not in the database"
        }
        return [$port getNet]
    }
    set pin [[find_inst [dict get $reference instance]] findITerm [dict get $reference pin]]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}[dict get $reference instance]_[dict get $reference pin]"]
        $pin connect $net
    }
    lappend ::touched [$net getName]
    return $net
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cell $name is not in the kit's views"
    }
    return $master
}

foreach cell [dict get $cones cells] {
    set inst [odb::dbInst_create $block [eco_master [dict get $cell cell]] "${prefix}[string trim [dict get $cell name] _]"]
    lappend new_insts $inst
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}
set new_registers {}
foreach register [dict get $cones new_registers] {
    set inst [odb::dbInst_create $block [eco_master [dict get $register cell]] [db_name [dict get $register name]]]
    lappend new_insts $inst
    lappend new_registers [list $inst [dict get $register clock_peers]]
    dict for {pin reference} [dict get $register pins] {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}
foreach register [dict get $cones changed_registers] {
    [[find_inst [dict get $register name]] findITerm D] connect [eco_net [dict get $register D]]
}

# Places: each new cell at the mean of the pins it connects to, released cells fixed
proc pin_center {pin} {
    set box [[$pin getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set places [dict create]
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {![dict exists $new_names [[$other getInst] getName]]} {
                lassign [pin_center $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs]} {
        dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name eq [$inst getName]} {
                    continue
                }
                if {[dict exists $new_names $name]} {
                    if {[dict exists $places $name]} {
                        lassign [dict get $places $name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } else {
                    lassign [pin_center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# New registers on the nearest leaf of the clock that their synthesized peers share
foreach entry $new_registers {
    lassign $entry inst peers
    lassign [dict get $places [$inst getName]] x y
    set best ""
    set best_distance 1e18
    foreach peer $peers {
        set peer_inst [find_inst $peer]
        lassign [pin_center [$peer_inst findITerm CLK]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $peer_inst
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    lappend touched [$leaf getName]
    puts [format "Clock of %s from leaf %s, %.1f um from %s" [$inst getName] [$leaf getName] \
        [expr {$best_distance / 1000.0}] [$best getName]]
}
foreach inst $new_insts {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {SIGNAL CLOCK} && [$pin getNet] eq "NULL"} {
            error "[$inst getName]/[[$pin getMTerm] getName] is left open"
        }
    }
}
global_connect

# Legal places for the new cells only: every released cell is locked meanwhile
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        lappend statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement
set moved 0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set box [$inst getBBox]
    set moved [expr {max($moved, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
}
puts [format "Placed %d new cells, the farthest %.1f um from its mean" [llength $new_insts] [expr {$moved / 1000.0}]]

# Routing of the nets whose pins changed, on the released routes of all others
set rerouted [dict create]
foreach inst $new_insts {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $name 1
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

estimate_parasitics -global_routing
report_corners "ECO cells placed, on global routes"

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
