# Functional mode of release 1.9: release 1.5's constraints, and the link half of each
# port's reset seen in the core clock
source constraints/mayenne_func.sdc

# Port reset order: the link half's reset state into a core synchronizer, which holds the
# core side of the port's FIFO and handshake until the link side is reset
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {lnk0_clk lnk1_clk}] -to [get_pins {u_framer*.u_link_reset_sync.stage1*/D}]
# Port reset order: a level that stays up for link cycles, so no hold relation
set_false_path -hold -from [get_clocks {lnk0_clk lnk1_clk}] -to [get_pins {u_framer*.u_link_reset_sync.stage1*/D}]
