# Standalone constraints of one mode at one corner, written from the routed block
source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { error "VIEW_CORNER must be slow or fast, not $corner" }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# Committed constraints with the port budgets from the mean clock arrival. The SPEF goes
# in first, because at_mean_arrival picks its reference register from the arrivals that
# the session has when the constraints are read, and without parasitics those are the
# arrivals of a clock tree with no wires.
read_spef [file rootname $::env(FLOW_IN)].spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Worst slack at every endpoint, which the read-back compares against
set slacks [open $::env(VIEW_SLACKS) w]
foreach delay {max min} {
    set worst ""
    set endpoints {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [[$end vertex] pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    dict for {pin slack} $endpoints {
        puts $slacks [format "%s %.3f %s" $delay $slack $pin]
    }
    puts [format "Routed session, %s mode at the %s corner: %s WNS %.1f ps at %d endpoints" \
        $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst [dict size $endpoints]]
}

# The timer's own constraints, then each reference pin replaced by its clock arrival.
# An input counts from the late arrival for setup and the early one for hold, and an
# output from the early arrival for setup and the late one for hold, as the timer does.
# For outputs the timer also credits the clock path that the launching register shares
# with the reference pin, which a number cannot carry, so output checks read back up to
# that credit more pessimistic.
set raw $::env(VIEW_WORK)/[file tail $::env(VIEW_SDC)]
write_sdc $raw
set file [open $raw]
set lines [split [read $file] "\n"]
close $file
set resolved {}
set references {}
set budgeted {}
foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
        lappend resolved $line
        continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$} \
            $line -> direction delay clock side options reference ports port]} {
        error "reference pin in a line of unknown form: $line"
    }
    set pin [get_pins $reference]
    if {[llength $pin] != 1} {
        error "reference pin $reference matches [llength $pin] pins"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict set references "$clock $reference" [list $early $late]
    dict set budgeted $clock $direction $port 1
    if {$direction eq "input"} {
        set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
        set value [expr {$delay - ($side eq "-max" ? $early : $late)}]
    }
    lappend resolved [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s%s" $direction $value $clock $side $options $ports]
}
if {![dict size $references]} {
    error "no port delay of the $mode mode counts from a reference pin"
}

# Registers behind the ports whose budgets count from the mean arrival, and their clock
# offset from the mean of all sinks of that clock, as the skew schedule counts it
foreach key [dict keys $references] {
    lassign $key clock reference
    set inputs {}
    set outputs {}
    set port_cells {}
    if {[dict exists $budgeted $clock input]} {
        set inputs [get_ports [dict keys [dict get $budgeted $clock input]]]
        set port_cells [get_fanout -flat -endpoints_only -only_cells -from $inputs]
    }
    if {[dict exists $budgeted $clock output]} {
        set outputs [get_ports [dict keys [dict get $budgeted $clock output]]]
        lappend port_cells {*}[get_fanin -flat -startpoints_only -only_cells -to $outputs]
    }
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set sinks [get_full_name [get_cells -of_objects $pin]] [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            dict set sinks [$inst getName] [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
    set port_registers {}
    foreach cell $port_cells {
        if {[get_full_name $cell] ne ""} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
    set offsets {}
    foreach pin [dict keys $port_registers] {
        if {[dict exists $sinks $pin]} {
            lappend offsets [expr {[dict get $sinks $pin] - $mean}]
        }
    }
    set reference_offset [expr {[dict get $sinks [get_full_name [get_cells -of_objects [get_pins $reference]]]] - $mean}]
    puts [format "Port registers of %s at the %s corner: %d of %d behind %d input and %d output ports, clocked %.1f ps from the mean arrival of %d sinks (from %.1f to %.1f); reference pin %.1f" \
        $clock $corner [llength $offsets] [dict size $port_registers] [llength $inputs] [llength $outputs] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
        [dict size $sinks] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $reference_offset]
}

set file [open $::env(VIEW_SDC) w]
puts $file "# Constraints of the $mode mode at the $corner corner, written from the routed block"
dict for {key times} $references {
    lassign $key clock reference
    lassign $times early late
    puts $file [format "# Port delays on %s count from its arrival at %s: %.2f ps early, %.2f ps late" $clock $reference $early $late]
    puts [format "Port delays on %s resolved against %s: %.2f ps early, %.2f ps late" $clock $reference $early $late]
}
puts $file [join $resolved "\n"]
close $file
