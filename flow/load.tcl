# Kit views, then the database of the stage before
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}

if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    read_db $::env(FLOW_IN)
}
