# Placed design and layout settings against the floorplan and scan targets of the plan
source flow/load.tcl
read_def $::env(CHECK_DEF)

# Targets
set target_aspect 1.3
set target_utilization 0.52
set target_reserved_every 3
set target_top_layer M7
set target_power_layers {M8 M9}
set target_pin_layers {M4 M5 M6}
set max_placed_utilization 0.70

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc report {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc listed {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 2] {; }]" : ""}
}
proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# Settings of the flow
report [expr {$max_route_layer eq $target_top_layer}] "signal routing ends at $max_route_layer (target $target_top_layer)"
report [expr {$power_layers eq $target_power_layers}] "power mesh on $power_layers (target $target_power_layers)"
report [expr {$m7_reserved_every == $target_reserved_every}] "one M7 track in $m7_reserved_every reserved (target one in $target_reserved_every)"
# A derivative gives its outline outright, under its die area goal
set derivative [info exists core_rows]
set target_die_area 28000.0
if {!$derivative} {
    report [expr {$start_utilization == $target_utilization && $aspect_ratio == $target_aspect}] \
        "outline sized at [expr {100 * $start_utilization}]% and $aspect_ratio:1 (target [expr {100 * $target_utilization}]% and $target_aspect:1)"
}

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - $target_aspect) <= 0.02 * $target_aspect}] \
    [format "core %.2f x %.2f um, %.0f um2, %.3f:1 wider east-west (target %.1f:1)" $core_width $core_height $core_area $aspect $target_aspect]
if {$derivative} {
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    report [expr {$die_area <= $target_die_area}] \
        [format "die %.3f x %.3f um, %.0f um2 (at most %.0f um2)" [um [$die dx]] [um [$die dy]] $die_area $target_die_area]
} else {
    set sized [expr {($first_cell_area + $sram_area) / $core_area}]
    report [expr {abs($sized - $target_utilization) <= 0.005}] \
        [format "starting utilization %.1f%% from %.0f um2 of cells and %.0f um2 of SRAM (target %.0f%%)" \
            [expr {100 * $sized}] $first_cell_area $sram_area [expr {100 * $target_utilization}]]
}

# Utilization as placed, without the fill of a routed layout
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
report [expr {$placed <= $max_placed_utilization}] \
    [format "placed utilization %.1f%%: %.0f um2 of cells and taps, %.0f um2 of SRAM (at most %.0f%%)" \
        [expr {100 * $placed}] $cell_area $macro_area [expr {100 * $max_placed_utilization}]]

# SRAM row flush with the north edge of the core, every pin edge facing a channel
set pairs [dict create]
foreach inst $macros {
    set path [split [$inst getName] .]
    dict lappend pairs [join [lrange $path 0 end-2] .] $inst
}
report [expr {[llength $macros] == $sram_count && [dict size $pairs] == 4}] "[llength $macros] SRAMs in [dict size $pairs] channels (target $sram_count in 4)"
if {$sram_arrangement eq "pairs"} {
    set order {}
    dict for {channel banks} $pairs {
        set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
        lappend order [list [[[lindex $banks 0] getBBox] xMin] $channel $banks]
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry x channel banks
        if {[llength $banks] != 2} {
            report 0 "$channel holds [llength $banks] SRAMs"
            continue
        }
        lassign $banks west east
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        report [expr {[$west getOrient] eq "R180" && [$east getOrient] eq "MX"}] \
            "$channel: west bank [$west getOrient], east bank [$east getOrient] (target R180 and MX)"
        report [expr {[$west_box yMax] == [$core yMax] && [$east_box yMax] == [$core yMax]}] "$channel: both banks flush with the core's north edge"
        set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$channel_width eq "fill"} {
            set channel_width [expr {floor(($core_width - 8 * $sram_width) / 4 * $dbu) / double($dbu)}]
        }
        report [expr {abs($gap - $channel_width) < 0.001}] [format "%s: channel %.2f um wide (setting %.2f)" $channel $gap $channel_width]
        # Pins face the channel, address and control at its bottom
        set west_pin [[$west findITerm addr_in\[0\]] getBBox]
        set east_pin [[$east findITerm addr_in\[0\]] getBBox]
        report [expr {[$west_pin xMax] == [$west_box xMax] && [$east_pin xMin] == [$east_box xMin]
            && [$west_pin yMin] < ([$west_box yMin] + [$west_box yMax]) / 2
            && [$east_pin yMin] < ([$east_box yMin] + [$east_box yMax]) / 2}] \
            "$channel: both pin edges face the channel, address pins at the bottom"
        if {$previous ne ""} {
            report [expr {[$previous xMax] == [$west_box xMin]}] "$channel: its back abuts the pair to the west"
        }
        set previous $east_box
    }
} else {
    # One macro per channel, west to east in channel order. A row turns every macro MX
    # with its channel on the west; shared channels lie between an R180 and an MX macro.
    # The row is centred to the nanometre, so its gaps may differ from the setting by a few.
    set gaps [expr {$sram_arrangement eq "shared" ? 2 : 4}]
    if {$channel_width eq "fill"} {
        set channel_width [expr {floor(($core_width - $sram_count * $sram_width) / $gaps * $dbu) / double($dbu)}]
    }
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    set channels [lsort -dictionary [dict keys $pairs]]
    set edge [$core xMin]
    foreach inst $row channel $channels index {0 1 2 3} {
        set box [$inst getBBox]
        set name [$inst getName]
        report [string match "$channel.*" $name] "$name stands in the place of $channel"
        set want [expr {$sram_arrangement eq "row" || $index % 2 ? "MX" : "R180"}]
        report [expr {[$inst getOrient] eq $want}] "$name: [$inst getOrient] (target $want)"
        report [expr {[$box yMax] == [$core yMax]}] "$name flush with the core's north edge"
        set gap [um [expr {[$box xMin] - $edge}]]
        set want_gap [expr {$sram_arrangement eq "row" || $index % 2 ? $channel_width : 0.0}]
        report [expr {abs($gap - $want_gap) < 0.005}] [format "%s: %.2f um from its west neighbour (setting %.2f)" $name $gap $want_gap]
        set pin [[$inst findITerm addr_in\[0\]] getBBox]
        set facing [expr {$want eq "MX" ? [$pin xMin] == [$box xMin] : [$pin xMax] == [$box xMax]}]
        report [expr {$facing && [$pin yMin] < ([$box yMin] + [$box yMax]) / 2}] "$name: pin edge faces its channel, address pins at the bottom"
        set edge [$box xMax]
    }
    report [expr {[um [expr {[$core xMax] - $edge}]] < 0.005}] [format "SRAM row ends %.3f um from the core's east edge" [um [expr {[$core xMax] - $edge}]]]
}

# Keep-outs: no row and no cell within the halo of an SRAM
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
set intruders {}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [box_of [$row getBBox]] $keepout]} {
            lappend intruders "row [$row getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach keepout $keepouts {
        if {[overlaps [box_of [$inst getBBox]] $keepout]} {
            lappend intruders [$inst getName]
        }
    }
}
report [expr {![llength $intruders]}] "no row or cell within $macro_halo um of an SRAM ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

# Pins
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set sides [list west $west_pins east $east_port0_pins east $east_port1_pins south $south_pins]
set east_heights [dict create 0 {} 1 {}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr counted
    set want ""
    set port ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
                set port [expr {$patterns eq $east_port0_pins ? 0 : ($patterns eq $east_port1_pins ? 1 : "")}]
            }
        }
    }
    set edges [port_edge $bterm]
    set layers [lsort -unique [lmap pin [$bterm getBPins] {lmap box [$pin getBoxes] {[$box getTechLayer] getName}}]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$want eq "" || $edges ne $want} {
        lappend misplaced "$name on [expr {$edges eq "" ? "no edge" : $edges}], not [expr {$want eq "" ? "any" : $want}]"
    } elseif {!$pin_remap && !$derivative && (($port eq "0" && $y >= $middle) || ($port eq "1" && $y < $middle))} {
        lappend misplaced "$name in the wrong half of the east edge for port $port"
    } elseif {[llength [lindex $layers 0]] != 1 || [lindex $layers 0 0] ni $target_pin_layers} {
        lappend misplaced "$name on [join $layers], not on [join $target_pin_layers]"
    }
    if {$port ne ""} {
        dict lappend east_heights $port $y
    }
}
# Remapped pins keep the two ports apart: port 0 wholly below port 1. A derivative on the
# smaller outline keeps the pins that its first release remapped.
if {$pin_remap || $derivative} {
    set port0_top [tcl::mathfunc::max {*}[dict get $east_heights 0]]
    set port1_bottom [tcl::mathfunc::min {*}[dict get $east_heights 1]]
    if {$port0_top >= $port1_bottom} {
        lappend misplaced "port 0's pins reach [um $port0_top] um, above port 1's lowest at [um $port1_bottom] um"
    }
}
report [expr {![llength $misplaced]}] "$counted signal pins on their edges and layers[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Metal of a routed net as {layer xMin xMax}, the layers of its vias included
proc wire_shapes {wire} {
    set shapes {}
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    set shape [odb::dbShape]
    while {[$walker next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape xMax]]
            continue
        }
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set origin [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        foreach box [$via getBoxes] {
            lappend shapes [list [$box getTechLayer] [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
        }
    }
    return $shapes
}

# Routing layers: signal metal up to the top routing layer, supplies on their own layers
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        set layer [lindex $shape 0]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
report [expr {![llength $high]}] "no signal metal above $target_top_layer ([llength $high] nets)"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
report [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq [lindex $target_power_layers end]}] \
    "supply pins on [join [lsort -unique $supply_pins]] (target [lindex $target_power_layers end])"

# M7 reservation: an obstruction on each reserved track, and none of our metal within
# a wire and a spacing of it
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set width [$m7 getWidth]
set band [expr {$width / 2 + [$m7 getSpacing]}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {$index % $target_reserved_every == $m7_reserved_phase} {
        lappend reserved [lindex $tracks $index]
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx]
    }
}
set open 0
foreach track $reserved {
    if {![dict exists $blocked $track] || [dict get $blocked $track] < $width} {
        incr open
    }
}
report [expr {!$open && [llength $reserved]}] "[llength $reserved] of [llength $tracks] M7 tracks reserved by obstructions over the die ($open left open)"

set m7_shapes {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] eq $m7} {
                        lappend m7_shapes [list [$net getName] [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$net getName] [$box xMin] [$box xMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x1 x2
            if {$layer eq $m7} {
                lappend m7_shapes [list [$net getName] $x1 $x2]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$bterm getName] [$box xMin] [$box xMax]]
            }
        }
    }
}
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set intruding {}
set wide 0
foreach shape $m7_shapes {
    lassign $shape name x1 x2
    if {$x2 - $x1 > $width} {
        incr wide
    }
    set index [expr {int(floor(double($x1 - $first) / $pitch)) - 1}]
    foreach step {0 1 2 3} {
        set track [expr {$first + ($index + $step) * $pitch}]
        if {($index + $step) % $target_reserved_every == $m7_reserved_phase && $x1 < $track + $band && $x2 > $track - $band} {
            lappend intruding $name
            break
        }
    }
}
report [expr {![llength $intruding]}] "[llength $m7_shapes] M7 shapes of the block clear of the reserved tracks ([llength $intruding] intrude)"
report [expr {!$wide}] "M7 supply stacks one track wide ($wide wider)"

# M5 straps lie under free M7 tracks, so that the stacks above them stand on free tracks
set m5 [$tech findLayer M5]
set under 0
set straps 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box dy] < [$box dx]} {
                continue
            }
            incr straps
            foreach track $reserved {
                if {[$box xMin] < $track + $width / 2 && [$box xMax] > $track - $width / 2} {
                    incr under
                    break
                }
            }
        }
    }
}
report [expr {$straps && !$under}] "$straps M5 straps, $under of them under a reserved M7 track"

# Spare cells: clusters of the planned mix, fixed, inputs on their own tie, outputs open,
# about 2% of the function cells' area, and a cluster near every register. A spare that a
# metal-only change has taken drives a net: it counts as a function cell, and the share and
# reach are those of the spares left free.
set target_spare_share {0.015 0.025}
set target_spare_reach 16.0
if {[llength $spare_mix]} {
    set want [dict create tie 1]
    foreach {master count kind} $spare_mix {
        dict set want $master $count
    }
    dict set want $spare_tie 1
    dict unset want tie
    proc spare_used {inst} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$inst getMaster] getName] ne $::spare_tie} {
                return 1
            }
        }
        return 0
    }
    set used {}
    set clusters [dict create]
    set function_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master || [$master isFiller] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
            if {[spare_used $inst]} {
                lappend used $inst
                set function_area [expr {$function_area + $area}]
            } else {
                set spare_area [expr {$spare_area + $area}]
            }
        } else {
            set function_area [expr {$function_area + $area}]
        }
    }
    set wrong_mix {}
    set loose {}
    set centres {}
    dict for {cluster cells} $clusters {
        set mix [dict create]
        set tie_net ""
        foreach inst $cells {
            dict incr mix [[$inst getMaster] getName]
            if {[[$inst getMaster] getName] eq $spare_tie} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        set tie_net [$term getNet]
                    }
                }
            }
        }
        if {[lsort -stride 2 [dict get $mix]] ne [lsort -stride 2 [dict get $want]]} {
            lappend wrong_mix "$cluster holds [dict get $mix]"
        }
        set x1 ""
        set free 0
        foreach inst $cells {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend loose "[$inst getName] is [$inst getPlacementStatus]"
            }
            if {$inst in $used} {
                continue
            }
            if {[[$inst getMaster] getName] ne $spare_tie} {
                incr free
            }
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$term getNet]
                if {[$term isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
                    lappend loose "[$inst getName]/[[$term getMTerm] getName] is not on its cluster's tie"
                } elseif {[$term isOutputSignal] && [[$inst getMaster] getName] ne $spare_tie && $net ne "NULL"} {
                    lappend loose "[$inst getName]/[[$term getMTerm] getName] drives [$net getName]"
                }
            }
            set box [$inst getBBox]
            if {$x1 eq ""} {
                lassign [box_of $box] x1 y1 x2 y2
            } else {
                set x1 [expr {min($x1, [$box xMin])}]
                set y1 [expr {min($y1, [$box yMin])}]
                set x2 [expr {max($x2, [$box xMax])}]
                set y2 [expr {max($y2, [$box yMax])}]
            }
        }
        if {$free} {
            lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
    }
    set share [expr {$function_area > 0 ? $spare_area / $function_area : 0}]
    report [expr {[dict size $clusters] && $share >= [lindex $target_spare_share 0] && $share <= [lindex $target_spare_share 1]}] \
        [format "%d spare clusters, %.1f um2, %.2f%% of %.0f um2 of function cells (target %.1f%% to %.1f%%)" [dict size $clusters] \
            $spare_area [expr {100 * $share}] $function_area [expr {100 * [lindex $target_spare_share 0]}] [expr {100 * [lindex $target_spare_share 1]}]]
    report [expr {![llength $wrong_mix]}] "every spare cluster holds the planned mix ([llength $wrong_mix] differ[listed $wrong_mix])"
    report [expr {![llength $loose]}] "spare cells fixed, free ones with inputs tied and outputs open ([llength $loose] not[listed $loose])"
    set used_clusters [lsort -unique [lmap inst $used { regsub {^(spare_r\d+_c\d+)_.*} [$inst getName] {\1} }]]
    puts [format "  spare cells used by a change: %d in %d clusters%s; %d clusters keep a free cell" [llength $used] \
        [llength $used_clusters] [expr {[llength $used] ? " ([join $used_clusters {, }])" : ""}] [llength $centres]]

    # Registers against the nearest cluster centre, in Manhattan distance
    set farthest 0
    set far_name ""
    set reach [expr {round($target_spare_reach * $dbu)}]
    set beyond 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > $reach} {
            incr beyond
        }
        if {$nearest ne "" && $nearest > $farthest} {
            set farthest $nearest
            set far_name [$inst getName]
        }
    }
    report [expr {[llength $centres] && !$beyond}] \
        [format "every register within %.1f um of a spare cluster with a free cell (farthest %.1f um, %s; %d beyond)" \
            $target_spare_reach [um $farthest] $far_name $beyond]
}

# Scan: every flop with a scan twin swapped, scan enable on every scan flop
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF\w+)_ASAP7} $name -> kind] && [dict exists $scan_twins $kind]} {
        incr plain
    } elseif {[string match SDF* $name] && ![string match spare_* [$inst getName]]} {
        lappend scan_flops $inst
    }
}
report [expr {!$plain && [llength $scan_flops]}] "[llength $scan_flops] scan flops, $plain flops left without their scan twin"
proc driver_of {net} {
    # The input port or cell pin that drives a net through buffers and inverters, and
    # whether it arrives inverted
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $cell -> kind]} {
            return [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $inverted]
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}
set off_enable 0
foreach flop $scan_flops {
    if {[driver_of [[$flop findITerm SE] getNet]] ne {scan_en 0}} {
        incr off_enable
    }
}
report [expr {!$off_enable}] "scan enable reaches every scan flop from scan_en ($off_enable do not)"

# Chain targets: twenty chains, each domain's chains by number
set target_domains {core_clk {0 15} lnk0_clk {16 17} lnk1_clk {18 19}}
set target_first_stages {*_sync.stage1* *_reset.meta*}

# Clock domain of each scan flop, from the functional clock port that reaches its clock pin
# through buffers, the test clock mux and the clock pins of the clock gates
set domain_of [dict create]
foreach {clock numbers} $target_domains {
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
                    dict lappend domain_of [$inst getName] $clock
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

# Scheduled offsets, which may only fall along a chain
source $::env(CHECK_SCHEDULE)
proc offset_of {name} {
    dict for {group entry} $::skew_groups {
        foreach pattern [dict get $entry registers] {
            if {[string match $pattern $name]} {
                return [dict get $entry offset]
            }
        }
    }
    return 0
}

# Each chain traced back from its scan_out through QN to SI, to the scan_in it starts at
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> side number]} {
        lappend ports $side$number
    }
}
set numbers {}
foreach {clock range} $target_domains {
    lassign $range low high
    for {set number $low} {$number <= $high} {incr number} {
        lappend numbers $number
        dict set want_domain $number $clock
    }
}
set expected [lsort [concat [lmap number $numbers {string cat in $number}] [lmap number $numbers {string cat out $number}]]]
report [expr {[lsort $ports] eq $expected}] "[expr {[llength $ports] / 2}] scan_in and scan_out pairs (target [llength $numbers])"

set on_chain [dict create]
set lengths [dict create]
set broken {}
set wrong_domain {}
set inverting {}
set end_on_first_stage {}
set rising {}
foreach number $numbers {
    set port [$block findBTerm scan_out\[$number\]]
    if {$port eq "NULL"} {
        lappend broken "scan_out\[$number\] missing"
        continue
    }
    set source [driver_of [$port getNet]]
    set chain {}
    set inversions 0
    while {[llength $source] && [regexp {^(.*)/QN$} [lindex $source 0] -> name]} {
        set flop [$block findInst $name]
        if {[dict exists $on_chain $name] || ![string match SDF* [[$flop getMaster] getName]]} {
            break
        }
        dict set on_chain $name $number
        lappend chain $name
        incr inversions [expr {1 + [lindex $source 1]}]
        set source [driver_of [[$flop findITerm SI] getNet]]
    }
    set chain [lreverse $chain]
    if {[lindex $source 0] ne "scan_in\[$number\]"} {
        lappend broken "chain $number reaches [expr {[llength $source] ? [lindex $source 0] : "nothing"}] after [llength $chain] flops"
        continue
    }
    incr inversions [lindex $source 1]
    dict set lengths $number [llength $chain]
    if {$inversions % 2} {
        lappend inverting $number
    }
    foreach name $chain {
        set clock [expr {[dict exists $domain_of $name] ? [join [dict get $domain_of $name]] : "no clock"}]
        if {$clock ne [dict get $want_domain $number]} {
            lappend wrong_domain "$name of chain $number on $clock"
        }
    }
    foreach name [list [lindex $chain 0] [lindex $chain end]] {
        foreach pattern $target_first_stages {
            if {[string match $pattern $name]} {
                lappend end_on_first_stage "chain $number on $name"
            }
        }
    }
    set previous ""
    foreach name $chain {
        set offset [offset_of $name]
        if {$previous ne "" && $offset > $previous} {
            lappend rising "chain $number at $name"
        }
        set previous $offset
    }
}
report [expr {![llength $broken]}] "every chain runs from its scan_in to its scan_out ([llength $broken] broken[listed $broken])"
set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
report [expr {!$off_chain}] "[dict size $on_chain] scan flops on the chains ($off_chain on none)"
set used_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] && [spare_used $inst]} {
        lappend used_flops [$inst getName]
    }
}
if {[llength $used_flops]} {
    puts "  spare flops that a change uses, on no chain: [join $used_flops {, }]"
}
report [expr {![llength $wrong_domain]}] "each chain holds the flops of its own clock domain ([llength $wrong_domain] elsewhere[listed $wrong_domain])"
report [expr {![llength $inverting]}] "every chain shifts its data uninverted ([llength $inverting] invert[listed $inverting])"
report [expr {![llength $end_on_first_stage]}] "no chain starts or ends on a synchronizer's first stage ([llength $end_on_first_stage] do[listed $end_on_first_stage])"
report [expr {![llength $rising]}] "scheduled offsets never rise along a chain ([llength $rising] rise[listed $rising])"
foreach {clock range} $target_domains {
    lassign $range low high
    set counts {}
    for {set number $low} {$number <= $high} {incr number} {
        if {[dict exists $lengths $number]} {
            lappend counts [dict get $lengths $number]
        }
    }
    set counts [lsort -integer $counts]
    set traced [expr {[llength $counts] ? "[lindex $counts 0] to [lindex $counts end] flops" : "none traced"}]
    report [expr {[llength $counts] == $high - $low + 1 && [lindex $counts end] - [lindex $counts 0] <= 1}] \
        "$clock chains $low to $high balanced within one flop ($traced)"
}

puts "$failures failed"
if {$failures} {
    exit 1
}
