# Spare cells for metal-only changes: small clusters on a regular grid over the logic
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one cluster, west to east: its tie first, the flop last
set masters [list [$db findMaster $spare_tie]]
set kinds [list tie]
foreach {name count kind} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend masters [$db findMaster $name]
        lappend kinds $kind$index
    }
}
set cluster_width 0
foreach master $masters {
    if {$master eq "NULL"} {
        error "a spare cell master of the mix is not in the kit's views"
    }
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

# Blocked ground: the SRAMs with their halo, and the taps
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc free {x1 y1 x2 y2} {
    foreach box $::blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

# The row piece under a point, and the nearest place in it where a whole cluster fits.
# The search runs outward from the grid point by sites, at most half a pitch each way.
set site_dbu [expr {round($site_width * $dbu)}]
set reach [expr {round($spare_pitch_x * $dbu / 2)}]
proc place_near {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set origin [$box xMin]
        set start [expr {$origin + round(double($x - $::cluster_width / 2 - $origin) / $::site_dbu) * $::site_dbu}]
        for {set step 0} {$step * $::site_dbu <= $::reach} {incr step} {
            foreach left [list [expr {$start + $step * $::site_dbu}] [expr {$start - $step * $::site_dbu}]] {
                set right [expr {$left + $::cluster_width}]
                if {$left >= [$box xMin] && $right <= [$box xMax] && [free $left [$box yMin] $right [$box yMax]]} {
                    return [list $left [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    return {}
}

# Grid points over the core. A point on an SRAM moves into the nearest channel within
# half a pitch, or is dropped.
set columns [expr {int([$core dx] / ($spare_pitch_x * $dbu))}]
set rows [expr {int([$core dy] / ($spare_pitch_y * $dbu))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set clusters 0
set dropped 0
set cells 0
set area 0.0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set place [place_near $x $y]
        if {![llength $place]} {
            incr dropped
            continue
        }
        lassign $place left bottom orient
        set prefix [format "spare_r%02d_c%02d" $row $column]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        set x $left
        foreach master $masters kind $kinds {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $bottom
            $inst setPlacementStatus FIRM
            foreach term [$inst getITerms] {
                set type [[$term getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    continue
                }
                if {$kind eq "tie" ? [$term isOutputSignal] : [$term isInputSignal]} {
                    $term connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            set x [expr {$x + [$master getWidth]}]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr cells
        }
        $tie_net setDoNotTouch 1
        lappend blocked [list $left $bottom $x [expr {$bottom + round($row_height * $dbu)}]]
        incr clusters
    }
}
puts [format "Spare cells: %d clusters of %d cells on a %d x %d grid (%.2f x %.2f um), %d points dropped, %d cells, %.1f um2" \
    $clusters [llength $masters] $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $dropped $cells $area]

write_db $::env(FLOW_OUT)
