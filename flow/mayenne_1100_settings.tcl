# 1.1 GHz grade: settings that differ from the block's

# Hold at the SRAM address and enable pins goes on the short branches, off the read
# decision's path through the address mux
set sram_hold_on_short_side 1

# The core clock pin drives its test mux, which sits beside it, without the tree builder's
# two buffers, so that the late group stays within the insertion limit
set clock_pin_drives_mux 1
