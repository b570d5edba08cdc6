# Power recovery level: settings that differ from the block's

# Each SRAM's clock gate takes the place of a tree buffer level: it hangs on the net that
# feeds the leaf buffer's own driver, beside that leaf, and drives the macro pin and its
# wire. Beside the leaf in place of the block's BUFx12f, an ICGx8DC clocked the SRAM pins
# 14.3 ps late at SS after routing. One level up, an ICGx8DC came 12.5 ps early after the
# tree and an ICGx4DC 2.4 ps late, and the ICGx4DC routed at +0.1 ps (SS) and -5.2 ps (FF).
set sram_clock_gates 1
set sram_clock_gate_cell ICGx4DC_ASAP7_75t_L
set sram_clock_gate_feed upper

# The block's tree put the latest core sink at 387 to 424 ps after the tree in every fresh
# synthesis of release 1.1's RTL, gated or not. The grade's tree settings brought it to
# 362 to 365 ps: one buffer at the core clock pin, buffers up to BUFx24, and the earliest
# of three clusterings.
set clock_pin_drives_mux 1
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_clusterings {{} {-sink_clustering_size 40} {-sink_clustering_size 64}}
