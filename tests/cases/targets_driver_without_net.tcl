# Fault case for the target check: one unloaded adder output loses its net, as in a
# routed layout where the router dropped a net that drives nothing, and the leaf buffer of
# the latest core_clk sink and the buffer that feeds it are swapped for the weakest RVT
# buffer. The check must pass over the pin without a net and still refuse the late clock.
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set dropped ""
foreach inst [$block getInsts] {
    if {![regexp {^(FA|HA)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term getIoType] eq "OUTPUT" && $net ne "NULL"
                && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set dropped "[$inst getName]/[[$term getMTerm] getName]"
            odb::dbNet_destroy $net
            break
        }
    }
    if {$dropped ne ""} {
        break
    }
}
if {$dropped eq ""} {
    error "no unloaded adder output in the layout"
}
puts "$dropped: net removed"

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    error "net [$net getName] has no driver"
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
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
