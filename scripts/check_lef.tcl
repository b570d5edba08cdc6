# Abstract LEF of the block against the routed database: every reserved M7 track open
# across the block, our M7 metal under obstructions, the other routing layers blocked, and
# the pins of the database as pins, the supplies with their use.
source flow/settings.tcl

# The top reserves every third M7 track across the block
set target_reserved_every 3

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
        puts "LEF FAIL: $::failures failed"
        exit 1
    }
    puts "LEF PASS"
    exit 0
}
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq "" || ![file readable $::env($name)]} {
        report 0 "input $name is not given or cannot be read"
        finish
    }
    return $::env($name)
}
set lef_file [need CHECK_LEF]
set db_file [need CHECK_DB]

# Reservation rule of the flow
if {![info exists m7_reserved_every] || ![info exists m7_reserved_phase]
    || ![string is integer -strict $m7_reserved_every] || ![string is integer -strict $m7_reserved_phase]
    || $m7_reserved_every < 2 || $m7_reserved_phase < 0 || $m7_reserved_phase >= $m7_reserved_every} {
    report 0 "the M7 reservation rule cannot be read from the layout settings"
    finish
}
report [expr {$m7_reserved_every == $target_reserved_every}] \
    "one M7 track in $m7_reserved_every reserved by the layout settings (target one in $target_reserved_every)"

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 * $m7_reserved_every} {
    report 0 "no M7 track grid in $db_file"
    finish
}
set tracks [$grid getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set uneven 0
for {set index 1} {$index < [llength $tracks]} {incr index} {
    if {[lindex $tracks $index] - [lindex $tracks [expr {$index - 1}]] != $pitch} {
        incr uneven
    }
}
if {$uneven} {
    report 0 "M7 track grid of $db_file is not evenly spaced ($uneven steps differ)"
    finish
}
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {$index % $m7_reserved_every == $m7_reserved_phase} {
        lappend reserved [lindex $tracks $index]
    }
}
# A reserved track is touched by any shape closer than a wire's half width and a
# spacing to its centre line, since the top's wire there would then break spacing.
set band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

# LEF statements, read by words; a statement that is not understood fails the check
set file [open $lef_file]
set text [read $file]
close $file
set words {}
foreach line [split $text "\n"] {
    regsub {#.*$} $line "" line
    lappend words {*}[regexp -all -inline {\S+} $line]
}
set macros {}
set pins {}
set obstructions {}
set position 0
proc word {} {
    if {$::position >= [llength $::words]} {
        report 0 "$::lef_file ends early"
        finish
    }
    set word [lindex $::words $::position]
    incr ::position
    return $word
}
proc statement {} {
    set parts {}
    while {[set word [word]] ne ";"} {
        lappend parts $word
    }
    return $parts
}
proc shapes {} {
    set found {}
    set layer ""
    while {[set word [word]] ne "END"} {
        switch -- $word {
            LAYER {
                set layer [lindex [statement] 0]
            }
            RECT {
                set numbers [statement]
                if {[llength $numbers] != 4 || $layer eq ""
                    || [llength [lmap value $numbers { if {[string is double -strict $value]} { set value } else continue }]] != 4} {
                    report 0 "RECT not understood: $numbers"
                    finish
                }
                lappend found [list $layer {*}[lmap value $numbers { expr {round($value * $::dbu)} }]]
            }
            default {
                report 0 "shape statement $word not understood"
                finish
            }
        }
    }
    return $found
}
set finished 0
while {$position < [llength $words]} {
    set word [word]
    switch -- $word {
        VERSION - BUSBITCHARS - DIVIDERCHAR {
            statement
        }
        UNITS {
            while {[word] ne "END"} {}
            word
        }
        MACRO {
            set macro [word]
            lappend macros $macro
            while {[set word [word]] ne "END"} {
                switch -- $word {
                    FOREIGN - CLASS - ORIGIN - SYMMETRY - SITE {
                        statement
                    }
                    SIZE {
                        set size [statement]
                    }
                    PIN {
                        set pin [word]
                        set use SIGNAL
                        set pin_shapes {}
                        while {[set word [word]] ne "END"} {
                            switch -- $word {
                                DIRECTION - SHAPE {
                                    statement
                                }
                                USE {
                                    set use [lindex [statement] 0]
                                }
                                PORT {
                                    lappend pin_shapes {*}[shapes]
                                }
                                default {
                                    report 0 "pin statement $word not understood in $pin"
                                    finish
                                }
                            }
                        }
                        if {[word] ne $pin} {
                            report 0 "pin $pin is not closed"
                            finish
                        }
                        dict set pins $pin [list $use $pin_shapes]
                    }
                    OBS {
                        lappend obstructions {*}[shapes]
                    }
                    default {
                        report 0 "macro statement $word not understood"
                        finish
                    }
                }
            }
            if {[word] ne $macro} {
                report 0 "macro $macro is not closed"
                finish
            }
        }
        END {
            if {[word] ne "LIBRARY"} {
                report 0 "END without LIBRARY at the end of $lef_file"
                finish
            }
            set finished 1
            break
        }
        default {
            report 0 "statement $word not understood"
            finish
        }
    }
}
report [expr {$finished && $position == [llength $words]}] "$lef_file read to END LIBRARY"
set top [$block getName]
report [expr {$macros eq [list $top]}] "one macro, $top ([llength $macros] found: [join $macros])"
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
report [expr {[info exists size] && [llength $size] == 3 && [lindex $size 1] eq "BY"
    && abs([lindex $size 0] - $width) < 0.0005 && abs([lindex $size 2] - $height) < 0.0005}] \
    "macro size [expr {[info exists size] ? [join $size] : {missing}}] against the die, $width by $height um"

# Shapes in die coordinates, with the pin name or OBS beside each
set m7_shapes {}
set layer_shapes {}
foreach shape $obstructions {
    lassign $shape layer x1 y1 x2 y2
    set box [list [expr {$x1 + [$die xMin]}] [expr {$y1 + [$die yMin]}] [expr {$x2 + [$die xMin]}] [expr {$y2 + [$die yMin]}]]
    dict lappend layer_shapes $layer $box
    if {$layer eq "M7"} {
        lappend m7_shapes [list OBS {*}$box]
    }
}
dict for {pin entry} $pins {
    foreach shape [lindex $entry 1] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer eq "M7"} {
            lappend m7_shapes [list $pin [expr {$x1 + [$die xMin]}] [expr {$y1 + [$die yMin]}] [expr {$x2 + [$die xMin]}] [expr {$y2 + [$die yMin]}]]
        }
    }
}

# Reserved tracks
set first [lindex $tracks 0]
set touched {}
set touching 0
foreach shape $m7_shapes {
    lassign $shape name x1 y1 x2 y2
    set lowest [expr {int(ceil(double($x1 - $band - $first) / $pitch))}]
    set highest [expr {int(floor(double($x2 + $band - $first) / $pitch))}]
    set hit 0
    for {set index [expr {max($lowest, 0)}]} {$index <= min($highest, [llength $tracks] - 1)} {incr index} {
        set track [lindex $tracks $index]
        if {$index % $m7_reserved_every == $m7_reserved_phase && $x1 < $track + $band && $x2 > $track - $band} {
            dict set touched $track 1
            set hit 1
        }
    }
    if {$hit} {
        incr touching
        if {$touching <= 5} {
            puts "  $name M7 shape [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] touches a reserved track"
        }
    }
}
report [expr {[llength $m7_shapes] > 0 && !$touching}] \
    "[llength $m7_shapes] M7 shapes in the LEF, $touching of them on a reserved track"
report [expr {![dict size $touched]}] \
    "[expr {[llength $reserved] - [dict size $touched]}] of [llength $reserved] reserved M7 tracks (one in $m7_reserved_every) open across the block"

# Our M7 metal must lie under an M7 obstruction or pin shape of the LEF. A via's M7
# part is placed from its origin, which wire shapes give only through the bounding box.
proc via_m7 {via x y} {
    set found {}
    foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $::m7} {
            lappend found [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
    }
    return $found
}
set metal {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend metal {*}[via_m7 $via {*}[$box getViaXY]]
            } elseif {[$box getTechLayer] eq $m7} {
                lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            lappend metal {*}[via_m7 $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]]
        } elseif {[$shape getTechLayer] eq $m7} {
            lappend metal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set covers [lsort -integer -index 1 $m7_shapes]
set uncovered 0
foreach box $metal {
    lassign $box x1 y1 x2 y2
    set covered 0
    for {set index [lsearch -sorted -integer -index 1 -bisect $covers $x1]} {$index >= 0} {incr index -1} {
        lassign [lindex $covers $index] name a1 b1 a2 b2
        if {$x2 <= $a2 && $y1 >= $b1 && $y2 <= $b2} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        incr uncovered
        if {$uncovered <= 5} {
            puts "  our M7 metal at [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] lies under no M7 shape of the LEF"
        }
    }
}
report [expr {[llength $metal] > 0 && !$uncovered}] "[llength $metal] M7 shapes of the block under M7 obstructions of the LEF ($uncovered uncovered)"

# Every other routing layer blocked over the die
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
    set whole 0
    if {[dict exists $layer_shapes $layer]} {
        foreach box [dict get $layer_shapes $layer] {
            lassign $box x1 y1 x2 y2
            if {$x1 <= [$die xMin] && $y1 <= [$die yMin] && $x2 >= [$die xMax] && $y2 >= [$die yMax]} {
                set whole 1
            }
        }
    }
    report $whole "$layer blocked over the die"
}

# Pins: every port of the block, the supplies with their use and their M9 stripes
set ports 0
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    if {![dict exists $pins $name]} {
        lappend missing $name
    }
}
report [expr {![llength $missing] && [dict size $pins] == $ports}] \
    "[dict size $pins] pins in the LEF for $ports ports of the block ([llength $missing] missing)"
foreach {name use} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $name]
    set expected {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend expected [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
    }
    set written [expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 1] : {}}]
    set found_use [expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 0] : "none"}]
    report [expr {$found_use eq $use && [llength $expected] && [lsort $written] eq [lsort $expected]}] \
        "$name pin with USE $found_use (expected $use), [llength $written] shapes against [llength $expected] in the database on [join [lsort -unique [lmap box $expected { lindex $box 0 }]]]"
}

finish
