# Fault case for the floorplan check: a crossing FIFO synchronizer's first stage traded
# with the last flop of its scan chain, so that the chain ends on it
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]

# Each chain walked back from its scan_out: for every scan flop, the pin on its QN net
# that carries the chain on, through any buffers that repair put on the way
proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
set onward [dict create]
set last_of [dict create]
for {set chain 0} {$chain < 20} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set load ""
    set last ""
    while {[set inst [driver_inst $net]] ne ""} {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set onward $inst $load
            if {$last eq ""} {
                set last $inst
                dict set last_of $chain $inst
            }
            dict set chain_of $inst $chain
            set load [$inst findITerm SI]
        } else {
            set load [$inst findITerm A]
        }
        set net [$load getNet]
    }
}

# A first stage that neither ends its chain nor feeds the last flop
foreach inst [$block getInsts] {
    if {![string match u_framer0.u_fifo.u_write_sync.stage1* [$inst getName]]} {
        continue
    }
    set first_stage $inst
    set last [dict get $last_of [dict get $chain_of $inst]]
    if {$last ne $first_stage && [[dict get $onward $first_stage] getInst] ne $last} {
        break
    }
}

# Trade scan inputs and onward pins of the two flops
set first_stage_input [[$first_stage findITerm SI] getNet]
set last_input [[$last findITerm SI] getNet]
set first_stage_load [dict get $onward $first_stage]
set end_load [dict get $onward $last]
foreach term [list [$first_stage findITerm SI] [$last findITerm SI] $first_stage_load $end_load] {
    $term disconnect
}
[$first_stage findITerm SI] connect $last_input
[$last findITerm SI] connect $first_stage_input
$first_stage_load connect [[$last findITerm QN] getNet]
$end_load connect [[$first_stage findITerm QN] getNet]
puts "[$first_stage getName] now ends its chain, [$last getName] took its place"

write_def $::env(CASE_OUT)
