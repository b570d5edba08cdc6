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

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_avoidance

write_db $::env(FLOW_OUT)
