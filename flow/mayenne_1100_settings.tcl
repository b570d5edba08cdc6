# 1.1 GHz grade: settings that differ from the block's

# Hold at the SRAM address and enable pins goes on the short branches, off the read
# decision's path through the address mux
set sram_hold_on_short_side 1

# The core clock pin drives its test mux, which sits beside it, through one small buffer
# in place of the tree builder's two, so that the late group stays within the insertion
# limit
set clock_pin_drives_mux 1

# The tree may use BUFx16f and BUFx24 below its root, and a BUFx24 at the root. With the
# block's list up to BUFx12f the tree builder took one more level on this placement and
# the latest sink came 23 ps later (365 against 342 ps right after the tree).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# Three core trees from the same placement, each taken back after it is measured, and the
# one with the earliest latest sink kept: the tree builder's own clustering, then clusters
# of 40 and 64 sinks. The budget on the latest sink after the tree is the 350 ps limit plus
# the 21.6 ps by which release 1.2's latest sink came down from the tree (362.7 ps) to the
# routed layout (341.1 ps).
set tree_clusterings {{} {-sink_clustering_size 40} {-sink_clustering_size 64}}
set tree_latest_budget 371.6
