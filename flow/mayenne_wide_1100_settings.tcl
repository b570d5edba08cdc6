# 1.1 GHz grade of the wide-memory level: release 1.6's settings, and those that differ
source flow/mayenne_wide_settings.tcl

# Hold at the SRAM address and enable pins goes on the short branches, off the read
# decision's path through the address mux
set sram_hold_on_short_side 1

# The short branches take delay cells until the SRAM pins have 40 ps of hold at FF, in up
# to twelve rounds, one mux input a round. Hold repair pads any end that meets hold by
# only a few ps, and at these pins it put that padding at the pin, on the read decision's
# path: with the block's 10 ps and four rounds, hold at the address pins rose from 10 to
# about 45 ps and their setup slack fell from about 110 to 30 ps at SS.
set sram_hold_margin 40.0
set sram_hold_rounds 12
