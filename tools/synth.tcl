# Synthesis with gatesyn at the slow corner (gatesyn tools/synth.tcl, run from the project's root)
source flow/settings.tcl

set out $::env(SYNTH_OUT)
set top $::env(DESIGN_TOP)
set rtl $::env(DESIGN_RTL)
set depth $::env(CDC_FIFO_DEPTH)

# Libraries: the first sets the units, so the SRAM's typical view comes last
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# Registers keep their names, places and polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n lnk0_rst_n lnk1_rst_n}

read_rtl -top $top -parameter CDC_FIFO_DEPTH=$depth {*}$rtl
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage

# Threshold mix: the plan allows SLVT on at most 35% of the cells
array set flavors {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor]} {
        incr flavors($flavor)
    }
}
set total [expr {$flavors(L) + $flavors(R) + $flavors(SL)}]
puts [format "Threshold mix: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
    $flavors(L) $flavors(R) $flavors(SL) $total [expr {100.0 * $flavors(SL) / max($total, 1)}]]

write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
write_cell_counts -netlist $out/$top.v -top $top -macro_lib $lib_dir/$sram_master.lib $out/cell_counts.txt
