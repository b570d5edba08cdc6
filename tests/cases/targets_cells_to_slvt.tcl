# Fault case for the target check: every standard cell that has an SLVT twin of the same
# name is swapped for it, far beyond the SLVT share the plan allows.
source flow/load.tcl
read_def $::env(CASE_DEF)

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"
write_def $::env(CASE_OUT)
