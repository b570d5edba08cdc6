# Fault case for the LEF check: the abstract as the layout tool writes it with occupied
# layers bloated, which blocks M7 over the whole die and so every reserved track
set ::env(FLOW_IN) $::env(CASE_DB)
source flow/load.tcl

write_abstract_lef -bloat_occupied_layers $::env(CASE_OUT)
