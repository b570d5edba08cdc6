# Floorplan: outline, rows and routing tracks
source flow/load.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)

# Outline
set core_area [expr {($first_cell_area + $sram_area) / $start_utilization}]
set rows [expr {$row_multiple * round(sqrt($core_area / $aspect_ratio) / $row_height / $row_multiple)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]

# A derivative on a smaller outline gives its rows and sites outright
if {[info exists core_rows]} {
    set rows $core_rows
    set core_height [expr {$rows * $row_height}]
    set sites $core_sites
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, %.0f um2, %d rows of %d sites" $core_width $core_height [expr {$core_width * $core_height}] $rows $sites]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $::env(FLOW_OUT)
