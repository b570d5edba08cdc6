# Power recovery level: settings that differ from the block's

# Each SRAM's clock gate takes the place of the BUFx12f that the block hangs beside the
# nearest ungated leaf buffer, so the gated branch keeps the block's number of stages. An
# ICGx8DC drives the macro pin and its wire; with ICGx4 the SRAM clock pins came about
# 20 ps later at the slow corner.
set sram_clock_gates 1
set sram_clock_gate_cell ICGx8DC_ASAP7_75t_L

# The block's tree put the latest core sink at 387 to 424 ps after the tree in every fresh
# synthesis of release 1.1's RTL, gated or not. The grade's tree settings brought it to
# 362 to 365 ps: one buffer at the core clock pin, buffers up to BUFx24, and the earliest
# of three clusterings.
set clock_pin_drives_mux 1
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_clusterings {{} {-sink_clustering_size 40} {-sink_clustering_size 64}}
