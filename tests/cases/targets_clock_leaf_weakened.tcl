# Fault case for the target check: the leaf buffer of the latest core_clk sink and the
# buffer that feeds it are swapped for the weakest RVT buffer, which clocks their
# registers late enough to break the skew and insertion limits.
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    error "net [$net getName] has no driver"
}
set sink [$block findITerm {u_pacing.g_port[1].u_repacer.owner_record[125]$_DFFE_PP_/CLK}]
if {$sink eq "NULL"} {
    error "the register of this case is not in the layout"
}
set leaf [driver_of [$sink getNet]]
set upper [driver_of [[$leaf findITerm A] getNet]]
foreach inst [list $leaf $upper] {
    puts "[$inst getName]: [[$inst getMaster] getName] swapped for BUFx2_ASAP7_75t_R"
    $inst swapMaster $weak
}
write_def $::env(CASE_OUT)
