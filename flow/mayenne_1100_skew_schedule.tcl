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

# Text of the hand-off skew schedule
set schedule_summary {One group is offset in this grade: the registers whose short paths end at the SRAM
address and enable pins are clocked one buffer stage late, about 20 ps at SS and 11 ps
at FF. The decision group is listed at 0 ps.}
set schedule_reasons {The SRAM wants 50 ps of hold at its address and enable pins. Those pins are driven by
the bank's address mux, whose data inputs come a few gates from the read pointer and the
write stage registers, while the read decision reaches the same pins through the mux
select. Clocking the short paths' registers one stage late gives them the hold margin
that delay cells gave before. Against the same layout with both groups at 0 ps, the
late group took the delay cells that hold repair put on the short branches from 127 to
40 and all hold cells from 7,635 to 7,061, and the worst setup slack into the SRAM pins
went from +38.9 to +77.8 ps (flow extraction, SS). The late capture also helps the read
pointer increment, which ends in the same registers.

The read decision's registers (accumulators and shares) were also clocked one stage
early, 15 ps at SS and 7 ps at FF. In two pairs of otherwise equal layouts this moved
the worst path into the SRAM pins by +32 ps in one pair and by -9 ps in the other, which
is within what repair moves it from one layout to the next, so the group stays at 0 ps.
A second stage early was not tried.

Every offset lengthens the insertion delay of its group, and the latest sink of this grade
is a member of the late group at 341.1 ps with the late derate, against the limit of
350 ps. The grade's tree therefore starts from one BUFx4 at the core clock pin in place
of the tree builder's two buffers, and uses BUFx16f and BUFx24 above the leaves.
The run record of the grade has the figures of every trial.}

# Largest offset that any group may take, and how far the built offset may lie from plan
set skew_offset_limit 100
set skew_offset_tolerance 15
