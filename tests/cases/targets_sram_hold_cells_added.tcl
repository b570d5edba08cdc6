# Fault case for the target check: a wide buffer, named as the SRAM hold pass names its
# delay cells, is added at every data and mask input of every SRAM. Its input joins the
# pin's net and its output is left without a net, so that no net lacks parasitics. These
# cells alone take the hold-buffer area past its share of the standard-cell area, so the
# check must count them as hold buffers.
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set wide [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set location [$inst getLocation]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || ![regexp {^(wd_in|w_mask_in)} [[$term getMTerm] getName]]} {
            continue
        }
        set buffer [odb::dbInst_create $block $wide "sram_hold[expr {100000 + $added}]"]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        incr added
    }
}
if {$added == 0} {
    error "no SRAM data or mask input found"
}
puts "$added wide buffers added at SRAM inputs, named sram_hold<number>"
write_def $::env(CASE_OUT)
