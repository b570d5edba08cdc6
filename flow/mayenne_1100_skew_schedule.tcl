# Skew schedule of core_clk: each group's clock offset from the mean register arrival
# (ps, negative is early), the registers it holds and the path it serves

# With balanced clocks, placed timing at the slow corner leaves the read decision about
# 100 ps of setup slack from the accumulators to the SRAM address pins and 180 ps into the
# accumulators. After the tree, hold buffers on the address nets (the SRAM's 50 ps hold)
# set that path, and a trial at -30 ps ended 10 ps worse there after repair, with more hold
# buffers. No path needs the early clock, so the group is planned at 0.
set skew_groups {
    decision {
        offset 0
        registers {u_pacing.u_pace.g_stream*.pace_accumulator* u_pacing.u_pace.g_stream*.share_active*}
        serves "read decision: accumulator carry, stream choice and address mux into the SRAM address pins"
    }
    read_pointer {
        offset 0
        registers {u_pacing.u_pace.g_stream*.read_pointer* u_pacing.u_pace.g_stream*.read_last*}
        serves "read address and enable, a few gates before the SRAM pins with their 50 ps hold"
    }
}

# Every other register, the SRAM clock pins and the port registers among them, stays at
# zero: the port budgets count from the mean arrival.

# Largest offset that any group may take, and how far the built offset may lie from plan
set skew_offset_limit 100
set skew_offset_tolerance 15
