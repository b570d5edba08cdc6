# Hand-off constraints read back into a clean session of the routed netlist and its
# parasitics, and compared endpoint by endpoint with the routed session that wrote them.
# Output checks may only come out more pessimistic, and by no more than the spread of the
# reference pin's clock arrival, because the routed session credits the clock path that
# the launching register shares with the reference pin and a plain number cannot.
source flow/settings.tcl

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
        puts "SDC FAIL: $::failures failed"
        exit 1
    }
    puts "SDC PASS"
    exit 0
}
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report 0 "input $name is not given"
        finish
    }
    if {$name ni {CHECK_CORNER CHECK_TOP} && ![file readable $::env($name)]} {
        report 0 "input $name: $::env($name) cannot be read"
        finish
    }
    return $::env($name)
}
set sdc_file [need CHECK_SDC]
set slack_file [need CHECK_SLACKS]
set netlist [need CHECK_NETLIST]
set spef_file [need CHECK_SPEF]
set corner [need CHECK_CORNER]
set top [need CHECK_TOP]
# Endpoints must agree within 0.1 ps. A resolved input delay loses the few hundredths of a
# picosecond of reconvergence credit that the routed session gives where the capturing
# clock path shares buffers with the reference pin (0.07 ps on eight ingress inputs at FF).
set tolerance 0.1

switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default {
        report 0 "corner $corner is neither slow nor fast"
        finish
    }
}

# The constraints must stand alone
set file [open $sdc_file]
set text [read $file]
close $file
report [expr {![regexp -line {^\s*source\s} $text]}] "$sdc_file sources no other file"
report [expr {[string first -reference_pin $text] < 0}] "$sdc_file names no reference pin"
set spreads {}
foreach {-> clock early late} [regexp -all -inline -line {^# Port delays on (\S+) count from .*: (-?[0-9.]+) ps early, (-?[0-9.]+) ps late$} $text] {
    dict set spreads $clock [expr {$late - $early}]
}
set spread [expr {[dict size $spreads] ? [tcl::mathfunc::max {*}[dict values $spreads]] : 0.0}]

# Writer's endpoint slacks
set written {max {} min {}}
set file [open $slack_file]
set count 0
while {[gets $file line] >= 0} {
    if {[scan $line "%s %f %s" delay slack pin] != 3 || $delay ni {max min}} {
        report 0 "slack file line not understood: $line"
        finish
    }
    dict set written $delay $pin $slack
    incr count
}
close $file
if {!$count} {
    report 0 "no endpoint slack in $slack_file"
    finish
}

# Clean session
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
if {[catch {read_sdc $sdc_file} message]} {
    report 0 "constraints not read: $message"
    finish
}
read_spef $spef_file

foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set endpoints {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [[$end vertex] pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
        }
    }
    set before [dict get $written $delay]
    set missing 0
    set equal 0
    set pessimistic 0
    set worst_pessimism 0.0
    set wrong {}
    dict for {pin slack} $before {
        if {![dict exists $endpoints $pin]} {
            incr missing
            lappend wrong "$pin not timed"
            continue
        }
        set difference [expr {[dict get $endpoints $pin] - $slack}]
        if {abs($difference) <= $tolerance} {
            incr equal
        } elseif {$difference < 0 && -$difference <= $spread + $tolerance && [get_ports -quiet $pin] ne ""
                  && [get_property [get_ports $pin] direction] eq "output"} {
            incr pessimistic
            set worst_pessimism [expr {max($worst_pessimism, -$difference)}]
        } else {
            lappend wrong [format "%s %.3f ps, was %.3f" $pin [dict get $endpoints $pin] $slack]
        }
    }
    if {![dict size $endpoints]} {
        report 0 "$check: no endpoint timed"
        continue
    }
    set extra [expr {[dict size $endpoints] - ([dict size $before] - $missing)}]
    if {$extra} {
        lappend wrong "$extra endpoints timed that the routed session did not time"
    }
    set worst_before [tcl::mathfunc::min {*}[dict values $before]]
    set worst_after [tcl::mathfunc::min {*}[dict values $endpoints]]
    puts [format "Read back, %s at the %s corner: %s WNS %.1f ps against %.1f ps in the routed session" \
        [file tail $sdc_file] $corner $check $worst_after $worst_before]
    report [expr {![llength $wrong]}] [format "%s: %d of %d endpoints equal within %.2f ps, %d output ports up to %.1f ps more pessimistic (allowed %.1f), %d differ" \
        $check $equal [dict size $before] $tolerance $pessimistic $worst_pessimism $spread [llength $wrong]]
    foreach line [lrange $wrong 0 9] {
        puts "  $line"
    }
}

finish
