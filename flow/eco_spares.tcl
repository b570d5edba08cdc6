# Metal-only change on the routed database of release 1.4: the STATUS logic of release 1.5
# is built from free spare cells. Their inputs are cut off the cluster's tie-low net and
# joined to nets found by query, and only the nets whose pins changed are routed again.
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
add_shift_mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-M6
set_wire_rc -clock -layer $wire_rc_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]

read_spef [file rootname $::env(FLOW_IN)].spef
report_corners "release 1.4, extracted"

# Every cell with its master and place, to prove at the end that only metal changed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Registers by their RTL name. Synthesis maps every register onto a flop whose D pin takes
# the next value and whose QN pin gives the inverted value.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+_$} [string map {\\ ""} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "register $name, which the change needs, is not in the database"
    }
    dict get $::registers $name
}
proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "pin $pin of register $name has no net"
    }
    return $net
}

# Nets by function: truth tables over a few source nets, as integers with one bit per
# input pattern, evaluated forward through the combinational cells by their Liberty
# functions. A register's QN net enters inverted, so that tables are in register values.
proc pattern {index count} {
    set half [expr {1 << $index}]
    set width [expr {2 * $half}]
    set bits [expr {((1 << $half) - 1) << $half}]
    while {$width < (1 << $count)} {
        set bits [expr {$bits | ($bits << $width)}]
        set width [expr {2 * $width}]
    }
    return $bits
}

set cell_functions [dict create]
proc cell_functions {master} {
    global cell_functions
    set name [$master getName]
    if {![dict exists $cell_functions $name]} {
        set outputs {}
        set cell [lindex [get_lib_cells */$name] 0]
        if {$cell ne "" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $name]} {
            foreach port [get_lib_pins -of_objects $cell] {
                set function [get_property $port function]
                if {[get_property $port direction] eq "output" && $function ne ""} {
                    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} [string map {! ~ * & + |} $function] {$in(\1)} expression
                    lappend outputs [get_property $port name] $expression
                }
            }
        }
        dict set cell_functions $name $outputs
    }
    dict get $cell_functions $name
}

proc evaluate {expression inputs mask} {
    array set in $inputs
    expr "($expression) & $mask"
}

proc tables {sources} {
    set count [llength $sources]
    set mask [expr {(1 << (1 << $count)) - 1}]
    set tables [dict create]
    set queue {}
    foreach net $sources {
        set bits [pattern [llength $queue] $count]
        if {[$net getBTerms] eq ""} {
            set bits [expr {~$bits & $mask}]
        }
        dict set tables [$net getName] $bits
        lappend queue $net
    }
    set evaluated [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set outputs [cell_functions [$inst getMaster]]
            if {![$term isInputSignal] || [dict exists $evaluated [$inst getName]] || ![llength $outputs]} {
                continue
            }
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    set input [$pin getNet]
                    if {$input eq "NULL" || ![dict exists $tables [$input getName]]} {
                        set inputs {}
                        break
                    }
                    lappend inputs [[$pin getMTerm] getName] [dict get $tables [$input getName]]
                }
            }
            if {![llength $inputs]} {
                continue
            }
            dict set evaluated [$inst getName] 1
            foreach {pin expression} $outputs {
                set output [[$inst findITerm $pin] getNet]
                if {$output ne "NULL"} {
                    dict set tables [$output getName] [evaluate $expression $inputs $mask]
                    lappend queue $output
                }
            }
        }
    }
    list $tables $mask
}

# The table of a condition on the sources' values, given as an expression in v(0), v(1)...
proc table_of {count condition} {
    set bits 0
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set index 0} {$index < $count} {incr index} {
            set v($index) [expr {($row >> $index) & 1}]
        }
        if $condition {
            set bits [expr {$bits | (1 << $row)}]
        }
    }
    return $bits
}

proc nets_with {what sources condition polarity} {
    lassign [tables $sources] tables mask
    set wanted [table_of [llength $sources] $condition]
    if {$polarity eq "inverted"} {
        set wanted [expr {~$wanted & $mask}]
    }
    set found {}
    dict for {name bits} $tables {
        if {$bits == $wanted} {
            lappend found [$::block findNet $name]
        }
    }
    if {![llength $found]} {
        error "no net carries $what ($polarity) in the routed database"
    }
    puts "Found $what ($polarity): [join [lmap net $found { $net getName }] {, }]"
    return $found
}

# Nets that the change reads
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [register_net "u_ingress.cfg_addr\[$bit\]" QN]
}
set region_n [lindex [nets_with "the global region decode" $address {($v(3) | $v(4) | $v(5) | $v(6) | $v(7) | $v(8) | $v(9) | $v(10) | $v(11)) == 0} inverted] 0]
set status_low_n [lindex [nets_with "the STATUS offset decode" [lrange $address 0 2] {$v(0) & !$v(1) & !$v(2)} inverted] 0]
set write_n [register_net u_ingress.cfg_write QN]
set read_n [register_net u_ingress.cfg_read QN]
foreach port {0 1} {
    set state {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend state [register_net "u_pacing.g_port\[$port\].u_sequencer.state\[$bit\]" QN]
    }
    set stopped($port) [lindex [nets_with "port $port stopped" $state {$v(3) & !$v(2) & !$v(1) & !$v(0)} true] 0]
}
set test_mode [$block findBTerm test_mode]
if {$test_mode eq "NULL"} {
    error "port test_mode, which the core reset reads, is not in the database"
}
set core_resets [nets_with "the core reset" [list [register_net u_core_reset.retime2 QN] [$test_mode getNet]] {$v(0) & !$v(1)} true]

# STATUS read path: the select registers of bits 4 to 6, whose D pins the change takes over
foreach bit {4 5 6} {
    set select($bit) [register "u_config.global_selected\[$bit\]"]
    set select_next($bit) [register_net "u_config.global_selected\[$bit\]" D]
}

# Free spares: every spare cell whose inputs all sit on its cluster's tie-low net
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r[0-9]+_c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        continue
    }
    set tied 1
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
                set tied 0
            }
        } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $kind $inst
    }
}
puts "Free spares: [join [lmap kind [dict keys $free] { format "%d %s" [llength [dict get $free $kind]] $kind }] {, }]"

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nearest free spare of a kind to a point, taken from the free list
proc take_spare {kind x y what} {
    global free spare_reach
    set best ""
    set best_distance 1e18
    foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $spare_reach} {
        error [format "no free spare %s lies within %.1f um of %s at (%.1f, %.1f)" $kind \
            [expr {$spare_reach / double($::dbu)}] $what [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# Gate mapping of the patched logic. STATUS bits 4 to 6 are ORed into the select registers'
# next values when a read of STATUS takes effect; the stop flag's register keeps the
# inverted value on QN, as synthesis maps every register.
#   name               kind   inputs                                        output net
set gates {
    status_address     nor2   {A region_n B status_low_n}                   status_address
    status_address_n   inv    {A status_address}                            status_address_n
    status_clear       nor2   {A write_n B status_address_n}                status_clear
    status_read        nor2   {A read_n B status_address_n}                 status_read
    stop_kept          nor2   {A stop_seen_n B status_clear}                stop_kept
    stop_kept_n        inv    {A stop_kept}                                 stop_kept_n
    no_stop            nor2   {A stopped0 B stopped1}                       no_stop
    stop_next          aoi21  {A1 no_stop A2 stop_kept_n B core_reset}      stop_next
    stop_seen          flop   {D stop_next CLK core_clock}                  stop_seen_n
    stop_seen_q        inv    {A stop_seen_n}                               stop_seen
    select4_next_n     inv    {A select_next4}                              select4_next_n
    select4_read_n     nand2  {A status_read B stopped0}                    select4_read_n
    select4            nand2  {A select4_next_n B select4_read_n}           select4
    select5_next_n     inv    {A select_next5}                              select5_next_n
    select5_read_n     nand2  {A status_read B stopped1}                    select5_read_n
    select5            nand2  {A select5_next_n B select5_read_n}           select5
    select6_n          aoi21  {A1 status_read A2 stop_seen B select_next6}  select6_n
    select6            inv    {A select6_n}                                 select6
}

# Existing nets by the names of the mapping, and the registers whose D pins take new nets
set core_reset [lindex $core_resets 0]
set existing [dict create region_n $region_n status_low_n $status_low_n write_n $write_n read_n $read_n \
    stopped0 $stopped(0) stopped1 $stopped(1) core_reset $core_reset \
    select_next4 $select_next(4) select_next5 $select_next(5) select_next6 $select_next(6)]
set takes_over [dict create select4 $select(4) select5 $select(5) select6 $select(6)]

# Places: each gate at the mean of the cells that its nets join, the released ones fixed;
# rounds let gates that only meet other gates settle between them. The core reset has
# copies all over the die, so the one nearest the new register is chosen once it is placed.
proc net_points {net} {
    lmap pin [$net getITerms] { center [$pin getInst] }
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach {name kind inputs output} $gates {
        set points {}
        foreach {pin signal} [list {*}$inputs Y $output] {
            if {[dict exists $existing $signal] && $signal ne "core_reset"} {
                lappend points {*}[net_points [dict get $existing $signal]]
            }
            if {[dict exists $takes_over $signal]} {
                lappend points [center [dict get $takes_over $signal]]
            }
            foreach {other other_kind other_inputs other_output} $gates {
                if {$other ne $name && [dict exists $places $other] &&
                    ($other_output eq $signal || $signal in [dict values $other_inputs])} {
                    lappend points [dict get $places $other]
                }
            }
        }
        if {[llength $points]} {
            set xs [lmap point $points { lindex $point 0 }]
            set ys [lmap point $points { lindex $point 1 }]
            dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Spares for the gates, in the mapping's order
set chosen [dict create]
foreach {name kind inputs output} $gates {
    lassign [dict get $places $name] x y
    set inst [take_spare $kind $x $y $name]
    dict set chosen $name $inst
    lassign [center $inst] cx cy
    puts [format "Gate %-16s %-6s on %-24s at (%6.1f, %6.1f), %5.1f um from its mean" $name $kind [$inst getName] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]]
}

# Clock of the new register: the leaf of the nearest register on the ungated core tree,
# the tree of the select registers beside it. A leaf is traced back through the tree's
# buffers and inverters to its root, and a clock gate on the way rules it out.
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return gated
        }
        if {![regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
set flop [dict get $chosen stop_seen]
set core_root [clock_root [[$select(6) findITerm CLK] getNet]]
if {$core_root eq "gated"} {
    error "the select registers of STATUS are on a gated branch, so the core tree's root is not known"
}
lassign [center $flop] fx fy
set leaves {}
dict for {name inst} $registers {
    lassign [center $inst] rx ry
    lappend leaves [list [expr {abs($rx - $fx) + abs($ry - $fy)}] $inst]
}
set core_clock ""
foreach entry [lsort -real -index 0 $leaves] {
    lassign $entry distance inst
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne "NULL" && [clock_root $leaf] eq $core_root} {
        set core_clock $leaf
        puts [format "Clock of %s from leaf %s, %.1f um from %s" [$flop getName] [$leaf getName] \
            [expr {$distance / double($dbu)}] [$inst getName]]
        break
    }
}
if {$core_clock eq ""} {
    error "no leaf of the core tree was found for the new register"
}
dict set existing core_clock $core_clock

# The core reset copy nearest the new register
set best_distance 1e18
foreach net $core_resets {
    foreach point [net_points $net] {
        set distance [expr {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set core_reset $net
        }
    }
}
dict set existing core_reset $core_reset
puts [format "Core reset from %s, %.1f um from the new register" [$core_reset getName] [expr {$best_distance / double($dbu)}]]

# Cuts and connections. The global router follows every edit from here on. A spare's
# inputs leave the tie-low net, except the scan flop's scan pins: the new register stays
# off the chains, with SE and SI tied low.
global_route -start_incremental
set rerouted [dict create]
proc touch {net} {
    dict set ::rerouted [$net getName] $net
}
set made [dict create]
proc signal_net {signal} {
    global existing made block
    if {[dict exists $existing $signal]} {
        return [dict get $existing $signal]
    }
    if {![dict exists $made $signal]} {
        if {[$block findNet $signal] ne "NULL"} {
            error "net $signal of the change is already in the database"
        }
        dict set made $signal [odb::dbNet_create $block $signal]
    }
    dict get $made $signal
}
# Spares and their tie nets are do-not-touch against repairs, which also bars these edits;
# the flag is lifted for the edits and set again after them
set guarded {}
foreach inst [dict values $chosen] {
    lappend guarded $inst
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] isDoNotTouch]} {
            lappend guarded [$pin getNet]
        }
    }
}
set guarded [lsort -unique $guarded]
foreach object $guarded {
    $object setDoNotTouch 0
}
foreach {name kind inputs output} $gates {
    set inst [dict get $chosen $name]
    foreach {pin signal} $inputs {
        set term [$inst findITerm $pin]
        touch [$term getNet]
        $term disconnect
        $term connect [signal_net $signal]
        touch [signal_net $signal]
    }
    set output_pin [expr {$kind eq "flop" ? "QN" : "Y"}]
    if {[dict exists $takes_over $output]} {
        set term [[dict get $takes_over $output] findITerm D]
        touch [$term getNet]
        $term disconnect
        $term connect [signal_net $output]
    }
    [$inst findITerm $output_pin] connect [signal_net $output]
    touch [signal_net $output]
}

foreach object $guarded {
    $object setDoNotTouch 1
}

# Every tie-low net of the spares keeps its tie cell
set ties 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r[0-9]+_c[0-9]+)_tie$} [$inst getName] -> cluster]} {
        continue
    }
    set tie_net [$block findNet spare_${cluster}_low]
    set tie_output ""
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set tie_output $pin
        }
    }
    if {$tie_net eq "NULL" || $tie_output eq "" || [$tie_output getNet] ne $tie_net} {
        error "the cuts left the tie-low net of cluster $cluster without its tie cell"
    }
    incr ties
}
puts "Tie-low nets of $ties clusters keep their tie cells"
foreach {name kind inputs output} $gates {
    set inst [dict get $chosen $name]
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$pin getNet] eq "NULL"} {
            error "[$inst getName]/[[$pin getMTerm] getName] is left open"
        }
    }
}

# Routing of the nets whose pins changed, on the released routes of all others
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
    }
    return $length
}
set wire_before [wire_length [dict values $rerouted]]
foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "Nets rerouted: [dict size $rerouted] ([join [lsort [dict keys $rerouted]] {, }])"

estimate_parasitics -global_routing
report_corners "spares connected, on global routes"

detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc [file rootname $::env(FLOW_OUT)].drc.rpt -verbose 1

set wire_after [wire_length [dict values $rerouted]]
puts [format "Wire of the changed nets: %.1f um as released, %.1f um now (%+.1f um)" [expr {$wire_before / double($dbu)}] \
    [expr {$wire_after / double($dbu)}] [expr {($wire_after - $wire_before) / double($dbu)}]]

set antennas [check_antennas -report_file [file rootname $::env(FLOW_OUT)].antenna.rpt]
if {$antennas} {
    error "$antennas antenna violations, and the kit has no diode to repair them with"
}

# Metal alone: every cell keeps its master, place and orientation, and none is added
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "cells changed by the change: [join [lrange $changed 0 20] {, }]"
}
puts "Cells unchanged: [dict size $cells_before], masters, places and orientations as released"
puts "Spare cells used: [dict size $chosen] in clusters [join [lsort -unique [lmap inst [dict values $chosen] { regsub {^spare_(r[0-9]+_c[0-9]+)_.*} [$inst getName] {\1} }]] {, }]"

# The changed nets and the spares used, for the picture of the change
set handle [open [file rootname $::env(FLOW_OUT)].changes w]
foreach name [lsort [dict keys $rerouted]] {
    puts $handle "net $name"
}
foreach inst [dict values $chosen] {
    puts $handle "cell [$inst getName]"
}
close $handle

write_db $::env(FLOW_OUT)
