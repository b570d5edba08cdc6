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
    set tech [ord::get_db_tech]
    set copied 0
    foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^\n    - (\S+)} $entry -> name]
            || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
            || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y]} {
            error "pin entry not understood in $::env(FLOW_PINS_FROM): [string trim $entry]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$name of $::env(FLOW_PINS_FROM) is no port of this design"
        }
        foreach old_pin [$bterm getBPins] {
            odb::dbBPin_destroy $old_pin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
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
