# Setup and hold at the endpoints that a metal-only change rewired, in both modes at one
# corner, on a routed database with its SPEF
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
set corner $::env(PATHS_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1

# Each mode in a scene of its own, both on the routed parasitics by name: a SPEF read
# before the scenes exist reaches only the first
read_spef -name routed $::env(PATHS_SPEF)
set_mode func
define_scene func -mode func -liberty $libs -spef routed
read_sdc -mode func $::env(PATHS_FUNC_SDC)
set_propagated_clock [all_clocks]
set func_scene func
set_mode shift
define_scene shift -mode shift -liberty $libs -spef routed
read_sdc -mode shift $::env(PATHS_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

# Endpoints: register D pins named in PATHS_ENDPOINTS (instance name patterns). A pattern
# that matches nothing stops the script.
set pins {}
foreach pattern $::env(PATHS_ENDPOINTS) {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pattern]/D]
    if {![llength $found]} {
        error "no register D pin matches $pattern"
    }
    lappend pins {*}$found
}
# Parasitics in both scenes: each endpoint's net must carry the same wire capacitance in
# each, and more than none
foreach pin $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    foreach scene {func shift} {
        with_output_to_variable text { report_net -scene $scene -digits 3 $net }
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire($scene)]} {
            error "$scene: net report of $net not understood"
        }
    }
    if {$wire(func) <= 0 || $wire(func) != $wire(shift)} {
        error "net $net has wire capacitance $wire(func) in func and $wire(shift) in shift: parasitics missing"
    }
}
puts "Wire capacitance of the endpoint nets equal in both scenes"
puts [format "%-58s %-6s %10s %10s" endpoint mode setup hold]
foreach pin $pins {
    foreach {mode scene} [list func $func_scene shift shift] {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -to $pin]
            if {![llength $paths]} {
                error "$mode: no [expr {$delay eq "max" ? "setup" : "hold"}] check at [get_full_name $pin]"
            }
            lappend slacks [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
        puts [format "%-58s %-6s %10s %10s" [get_full_name $pin] $mode {*}$slacks]
    }
}
foreach pin $pins {
    report_checks -scenes $func_scene -path_delay max -to $pin -fields {slew cap fanout} -digits 1
    report_checks -scenes $func_scene -path_delay min -to $pin -fields {slew cap fanout} -digits 1
}
