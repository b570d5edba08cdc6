# Scan hops of the routed design into and out of clock gates, and their hold at FF in both modes
source flow/settings.tcl

proc input {name default} {
    set file [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {![file readable $file]} {
        error "$name: $file cannot be read"
    }
    return $file
}
set release build/mayenne_lp/flow
set db_file [input HOPS_DB $release/12_final.odb]
set spef_file [input HOPS_SPEF $release/12_final.spef]
set chains_file [input HOPS_CHAINS $release/7_stitch.chains]
set func_sdc [input HOPS_FUNC_SDC constraints/mayenne_func.sdc]
set shift_sdc [input HOPS_SHIFT_SDC constraints/mayenne_shift.sdc]

# Kit views at the fast corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $db_file
read_spef -name routed $spef_file

# One fast scene in each mode, with the routed parasitics
set ::clock_tree_built 1
set_mode func
define_scene func_fast -mode func -liberty $fast_libs -spef routed
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_fast -mode shift -liberty $fast_libs -spef routed
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode func

set block [ord::get_db_block]

# Single-input cells (clock buffers, inverters, hold buffers) pass a net on
proc single_input {inst} {
    set inputs 0
    set outputs 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$term getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no output"
}

# Sinks behind each clock gate, through the tree's buffers
set gates 0
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set sink [$term getInst]
            if {[single_input $sink]} {
                lappend nets [[output_term $sink] getNet]
            } else {
                dict set gated [$sink getName] [$inst getName]
            }
        }
    }
}
if {!$gates} {
    error "no clock gate found in $db_file"
}

# Chains: chain, clock, position, instance
set chains {}
set file [open $chains_file]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 2]]} {
        error "$chains_file:$number: cannot parse '$line'"
    }
    lassign $fields chain clock position name
    dict lappend chains $chain [list $position $name]
}
close $file
if {![dict size $chains]} {
    error "$chains_file holds no chain"
}

# Each hop's launching QN must drive the capturing SI, through buffers only
set hops 0
set capture_gated 0
set launch_gated 0
set both_gated 0
set gated_si {}
set gated_flops 0
dict for {chain flops} $chains {
    set flops [lsort -integer -index 0 $flops]
    set previous ""
    set expected 0
    foreach flop $flops {
        lassign $flop position name
        if {$position != $expected} {
            error "chain $chain: position $position where $expected was due"
        }
        incr expected
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain $chain: no instance $name in $db_file"
        }
        incr gated_flops [dict exists $gated [$inst getName]]
        if {$previous ne ""} {
            set si [$inst findITerm SI]
            set net [$si getNet]
            while {$net ne "NULL"} {
                set driver ""
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver $term
                    }
                }
                if {$driver eq "" || ![single_input [$driver getInst]]} {
                    break
                }
                foreach term [[$driver getInst] getITerms] {
                    if {[$term isInputSignal]} {
                        set net [$term getNet]
                    }
                }
            }
            if {$net eq "NULL" || $driver eq "" || [$driver getInst] ne $previous || [[$driver getMTerm] getName] ne "QN"} {
                error "chain $chain: $name/SI is not driven by [$previous getName]/QN"
            }
            incr hops
            set capture [dict exists $gated [$inst getName]]
            set launch [dict exists $gated [$previous getName]]
            incr capture_gated $capture
            incr launch_gated $launch
            incr both_gated [expr {$capture && $launch}]
            if {$capture || $launch} {
                lappend gated_si [sta::db_to_sta_pin $si]
            }
        }
        set previous $inst
    }
}

# Worst hold over a set of pins in one scene. Pins without a hold check are left out of the count of timed pins.
proc worst_hold {scene pins} {
    set worst ""
    set timed 0
    foreach pin $pins {
        set paths [find_timing_paths -scenes $scene -path_delay min -to $pin]
        if {![llength $paths]} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack]} {
            error "$scene: no slack for hold at [get_full_name $pin]"
        }
        incr timed
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    if {$worst eq ""} {
        return [list $timed "none" "no pin" ""]
    }
    lassign $worst slack pin
    list $timed [format %.1f $slack] [get_full_name $pin] $pin
}

puts "Scan hops: $hops in [dict size $chains] chains"
puts "Clock gates: $gates, with $gated_flops chain flops behind them"
puts "Gated scan hops: [llength $gated_si] of $hops (capture behind a gate $capture_gated, launch behind a gate $launch_gated, both $both_gated)"
lassign [worst_hold func_fast $gated_si] timed slack pin
puts "Worst functional hold on their SI at FF: $slack ps on $pin ($timed of [llength $gated_si] SI pins timed, $func_sdc)"
lassign [worst_hold shift_fast $gated_si] timed slack pin worst_pin
puts "Worst shift hold on their SI at FF: $slack ps on $pin ($timed of [llength $gated_si] SI pins timed, $shift_sdc)"
if {$worst_pin ne ""} {
    report_checks -scenes shift_fast -path_delay min -to $worst_pin -format full_clock_expanded
}

# Clock pins behind the gates that scan_clk reaches in shift mode
set_mode shift
set clocked 0
dict for {name gate} $gated {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set clocks [lmap clock [get_property [sta::db_to_sta_pin $term] clocks] { get_name $clock }]
        if {"scan_clk" in $clocks} {
            incr clocked
            break
        }
    }
}
puts "Sinks behind the gates that scan_clk reaches in shift mode: $clocked of [dict size $gated]"

# SRAM data, address and control pins behind the gates
set sram_pins {}
set srams 0
dict for {name gate} $gated {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    incr srams
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk"} {
            lappend sram_pins [sta::db_to_sta_pin $term]
        }
    }
}
set_mode func
lassign [worst_hold func_fast $sram_pins] timed slack pin
puts "Worst functional hold on the inputs of $srams gated SRAMs at FF: $slack ps on $pin ($timed of [llength $sram_pins] pins timed)"
lassign [worst_hold shift_fast $sram_pins] timed slack pin
puts "Worst shift hold on the inputs of $srams gated SRAMs at FF: $slack ps on $pin ($timed of [llength $sram_pins] pins timed)"
