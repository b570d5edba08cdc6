# Fault case for the floorplan check: every cluster of each second grid row removed, which
# halves the spare area and leaves registers far from a cluster
source flow/load.tcl
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set doomed {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_r(\d+)_c\d+_} [$inst getName] -> row] && [scan $row %d] % 2} {
        lappend doomed $inst
    }
}
foreach inst $doomed {
    odb::dbInst_destroy $inst
}
set removed [llength $doomed]
if {!$removed} {
    error "the placed design has no spare cells"
}
set empty {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} {
        lappend empty $net
    }
}
foreach net $empty {
    odb::dbNet_destroy $net
}
puts "$removed spare cells removed"

write_def $::env(CASE_OUT)
