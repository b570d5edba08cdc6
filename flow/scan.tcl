# Scan flops: every plain flop with a scan twin is replaced by that twin
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# The twin takes scan_en on SE. Until the chains are stitched, each flop's SI reads
# its own QN, so the flop holds its value in shift and needs no tie cell.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} $master -> kind suffix]} {
        continue
    }
    if {![dict exists $scan_twins $kind]} {
        dict incr kept $master
        continue
    }
    set twin [$db findMaster "[dict get $scan_twins $kind]_$suffix"]
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    $inst rename "${name}__plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Scan flops: $swapped swapped"
dict for {master count} $kept {
    puts "Without a scan twin: $count $master"
}

write_db $::env(FLOW_OUT)
