# Layout settings of the block, by stage

# Kit
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set cell_lefs [lmap vt $vt_flavors { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Liberty of the slow corner; the SRAM has only a typical view and comes last
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend slow_libs $lib_dir/$sram_master.lib

# Cells barred from layout as in synthesis: no flop without a scan twin, no weak sizes
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7*}

# Floorplan
# The outline is frozen from the first full synthesis: its standard-cell area plus
# the eight SRAMs, at 52% utilization, 1.3 times as wide as it is high.
set first_cell_area 5531.4
set sram_area [expr {8 * 16.72 * 84.0}]
set start_utilization 0.52
set aspect_ratio 1.3
set core_margin 1.08
# Rows come in multiples of eight so that the core top lies on the SRAM pins' M4 grid.
set row_multiple 8

# Macros
# Pairs: each stream channel between an R180 and an MX macro. Row: one macro per channel,
# MX, with the channel on its pin side. Shared: two streams' channels between one pair.
set sram_count 8
set sram_arrangement pairs
set sram_width 16.72
set sram_height 84.0
set channel_width 14.04
set sram_row_place north
set sram_row_align centre
set channel_rows 1
set macro_halo 1.08
set macro_pin_grid 0.048
set macro_pin_offset 0.024

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_corner_avoidance 2.0
# Pins copied from the release keep their places unless a derivative remaps them
set pin_remap 0
set pin_band_margin 1.0
set west_pins {ing_* rsp_* core_clk core_rst_n}
set east_port0_pins {tx0_* phy0_* lnk0_*}
set east_port1_pins {tx1_* phy1_* lnk1_*}
set south_pins {scan_* test_mode}

# Routing layers
set min_route_layer M2
set max_route_layer M7
set power_layers {M8 M9}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
# Pitches keep both nets' M5 straps under free M7 tracks and both nets' M6 straps on track.
set m5_width 0.120
set m5_pitch 5.376
set m6_width 0.288
set m6_pitch 10.752
set m8_width 1.6
set m8_pitch 10.752
set m9_width 1.6
set m9_pitch 10.8
set m8_m9_cut_pitch 0.114
# Every third M7 track, counted from the first track of the die, belongs to the top.
set m7_reserved_every 3
set m7_reserved_phase 0
set stack_cut_pitch 0.080

# Scan
# Chains run through the flops in order of place, or gate by gate
set scan_order_by_gate 0
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Spare cells: none in the block. A level that has them sets the mix of a cluster (master,
# count, name), its tie and the grid pitches (um), and places them before placement.
set spare_mix {}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch_x 11.7
set spare_pitch_y 12.06

# Global placement
set place_density 0.62
set wire_rc_layer M5

# Clock trees in LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_options {}

# Sink clusterings of the core tree: one build with the tree builder's own in the block.
# A budget (ps) on the latest sink after the tree stops the stage when passed.
set tree_clusterings {{}}
set tree_latest_budget ""

# SRAM clock gates: off in the block, whose SRAM clocks run ungated
set sram_clock_gates 0
set sram_clock_gate_cell ""
set sram_clock_gate_feed leaf

# Clock pin to its test mux: buffered by the tree builder in the block
set clock_pin_drives_mux 0
set clock_pin_buffer BUFx4_ASAP7_75t_L

# Hold at the SRAM inputs: off in the block, where hold repair places every delay cell
set sram_hold_on_short_side 0
set sram_hold_cell HB1xp67_ASAP7_75t_R
set sram_hold_margin 10.0
set sram_hold_rounds 4
set sram_hold_setup_reserve 150.0

# Timing judged at placement
set placed_core_wns_goal -50.0

# A speed grade's own settings, over the block's
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
