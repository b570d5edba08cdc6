# Skew schedule of core_clk in the 1.1 GHz grade: each group's clock offset from the mean
# register arrival (ps, negative is early) at SS, and at FF where a buffer stage gives less,
# the registers it holds and the path it serves

# A leaf buffer of the same size hung below the leaf adds about 21 ps at SS and 12 ps at
# FF, and the late group is built from that one stage. One stage off the early side gave
# the decision 15 ps at SS and 7 ps at FF in the trial layouts, which moved its paths by
# less than repair moves them from one layout to the next, so the decision stays at zero.
set skew_groups {
    decision {
        offset 0
        registers {u_pacing.u_pace.g_stream*.pace_accumulator* u_pacing.u_pace.g_stream*.share_active*}
        serves "read decision: accumulator carry, stream choice and address mux into the SRAM address and enable pins, and the read pointer increment"
    }
    short_to_sram {
        offset 20
        offset_fast 11
        registers {u_pacing.u_pace.g_stream*.read_pointer* u_channel*.stage_even_row* u_channel*.stage_odd_row* u_channel*.loaded_* u_channel*.staged_*}
        serves "short paths into the SRAM address and enable pins (read pointer, write stage row and valid), against the SRAM's 50 ps hold"
    }
}

# Every other register, the SRAM clock pins and the port registers among them, stays at
# zero: the port budgets count from the mean arrival.

# Largest offset that any group may take, and how far the built offset may lie from plan
set skew_offset_limit 100
set skew_offset_tolerance 15
