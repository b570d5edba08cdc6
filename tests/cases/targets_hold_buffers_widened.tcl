# Fault case for the target check: every hold buffer, those of hold repair (hold<number>)
# and the SRAM hold pass's delay cells (sram_hold<number>) alike, is swapped for the widest
# buffer, which takes the hold-buffer area well past its share of the standard-cell area.
source flow/load.tcl
read_def $::env(CASE_DEF)

set wide [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(sram_)?hold\d+$} [$inst getName]] && [$inst swapMaster $wide]} {
        incr swapped
    }
}
puts "$swapped hold buffers swapped for BUFx16f_ASAP7_75t_R"
write_def $::env(CASE_OUT)
