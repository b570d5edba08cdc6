Clock gates and insertion delay
===============================

The release before this one (release-b4b1f12) met every target with the
insertion delay read midway between early and late arrival (331.9 ps). With the
5% late derate its latest core sink was clocked at 360.1 ps, above the 350 ps
limit, and its clock gates were a behavioural latch and an AND gate. These runs
put the kit's integrated clock gate into ``clock_gate`` and then brought the
late-derated insertion under 350 ps. All of them start from the same stitched
placement of the new RTL and differ only in ``flow/cts.tcl`` and
``flow/route.tcl``, each run at four threads.

Where the time went
-------------------

The expanded clock path of the latest sink in release-b4b1f12 at SS, late
(``report_checks -format full_clock_expanded`` on its routed database and
SPEF)::

    16.9   16.9 ^ core_clk (in)
    30.4   49.2 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)       at the west pin
    22.2   80.6 ^ clkbuf_1_0__f_core_clk/Y (BUFx6f_ASAP7_75t_L)   104 um east
    24.9  105.5 ^ clkbuf_leaf_1_core_clk/Y (BUFx4_ASAP7_75t_L)
    45.9  151.5 ^ _35566_/Y (OA222x2_ASAP7_75t_SL)                 the test clock mux
    32.2  186.0 ^ clkbuf_0__11771_/Y (BUFx16f_ASAP7_75t_L)         the tree proper
    ...
    32.2  345.5 ^ clkbuf_leaf_121__11771_/Y (BUFx12f_ASAP7_75t_L)

Placement puts the test clock mux at the registers' centre, 122 um from the
``core_clk`` pin. The tree builder buffers that single-load net in three stages
before the tree begins, so 105 ps pass before the mux and 151 ps before the
first buffer of the tree. The tree itself has five levels below the mux.

Integrated clock gates
----------------------

``clock_gate`` now instantiates ``ICGx2_ASAP7_75t_L`` with ``SE`` on
``test_en`` (``scan_en`` at the top). Three things in the flow had to follow.
The scan stitcher traced clock domains through the clock gates' clock pins
only, and its count of scan-enable loads now leaves out the gates' ``SE`` pins.
The equivalence reference reads the sequential LVT library, where the cell is.
And the first clock tree run with ``-clk_nets`` on the mux outputs left every
gated net without a tree (latest gated flop at 556.5 ps), because the tree
builder builds only the nets that it is given. Without ``-clk_nets`` and with
``-clone_clock_gates`` it copies a gate to the leaf clusters where that
balances the tree, as it copied the AND gates before: 26 gates in the RTL
stand as 109 in the routed block.

The final stage reports the clock-gating checks of every gate (release
build)::

    Clock-gating checks, slow: 109 clock gates, setup WNS 432.7 ps, hold WNS 176.8 ps
    Clock-gating checks, fast: 109 clock gates, setup WNS 702.3 ps, hold WNS 81.0 ps

The equivalence checker proves the stitched netlist equal to the RTL with the
cells in place (``make equivalence``, verdict EQUIVALENT).

Attempts on insertion
---------------------

Figures are from the target check on each run's routed design at SS. Setup WNS
is the functional mode at SS and hold buffers are the target check's share of
standard-cell area.

=================  ===============================================  ============  =======  =====  ==========
run                clock tree                                       late-derated  nominal  setup  hold cells
=================  ===============================================  ============  =======  =====  ==========
icg-rootnets       trees on the mux outputs only (-clk_nets)        556.5 (CTS)   n/a      n/a    n/a
icg-mux-centre     mux at the centre, gates copied                  377.2         348.6    +54.1  10.02%
icg-hb             as icg-mux-centre, delay cells for hold          375.5         346.9    +73.0  6.19%
icg-muxes-at-pins  all three muxes beside their pins, delay cells   334.1         306.6    +18.4  8.31%
icg-core-mux       core mux beside its pin, link muxes at centre    334.9         307.5    +65.5  8.55%
sram-buffer        as icg-core-mux, BUFx12f at each SRAM clock pin  326.5         299.4    +85.1  8.39%
=================  ===============================================  ============  =======  =====  ==========

The clock gates alone made the tree later (icg-mux-centre against the 360.1 ps
of release-b4b1f12): the ungated branches gain levels to match the gated ones.
Inserting one strong buffer at the pin in front of the mux (not in the table)
changed nothing, because the tree builder still buffers the long net to the mux
(CTS latency 96.1 to 373.1 ps against 91.4 to 368.5 ps without it).

With the core mux placed beside the pin before the tree is built, the long
way from the pin becomes the trunk of the tree, and the three stages in front
of the mux go. The latest sink moves 40 ps earlier. Moving the link muxes to
their east pins as well (icg-muxes-at-pins) gains nothing for the core tree
and parts the three roots in shift mode, where ``scan_clk`` now had to reach
the west and east edges from the south pin. Setup fell to +18.4 ps on the
ingress inputs. icg-core-mux was kept: only the core mux moves, and the link
muxes stay together near the centre.

The latest sinks of icg-core-mux were the SRAM clock pins, 13.8 ps later than the
mean against a 15 ps tolerance. Each pin had a copy of its neighbouring leaf
buffer (BUFx6f), which drives the pin's load, as much as 50 flops, slowly. A
BUFx12f in its place (sram-buffer) brings the pins to +5.7 ps, the latest sink
to 326.5 ps late-derated and the skew outside offsets to 17.5 ps. The flow keeps it.

Outcome
-------

Build of commit with the BUFx12f at the SRAM clock pins, target check at SS::

    PASS insertion delay 326.5 ps at the latest sink with the late derate, 299.4 ps without (limit 350)
    PASS skew outside scheduled offsets 17.5 ps, from u_pacing.u_allocator.config_rate[2][5]$_DFFE_PP_/CLK (281.9) to u_channel3.u_bank_even.u_macro/clk (299.4) (limit 80)
    PASS SRAM clock pins built at 5.7 ps against 0 planned (tolerance 15)
    PASS hold buffers 620.8 of 7400.3 um2 standard-cell area, 8.39% (limit 10%)

The hold-buffer share rose from 6.47% to 8.39%. Most of the new hold cells sit
on scan hops between FIFO entries, whose flops lie interleaved bit by bit but
hang under different clock gates, so every such hop crosses two gate subtrees
and their on-chip variation (*Scan pins at the chain ends* has the count). A
chain order that keeps hops under one gate would cut them, at a large cost in
scan wire; it was not tried.
