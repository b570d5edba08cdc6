# Final views of the routed design, then extracted timing in each mode and corner
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
add_shift_mode

set final [file rootname $::env(FLOW_OUT)]

# Database, DEF and netlist first: extraction drops the router's patches from the database
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog $final.v

# GDS from the DEF with the kit's cell layouts, and a picture of the die
set cell_gds [lmap vt $vt_flavors { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set stream [list $::env(PYTHON_EXE) flow/gds.py --def $final.def --top $::env(DESIGN_TOP) \
    --tech $platform_dir/KLayout/asap7.lyt --layers $platform_dir/KLayout/asap7.lyp \
    --gds $final.gds --png $final.png]
foreach lef [list $tech_lef {*}$cell_lefs $sram_lef] {
    lappend stream --lef $lef
}
foreach gds $cell_gds {
    lappend stream --cells-gds $gds
}
set ::env(QT_QPA_PLATFORM) offscreen
puts [exec {*}$stream 2>@1]

# Parasitics from the routed metal, by the kit's extraction rules, for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

report_corners "extracted"

# Clock-gating checks: the setup and hold of each clock gate's enable against its clock,
# in both functional scenes. A gate whose enable no check reaches stops the stage.
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/ENA"]
    }
}
foreach scene {slow fast} {
    set worst {}
    foreach {check delay} {setup max hold min} {
        set slacks {}
        foreach pin $gate_pins {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -to $pin]
            if {![llength $paths]} {
                error "clock gate enable [get_full_name $pin] has no $check check at $scene"
            }
            lappend slacks [sta::time_sta_ui [[lindex $paths 0] slack]]
        }
        lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "Clock-gating checks, %s: %d clock gates, setup WNS %.1f ps, hold WNS %.1f ps" $scene \
        [llength $gate_pins] {*}$worst]
}
foreach scene {slow fast shift_slow shift_fast} {
    puts "Worst paths, $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay max -scenes $scene -fields {fanout slew} -digits 1
    report_checks -path_delay min -scenes $scene -fields {fanout slew} -digits 1
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_design_area
