# Power grid, with every third M7 track kept free for the top
source flow/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# M7 tracks: every third one, from the die's first track, is reserved
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set reserved {}
set free {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
    if {$index % $m7_reserved_every == $m7_reserved_phase} {
        lappend reserved [lindex $m7_tracks $index]
    } else {
        lappend free [lindex $m7_tracks $index]
    }
}
puts "M7: [llength $reserved] of [llength $m7_tracks] tracks reserved"

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets, which pdngen takes to strap centres from the core's corner. An M5 strap
# is centred on the M5 track between the two free M7 tracks after a reserved one, so that
# its stack can sit on a free track. M6 straps are centred on M6 tracks, and each M8
# strap lies centred over an M6 strap of its net.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set first_reserved [lindex $reserved 0]
while {$first_reserved < [$core xMin]} {
    set first_reserved [expr {$first_reserved + $m7_reserved_every * $m7_pitch}]
}
set between [expr {$first_reserved + round(1.5 * $m7_pitch)}]
set m5_centre [lindex $m5_tracks 0]
foreach track $m5_tracks {
    if {abs($track - $between) < abs($m5_centre - $between)} {
        set m5_centre $track
    }
}
set m5_offset [um [expr {$m5_centre - [$core xMin]}]]

set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m6_centre [lindex $m6_tracks 0]
while {[um [expr {$m6_centre - [$core yMin]}]] < $m8_width / 2} {
    set m6_centre [expr {$m6_centre + [lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
}
set m6_offset [um [expr {$m6_centre - [$core yMin]}]]

# Core grid, fed at the M9 straps, which become the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their M4 supply pins are joined to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Reserved M7 tracks: an obstruction of one wire's width on each, over the whole die
set half_wire [expr {[$m7 getWidth] / 2}]
foreach track $reserved {
    odb::dbObstruction_create $block $m7 [expr {$track - $half_wire}] [$die yMin] [expr {$track + $half_wire}] [$die yMax]
}

# Stacks from M6 to M8. Between two reserved tracks only a minimum-width M7 wire fits, so
# each stack is one free track wide: a short M7 wire across the M6 strap with V6 cuts
# below it and V7 cuts above, where an M5 strap crosses an M6 strap of the same net under
# an M8 strap. The cuts stand at stack_cut_pitch, which clears the V6 and V7 spacing.
proc boxes {net layer} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set cut [[$tech findLayer V6] getWidth]
set cut_pitch [expr {round($stack_cut_pitch * $dbu)}]
foreach box [$via67 getBoxes] {
    if {[$box getTechLayer] eq $m7} {
        set m7_end [expr {[$box yMax] - $cut / 2}]
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stacks [odb::dbSWire_create $net ROUTED]
    set count 0
    set m8_boxes [boxes $net M8]
    foreach m5 [boxes $net M5] {
        lassign $m5 x5a y5a x5b y5b
        set centre [expr {($x5a + $x5b) / 2}]
        set track ""
        foreach candidate $free {
            if {$candidate - $half_wire >= $x5a && $candidate + $half_wire <= $x5b
                && ($track eq "" || abs($candidate - $centre) < abs($track - $centre))} {
                set track $candidate
            }
        }
        if {$track eq ""} {
            error "$name M5 strap at [um $x5a] um lies under no free M7 track"
        }
        foreach m6 [boxes $net M6] {
            lassign $m6 x6a y6a x6b y6b
            if {$track < $x6a || $track > $x6b || $y6a < $y5a || $y6b > $y5b} {
                continue
            }
            set covered 0
            foreach m8 $m8_boxes {
                lassign $m8 x8a y8a x8b y8b
                if {$track - $half_wire >= $x8a && $track + $half_wire <= $x8b && $y6a >= $y8a && $y6b <= $y8b} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                continue
            }
            set cuts [expr {($y6b - $y6a - $cut) / $cut_pitch + 1}]
            set first [expr {($y6a + $y6b) / 2 - ($cuts - 1) * $cut_pitch / 2}]
            set last [expr {$first + ($cuts - 1) * $cut_pitch}]
            odb::dbSBox_create $stacks $m7 [expr {$track - $half_wire}] [expr {$first - $cut / 2 - $m7_end}] \
                [expr {$track + $half_wire}] [expr {$last + $cut / 2 + $m7_end}] STRIPE
            for {set y $first} {$y <= $last} {incr y $cut_pitch} {
                odb::dbSBox_create $stacks $via67 $track $y STRIPE
                odb::dbSBox_create $stacks $via78 $track $y STRIPE
            }
            incr count
        }
    }
    puts "$name: $count stacks from M6 to M8"
}

# Every supply net in one piece, from the cell rails and SRAM pins to the M9 pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)
