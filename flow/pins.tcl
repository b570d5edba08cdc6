# Pins: ingress and response west, lanes and PHY east by port, test pins south
source flow/load.tcl
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# New places for pins copied from a larger outline, edge by edge (see below). An entry is
# {name layer box... status x y}, in this database's units.
proc remap_pins {entries source_die scale} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    lassign [lmap value $source_die {expr {round($value * $scale)}}] source_x1 source_y1 source_x2 source_y2
    set avoid [expr {round($::pin_corner_avoidance * $dbu)}]
    set margin [expr {round($::pin_band_margin * $dbu)}]

    # Heights along the west and east edges that no SRAM blocks
    set bands [list [list [expr {[$core yMin] + $avoid}] [expr {[$core yMax] - $avoid}]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set low [expr {[[$inst getBBox] yMin] - $margin}]
        set high [expr {[[$inst getBBox] yMax] + $margin}]
        set cut {}
        foreach band $bands {
            lassign $band from to
            if {$high <= $from || $low >= $to} {
                lappend cut $band
                continue
            }
            if {$low > $from} {
                lappend cut [list $from $low]
            }
            if {$high < $to} {
                lappend cut [list $high $to]
            }
        }
        set bands $cut
    }
    set free 0
    foreach band $bands {
        set free [expr {$free + [lindex $band 1] - [lindex $band 0]}]
    }

    # Entries by edge of the source die, in order along it
    set by_edge [dict create west {} east {} south {} north {}]
    foreach entry $entries {
        lassign $entry name layer x1 y1 x2 y2 status x y
        set edge [lindex [lsort -integer -index 0 [list [list [expr {$x - $source_x1}] west] [list [expr {$source_x2 - $x}] east] \
            [list [expr {$y - $source_y1}] south] [list [expr {$source_y2 - $y}] north]]] 0 1]
        dict lappend by_edge $edge $entry
    }
    if {[llength [dict get $by_edge north]]} {
        error "pins on the north edge cannot be remapped"
    }

    set remapped {}
    foreach edge {west east south} {
        set along [expr {$edge eq "south" ? 7 : 8}]
        set pins [lsort -integer -index $along [dict get $by_edge $edge]]
        if {![llength $pins]} {
            continue
        }
        set first [lindex $pins 0 $along]
        set span [expr {max(1, [lindex $pins end $along] - $first)}]

        # The tightest packing in order, two tracks apart on a layer, and the length that
        # is left over for spreading the pins as the release had them
        set packed {}
        set reach 0
        set last_on_layer [dict create]
        foreach entry $pins {
            set layer [lindex $entry 1]
            set grid [$block findTrackGrid [$tech findLayer $layer]]
            set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
            set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            if {[llength $packed]} {
                set reach [expr {[lindex $packed end] + $pitch / 2}]
            }
            if {[dict exists $last_on_layer $layer]} {
                set reach [expr {max($reach, [dict get $last_on_layer $layer] + 2 * $pitch)}]
            }
            dict set last_on_layer $layer $reach
            lappend packed $reach
        }
        set length [expr {$edge eq "south" ? [$core dx] - 2 * $avoid : $free}]
        set spare [expr {$length - [lindex $packed end] - 2 * $margin}]
        if {$spare < 0} {
            error [format "the %s edge needs %.3f um for its pins and has %.3f um" $edge \
                [expr {[lindex $packed end] / double($dbu)}] [expr {$length / double($dbu)}]]
        }

        set previous -1
        set last_on_layer [dict create]
        foreach entry $pins packed_at $packed {
            lassign $entry name layer x1 y1 x2 y2 status x y
            set fraction [expr {double([lindex $entry $along] - $first) / $span}]
            set offset [expr {$fraction * $spare + $packed_at}]
            set grid [$block findTrackGrid [$tech findLayer $layer]]
            if {$edge eq "south"} {
                set tracks [$grid getGridX]
                set want [expr {[$core xMin] + $avoid + $offset}]
            } else {
                set tracks [$grid getGridY]
                set want $offset
                foreach band $bands {
                    lassign $band from to
                    if {$want <= $to - $from} {
                        set want [expr {$from + $want}]
                        break
                    }
                    set want [expr {$want - ($to - $from)}]
                }
            }
            set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            set index [lsearch -sorted -integer -bisect $tracks [expr {round($want)}]]
            set index [expr {max(0, $index)}]
            while {$index < [llength $tracks]} {
                set track [lindex $tracks $index]
                set clear [expr {![dict exists $last_on_layer $layer] || $track - [dict get $last_on_layer $layer] >= 2 * $pitch}]
                set inside 1
                if {$edge ne "south"} {
                    set inside 0
                    foreach band $bands {
                        if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
                            set inside 1
                        }
                    }
                }
                if {$clear && $inside && $track > $previous} {
                    break
                }
                incr index
            }
            if {$index >= [llength $tracks] || ($edge eq "south" && $track > [$core xMax] - $avoid)} {
                error "no free $layer track for $name on the $edge edge"
            }
            dict set last_on_layer $layer $track
            set previous $track
            switch $edge {
                west { set x [expr {[$die xMin] + ($x - $source_x1)}]; set y $track }
                east { set x [expr {[$die xMax] - ($source_x2 - $x)}]; set y $track }
                south { set x $track; set y [expr {[$die yMin] + ($y - $source_y1)}] }
            }
            lappend remapped [list $name $layer $x1 $y1 $x2 $y2 $status $x $y]
        }
        puts [format "Pins remapped on the %s edge: %d, from %.3f to %.3f um" $edge [llength $pins] \
            [expr {[lindex $remapped end-[expr {[llength $pins] - 1}] $along] / double($dbu)}] [expr {[lindex $remapped end $along] / double($dbu)}]]
    }
    return $remapped
}

# Port 0 takes the south half of the east edge and port 1 the north half, so that the
# two framers and their FIFOs do not cross.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $east_port0_pins] -region [format "right:0-%.3f" $middle]
set_io_pin_constraint -pin_names [port_names $east_port1_pins] -region [format "right:%.3f-%.3f" $middle $die_height]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*

# A speed grade takes every signal pin from the released layout instead, with its layer and
# box, so that it drops into the release's place at the top
if {$::env(FLOW_PINS_FROM) eq ""} {
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_avoidance
} else {
    set file [open $::env(FLOW_PINS_FROM)]
    set text [read $file]
    close $file
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$::env(FLOW_PINS_FROM) has no units or no PINS section"
    }
    set scale [expr {double($dbu) / $def_units}]
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> source_x1 source_y1 source_x2 source_y2]} {
        error "$::env(FLOW_PINS_FROM) has no die area"
    }
    set entries {}
    foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^\n    - (\S+)} $entry -> name]
            || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
            || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y]} {
            error "pin entry not understood in $::env(FLOW_PINS_FROM): [string trim $entry]"
        }
        lappend entries [list $name $layer $x1 $y1 $x2 $y2 $status [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
    }

    # A derivative on a smaller outline keeps each pin's edge and the order along it, and
    # gives the pins new places: west and east pins spread over the heights that no SRAM
    # blocks, south pins scaled with the die's width. Each lands on a track of its layer,
    # two tracks from the last pin of that layer and beyond the pin before it.
    if {$pin_remap} {
        set entries [remap_pins $entries [list $source_x1 $source_y1 $source_x2 $source_y2] $scale]
    }

    set tech [ord::get_db_tech]
    set copied 0
    foreach entry $entries {
        lassign $entry name layer x1 y1 x2 y2 status x y
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$name of $::env(FLOW_PINS_FROM) is no port of this design"
        }
        foreach old_pin [$bterm getBPins] {
            odb::dbBPin_destroy $old_pin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + round($x1 * $scale)}] [expr {$y + round($y1 * $scale)}] \
            [expr {$x + round($x2 * $scale)}] [expr {$y + round($y2 * $scale)}]
        # DEF FIXED is FIRM in the database
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr copied
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
            if {![llength [$bterm getBPins]]} {
                error "port [$bterm getName] has no pin in $::env(FLOW_PINS_FROM)"
            }
        }
    }
    puts "Pins copied from $::env(FLOW_PINS_FROM): $copied of $signals signal ports"
}

write_db $::env(FLOW_OUT)
