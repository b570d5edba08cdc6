# Well taps and row ends; rows are cut around the SRAMs with the keep-out halo
source flow/load.tcl

# Channels kept for routing hold no rows: the halo across them covers half a channel
set halo_x [expr {$channel_rows ? $macro_halo : $channel_width / 2.0 + $site_width}]
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo_x \
    -halo_width_y $macro_halo

# Every row piece must hold a tap, or its cells have no well tie
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr bare
    }
}
if {$bare} {
    error "$bare row pieces hold no tap"
}
puts "Taps: [llength [$block getRows]] row pieces, each with a tap"

write_db $::env(FLOW_OUT)
