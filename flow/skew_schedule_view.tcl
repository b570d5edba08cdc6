# Skew schedule of the hand-off views: the planned offset of each group beside the offset
# that the target check measured at SS and FF on the routed block
source $env(SCHEDULE_FILE)

proc lines_of {name} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
    set file [open $::env($name)]
    set text [read $file]
    close $file
    return $text
}
proc figure {text pattern what} {
    set found [regexp -all -inline -line $pattern $text]
    if {[llength $found] == 0} {
        error "no line for $what"
    }
    return [lrange $found 1 end]
}

# Measured figures at each corner
set measured {}
foreach {corner targets ports} {SS TARGETS_SLOW PORTS_SLOW FF TARGETS_FAST PORTS_FAST} {
    set text [lines_of $targets]
    figure $text {^(TARGETS PASS)$} "a passing target check at $corner"
    dict for {name group} $skew_groups {
        lassign [figure $text "^PASS skew group $name holds (\\d+) registers\$" "the size of group $name at $corner"] count
        lassign [figure $text "^PASS skew group $name built at (-?\[0-9.\]+) ps against (-?\[0-9.\]+) planned" \
            "the offset of group $name at $corner"] built planned
        set plan [expr {$corner eq "FF" && [dict exists $group offset_fast] ? [dict get $group offset_fast] : [dict get $group offset]}]
        if {$planned != $plan} {
            error "group $name was checked against $planned ps at $corner, but the schedule plans $plan"
        }
        dict set measured $name plan_$corner $plan
        dict set measured $name $corner $built
        dict set measured $name count $count
    }
    lassign [figure $text {^PASS SRAM clock pins among the sinks: (\d+) of} "the SRAM clock pins at $corner"] count
    lassign [figure $text {^PASS SRAM clock pins built at (-?[0-9.]+) ps} "the SRAM offset at $corner"] built
    dict set measured sram $corner $built
    dict set measured sram count $count
    lassign [figure $text {^  insertion at (\d+) sinks: earliest ([0-9.]+), mean ([0-9.]+), latest ([0-9.]+) ps} \
        "the insertion delay at $corner"] sinks earliest mean latest
    dict set measured insertion $corner [list $sinks $earliest $mean $latest]
    lassign [figure $text {^PASS skew outside scheduled offsets ([0-9.]+) ps} "the skew at $corner"] skew
    dict set measured skew $corner $skew

    set text [lines_of $ports]
    lassign [figure $text {^Port registers of core_clk at the \S+ corner: (\d+) of \d+ behind (\d+) input and (\d+) output ports, clocked (-?[0-9.]+) ps from the mean arrival of \d+ sinks \(from (-?[0-9.]+) to (-?[0-9.]+)\)} \
        "the port registers at $corner"] count inputs outputs built lowest highest
    dict set measured ports $corner [list $built $lowest $highest]
    dict set measured ports count $count
    dict set measured ports sides [list $inputs $outputs]
}

proc row {cells widths} {
    set line ""
    foreach cell $cells width $widths {
        append line [format "%-*s  " $width $cell]
    }
    return [string trimright $line]
}
proc rule {widths} {
    return [row [lmap width $widths { string repeat = $width }] $widths]
}

set out [open $env(SCHEDULE_OUT) w]
puts $out "Skew schedule of mayenne"
puts $out "========================"
puts $out ""
puts $out "Offsets are given against the mean clock arrival of all core_clk sinks (register and"
puts $out "SRAM clock pins), each sink taken midway between its early and late arrival, at each"
puts $out "corner of the routed block with its extracted parasitics. Negative is early. The port"
puts $out "budgets of the constraints count from the same mean, so a group offset never moves"
if {[info exists schedule_summary]} {
    puts $out "a port. [string trim $schedule_summary]"
} else {
    puts $out "a port. No group is offset in this release: every group is planned at 0 ps, and the"
    puts $out "built offsets below are the residue of a balanced tree."
}
puts $out ""

puts $out "Groups"
puts $out "------"
puts $out ""
set widths {14 11 9 11 9 9}
puts $out [rule $widths]
puts $out [row {group "planned SS" "built SS" "planned FF" "built FF" registers} $widths]
puts $out [rule $widths]
dict for {name group} $skew_groups {
    puts $out [row [list $name "[dict get $measured $name plan_SS] ps" "[dict get $measured $name SS] ps" \
        "[dict get $measured $name plan_FF] ps" "[dict get $measured $name FF] ps" [dict get $measured $name count]] $widths]
}
puts $out [rule $widths]
puts $out ""
puts $out "Each group holds the registers that match its patterns, and serves one path:"
puts $out ""
dict for {name group} $skew_groups {
    puts $out "$name"
    puts $out "   :registers: [join [lmap pattern [dict get $group registers] { string cat ``$pattern`` }] {, }]"
    puts $out "   :path: [dict get $group serves]"
    puts $out ""
}
puts $out "A built offset must lie within $skew_offset_tolerance ps of its plan, and no group may be"
puts $out "planned beyond $skew_offset_limit ps."
puts $out ""

puts $out "Sinks at zero"
puts $out "-------------"
puts $out ""
puts $out "Every other core_clk sink is planned at 0 ps, among them the SRAM clock pins and the"
puts $out "registers behind the ports whose budgets count from the mean arrival."
puts $out ""
set widths {28 8 16 16}
puts $out [rule $widths]
puts $out [row {sinks planned "built SS" "built FF"} $widths]
puts $out [rule $widths]
puts $out [row [list "SRAM clock pins ([dict get $measured sram count])" "0 ps" \
    "[dict get $measured sram SS] ps" "[dict get $measured sram FF] ps"] $widths]
lassign [dict get $measured ports sides] inputs outputs
puts $out [row [list "port registers ([dict get $measured ports count])" "0 ps" \
    {*}[lmap corner {SS FF} { format "%.1f ps" [lindex [dict get $measured ports $corner] 0] }]] $widths]
puts $out [row [list "port registers, range" "" {*}[lmap corner {SS FF} { lassign [dict get $measured ports $corner] built lowest highest; format "%.1f to %.1f" $lowest $highest }]] $widths]
puts $out [rule $widths]
puts $out ""
puts $out "The port registers are those behind the $inputs input and $outputs output ports of the"
puts $out "ingress and response channels, as found from the ports in the timer."
foreach corner {SS FF} {
    lassign [dict get $measured insertion $corner] sinks earliest mean latest
    puts $out [format "At %s the %d sinks are clocked %.1f to %.1f ps after the clock port, %.1f ps on\naverage, and the skew outside the scheduled offsets is %.1f ps." \
        $corner $sinks $earliest $latest $mean [dict get $measured skew $corner]]
}
puts $out ""

if {[info exists schedule_reasons]} {
    puts $out "Why these groups"
    puts $out "----------------"
    puts $out ""
    puts $out [string trim $schedule_reasons]
} else {
    puts $out "Why no group is offset"
    puts $out "----------------------"
    puts $out ""
    puts $out "The plan clocked the read decision's registers up to about 60 ps early to give the"
    puts $out "accumulator carry more room. In placed timing the decision had about 100 ps of setup"
    puts $out "slack into the SRAM address pins and 180 ps into the accumulators, so no path needed"
    puts $out "the early clock. After the clock tree the worst setup path was still the decision into"
    puts $out "the SRAM address pins, set by the hold buffers that the SRAM's 50 ps hold puts on the"
    puts $out "address nets, which the read pointer's short paths share. A trial built the decision"
    puts $out "group at -30 ps (run record \"Skew schedule of the read decision\", section Trial). Its"
    puts $out "figures come from the trial's own layouts, before this release, beside a balanced run:"
    puts $out ""
    set widths {26 17 17}
    puts $out [rule $widths]
    puts $out [row {figure "offset 0" "offset -30 ps"} $widths]
    puts $out [rule $widths]
    puts $out [row {"built offset (SS, FF)" "-2.1, -1.4 ps" "-30.2, -17.2 ps"} $widths]
    puts $out [row {"setup WNS (SS)" "+11.6 ps" "+1.6 ps"} $widths]
    puts $out [row {"hold WNS (SS, FF)" "+32.9, +13.3 ps" "+35.0, +14.5 ps"} $widths]
    puts $out [row {"hold buffers" "3,343" "3,502"} $widths]
    puts $out [row {"hold buffer area" "288.7 um2" "301.0 um2"} $widths]
    puts $out [rule $widths]
    puts $out ""
    puts $out "The early clock did not reach the decision path. Setup repair spent the gained slack"
    puts $out "on cell area and hold repair put its buffers on the same address nets, so the path"
    puts $out "ended 10 ps worse with 159 more hold buffers, and every offset also takes hold margin"
    puts $out "from the short paths out of the group. Both groups are therefore planned at 0 ps. The"
    puts $out "clock tree stage still builds an early group whenever the schedule gives one. Note"
    puts $out "that an offset built from one buffer stage comes out at a little over half of its"
    puts $out "slow-corner value at FF."
}
close $out
