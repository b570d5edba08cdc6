# Fault case for the scan shift simulation: chain 5 cut in its middle, where one flop's
# scan input is left open
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]

# Back from scan_out[5] through buffers and 200 flops
proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "net [$net getName] has no driver"
}
set net [[$block findBTerm scan_out\[5\]] getNet]
set flops 0
while {$flops <= 200} {
    set inst [driver_inst $net]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
    } else {
        error "chain 5 reaches [$inst getName] after $flops flops"
    }
}

[$inst findITerm SI] disconnect
puts "scan input of [$inst getName] left open"

write_verilog $::env(CASE_OUT)
