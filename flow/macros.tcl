# SRAM row along the north edge: one facing pair per stream channel
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Banks by channel: the unit that owns a pair is the path above its wrapper
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set path [split [$inst getName] .]
    dict lappend pairs [join [lrange $path 0 end-2] .] [$inst getName]
}
set channels [lsort -dictionary [dict keys $pairs]]
if {[llength $channels] != 4} {
    error "expected four stream channels with SRAMs, found: $channels"
}

# Four pairs side by side, centred on the core. The west bank of a pair is R180 and the
# east bank MX, so both pin edges face the channel between them with the address and
# control pins at the bottom, and the backs of neighbouring pairs abut.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set gaps [expr {$sram_arrangement eq "shared" ? 2 : 4}]
# Channels set to fill take the whole core width, so that no strip of rows narrower than
# a strap pitch is left between the row and the core's edge
if {$channel_width eq "fill"} {
    set channel_width [expr {floor(($core_width - $sram_count * $sram_width) / $gaps * $dbu) / double($dbu)}]
}
set pair_width [expr {2 * $sram_width + $channel_width}]
set row_width [expr {4 * $pair_width}]
if {$sram_arrangement ne "pairs"} {
    set row_width [expr {$sram_count * $sram_width + $gaps * $channel_width}]
}
set row_left [expr {round(($core_left + ($core_width - $row_width) / 2) * $dbu) / double($dbu)}]
if {$sram_row_align eq "west"} {
    set row_left $core_left
}
set row_bottom [expr {$core_top - $sram_height}]

# A row at mid-height leaves logic on both sides of it, and its channels open at both ends.
# Its bottom is the lowest place on the pin grid at or above the middle.
if {$sram_row_place eq "middle"} {
    set core_bottom [expr {[$core yMin] / double($dbu)}]
    set middle [expr {($core_bottom + $core_top - $sram_height) / 2}]
    set row_bottom [expr {$macro_pin_offset + ceil(($middle - $macro_pin_offset) / $macro_pin_grid) * $macro_pin_grid}]
}

# The mirrored pins fall on the M4 tracks only if the row's bottom does.
set steps [expr {($row_bottom - $macro_pin_offset) / $macro_pin_grid}]
if {abs($steps - round($steps)) > 1e-6} {
    error "SRAM row bottom $row_bottom is off the pin grid: the number of rows must be a multiple of $row_multiple"
}

set per_channel [expr {$sram_count / 4}]
foreach channel $channels {
    if {[llength [dict get $pairs $channel]] != $per_channel} {
        error "$channel holds [llength [dict get $pairs $channel]] SRAMs, not $per_channel"
    }
}

set x $row_left
switch -- $sram_arrangement {
    pairs {
        foreach channel $channels {
            lassign [lsort -dictionary [dict get $pairs $channel]] west east
            place_macro -macro_name $west -location [list $x $row_bottom] -orientation R180 -exact
            place_macro -macro_name $east -location [list [expr {$x + $sram_width + $channel_width}] $row_bottom] -orientation MX -exact
            puts [format "%s: %s R180 and %s MX at x = %.3f um" $channel $west $east $x]

            set x [expr {$x + $pair_width}]
        }
    }
    row {
        # Each macro is MX east of its own channel, so its pins face the channel and the
        # address and control pins are at the bottom
        foreach channel $channels {
            set macro [lindex [dict get $pairs $channel] 0]
            place_macro -macro_name $macro -location [list [expr {$x + $channel_width}] $row_bottom] -orientation MX -exact
            puts [format "%s: %s MX at x = %.3f um, channel from %.3f um" $channel $macro [expr {$x + $channel_width}] $x]

            set x [expr {$x + $channel_width + $sram_width}]
        }
    }
    shared {
        # Two channels' macros face one channel: the first R180, the second MX
        foreach {first second} $channels {
            set west [lindex [dict get $pairs $first] 0]
            set east [lindex [dict get $pairs $second] 0]
            place_macro -macro_name $west -location [list $x $row_bottom] -orientation R180 -exact
            place_macro -macro_name $east -location [list [expr {$x + $sram_width + $channel_width}] $row_bottom] -orientation MX -exact
            puts [format "%s and %s: %s R180 and %s MX at x = %.3f um" $first $second $west $east $x]

            set x [expr {$x + $pair_width}]
        }
    }
    default {
        error "unknown SRAM arrangement $sram_arrangement"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

write_db $::env(FLOW_OUT)
