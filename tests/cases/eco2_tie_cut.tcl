# Stop case for the metal-only change: every spare tie cell is cut from its tie-low net, so
# no tie-low net keeps its tie cell
# Reach: 30
# Stops with: without its tie cell
source flow/load.tcl
read_db $::env(CASE_DB)

set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                [$pin getNet] setDoNotTouch 0
                $pin disconnect
                incr cut
            }
        }
    }
}
if {!$cut} {
    error "the routed database has no spare tie cell"
}
puts "$cut tie cells cut"

write_db $::env(CASE_OUT)
