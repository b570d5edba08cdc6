Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a concrete failing
case, was checked against the plan and the kit's files, and is fixed in the
specification. R1 to R14 come from the first review of the plan, and R15 to R19
from a second review of the fixed plan. R20 to R29 come from an independent
review of release 1.3's SRAM clock gating (level ``mayenne_lp``), made with the
requirements, the plan and the change alone, which worked each failing case
through the RTL, the constraints and the routed layout of run lp-route-8. R30
to R38 come from an independent review of the compact derivative (level
``mayenne_compact``), made with the requirements, the plan and the compact
floorplan alone, which worked each case through its routed layout. R39 to R46
come from an independent review of release 1.5's metal-only change (level
``mayenne_eco2``), made with the requirements, the plan and the change alone,
which worked each case through the RTL patch, the stage and the changed netlist.
R47 to R50 come from an independent review of release 1.6's stream buffer on one
256x256 SRAM per stream (level ``mayenne_wide``), made with the requirements, the
plan and the change alone, before its RTL. R51 is not a review finding: it is a
failure of release 1.6's testbench at the 909 ps period of release 1.7, found by the
grade's first sign-off run. R52 to R54 are not review findings either: they are two
faults of the RTL of releases 1.0 to 1.7 and one of the target check, repaired in
release 1.8. Release 1.9 carries the two repairs of the RTL to release 1.5.
The status gives the result of the covering test or run on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A 30 Gbps stream through a UHBR20 to UHBR13.5 fallback: the hold also
       had to wait for sink status relayed over AUX (tens of microseconds) for
       CDS or a first LANE EQ, so the 2.18 us buffer overflows.
     - critical
     - All three rates are trained at bring-up before streams are admitted.
       After a switch the settled presets are applied and CDS is a programmed
       burst that does not wait for the sink. The hold budget is written down.
     - fallback runs with peak fill checked; message model
     - passed: fallback_rate and fallback_slow, peak fill 451 and 480 of 512; message model passes
   * - R2
     - Draining in four-lane mode: a block needs two entries, and the closing
       header is one, so the framer waits forever or sends half a block.
     - critical
     - A four-lane block starts only with two entries visible, otherwise an
       idle block is sent. A close is the header plus one fill entry.
     - four-lane fallback runs; underrun phase of the steps run, with the core
       clock slowed to 2.0, 2.5 and 3.0 ns; pipeline model
     - passed: fallback_lanes and fallback_rate at four lanes, no idle block in data mode; steps, 37, 54 and 69 idle blocks a port in 1 us at the three clocks, no word lost, and a UHBR20 to UHBR13.5 fallback started in an underrun; steps fails with a block started on one entry (tests/cases/bench_underrun_half_block.patch); pipeline model passes
   * - R3
     - The PHY request raised when the core sees the FIFO empty reaches the
       PHY before the closing header has left the lanes, so the switch cuts it.
     - major
     - The request waits for the link side's idle acknowledge, given once the
       last block has left the lanes.
     - PHY model that corrupts lanes once a switch starts; fallback runs;
       message model
     - passed: every fallback run checks that the PHY request follows the closing header on the lanes; message model invariant
   * - R4
     - The FIFO credit loop is 5 to 6 link cycles, so depth 5 gives about
       50 Gbps per port against the 60 Gbps of the workload.
     - major
     - Depth 5 is ruled out. Depth 7 is the default, and depth 6 serves only if the loop
       is held to 5 link cycles.
     - sustained workload at depth 7, recorded run at depth 6
     - passed: depth 7 gives 120 Gbps, depth 6 also 120, depth 5 100 (runs/fifo_depth.rst)
   * - R5
     - One stream written every cycle while read every other cycle: with a
       shared write stage every read collides and ingress halves.
     - major
     - One-word stage per bank, a bank written in every cycle it is not read,
       fill counted on the SRAM write.
     - run with alternating-stream reads and a write burst, checking that
       ``ing_ready`` stays high
     - passed: overflow run, burst of one word a cycle with ing_ready high
   * - R6
     - One domain reset alone: the core pointer goes to 0 while the link read
       pointer is 5, so the link sees 7 entries in a 6-entry FIFO and resends
       stale ones.
     - major
     - Both sides of each crossing reset when either pin is asserted, words
       in flight are dropped and counted, and the re-pacer restarts at a
       packet boundary.
     - reset runs for each pin alone in mid-traffic, with an access in the
       first cycle after release
     - passed: reset_core, reset_link0, reset_link1
   * - R7
     - A 60 ps early group cannot be made with delay cells on leaf nets, and
       delaying everything else puts about 500 leaves near the 350 ps limit.
     - major
     - Early groups are driven from a tap nearer the root, and delay cells
       only trim.
     - skew script on the routed database (insertion, offsets, 15 ps to plan)
     - passed: target check (make check-targets) on the routed design, latest
       insertion 326.5 ps at SS with the late derate (299.4 ps without), both
       groups within 2.4 ps of their plan of 0 ps; no group is offset, so the
       tap mechanism is built but not exercised
   * - R8
     - With all decision registers 60 ps early, the SRAM's 50 ps hold needs
       hold buffers on the decision's own nets, which cancel the offset at SS.
     - major
     - Only the accumulators and their share registers are early. Registers
       that reach SRAM pins through a few gates stay at zero.
     - routed timing of the decision path at SS and of SRAM hold at FF;
       hold-buffer area script
     - passed: core setup +85.1 ps at SS and SRAM pin hold met at FF in the
       routed timing and sign-off; target check: hold buffers 8.39% of cell
       area
   * - R9
     - Stock M7 power via stacks do not fit between reserved tracks, so they
       land on a reserved track or are dropped and M8/M9 float.
     - major
     - Single-track M7 stacks on free tracks, M5 straps placed under free
       tracks.
     - floorplan script checking the reserved tracks; power grid and IR
       checks of sign-off
     - passed: the floorplan check finds no metal of ours on a reserved M7 track in the placed design; sign-off grid and ir pass
   * - R10
     - With ``rsp_ready`` low, two reads accepted in consecutive cycles: the
       second response is lost or overwrites the first.
     - major
     - A four-entry response queue, with ``ing_ready`` low for every tag while
       it could be full.
     - run with ``rsp_ready`` held low across more reads than the queue holds
     - passed: config run holds rsp_ready low across more reads than the queue holds
   * - R11
     - A stream moved between ports with unaligned packet boundaries can be
       read by both re-pacers for up to 105.6 ns.
     - major
     - Two-step move: release at the old port's boundary and confirm, then
       take at the new port's boundary.
     - run moving a stream in mid-traffic and checking its word sequence
     - passed: move run in mid-traffic
   * - R12
     - The throughput figure counted from the first word, or over 64-cycle
       windows, misreads a correct design (about 29.2 Gbps per stream).
     - major
     - The figure counts words in a whole number of packets per port over
       their time at the lanes, after warm-up, followed by a full drain check.
     - sustained workload printing the throughput figure (at least 120)
     - passed: workload run, FIGURE stream_gbps 120
   * - R13
     - With a synchronous reset, a word offered on the first edge after
       ``core_rst_n`` falls completes its handshake while the logic is in
       reset.
     - minor
     - Replaced by the fix of R15: ``ing_ready`` is low in every cycle of the
       internal reset, and a word accepted before it is discarded with the
       buffers.
     - core reset run with a word offered on the reset edge
     - passed: reset_core checks the reset window and the word offered on the reset edge
   * - R14
     - Pointers of a 6- or 7-entry FIFO counted modulo 12 or 14 with plain
       binary-to-Gray change three bits on the wrap.
     - minor
     - Pointers use a reflected Gray sequence of length twice the depth,
       one bit per step including the wrap.
     - testbench assertion of one bit change per pointer step; crossing check
       of sign-off
     - passed for the read pointer (assertion in the crossing FIFO); the write pointer into the slower link clock can move by more than one code per link cycle, and the assertion checks each code is valid instead; sign-off crossings pass
   * - R15
     - A reset synchronizer's asynchronous assertion reaches running logic in
       mid-cycle, so registers of one domain leave their state on different
       edges.
     - major
     - Two plain flops follow each reset synchronizer in each receiving
       domain, so assertion is synchronous too. ``ing_ready`` and
       ``rsp_valid`` are low in every cycle of the core reset.
     - reset runs for each pin alone; four-state simulation after reset
     - passed: reset runs; four-state check finds no unknown control output after reset
   * - R16
     - The hold budget was derived for UHBR20 only. In a UHBR13.5 to UHBR10
       fallback the drain takes 0.20 us and the CDS burst runs at the lower
       block rate, so a 30 Gbps stream loses words.
     - critical
     - The budget is derived for every fallback step. With a target fill of
       16 words and CDS_BLOCKS at its reset value of 20, the worst step peaks at 499 of
       512 words.
     - UHBR13.5 to UHBR10 fallback with a 30 Gbps stream, peak fill checked
     - passed: fallback_slow, hold 2049 ns of 2060, peak fill 480 of 512
   * - R17
     - After a link reset the framer has lost its mode and lane count and
       nothing restores them, so the port stays silent and the sink never
       resynchronizes.
     - major
     - The sequencer abandons any mode handshake, resends mode and lanes with
       a CDS burst, and the re-pacer resumes at a packet boundary.
     - link reset runs in data mode, in a drain and in a switch
     - passed: reset_link0 returns in two lanes; training run resets during a drain
   * - R18
     - A stream on a stopped port cannot be moved away, because the release
       waits for a packet boundary that never comes.
     - major
     - A port that is not in data mode confirms a release as soon as no read
       of the stream is in flight.
     - run moving a stream away from a stopped port
     - passed: move and training runs move streams from a stopped port
   * - R19
     - A move refused at the destination after the old port released the
       stream leaves it with no share on either port.
     - major
     - The destination's shares are checked before any release. On refusal
       the old map and both ports' shares stay, and the refusal flags are set.
     - run with a move that the destination must refuse
     - passed: move run, refused move keeps map and shares

Review of the SRAM clock gating
-------------------------------

Release 1.3 gates each SRAM's clock by its access and each write stage's clock by
its load. The review found no functional fault. Two findings showed checks that
the change had blinded (R25, R26), and one a clock branch with too little margin
(R28). The status gives the result on the signed-off layout of run lp-record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R20
     - The read decision now ends at the gate's enable, whose clock pin lies
       ahead of the SRAM's and whose setup (95.6 ps at SS) exceeds the SRAM's
       50 ps. At SS with the derates the enable must still meet it, in both
       modes.
     - none
     - No design change. The timer treats the enable as a clock-gating check
       at the gate's own clock pin, with the early derate on that clock, the
       late derate on the data and the 30 ps uncertainty. In shift mode the
       test enable holds the gate open.
     - clock-gating report of the final stage at SS and FF; sign-off slack
     - passed: +65.4 ps setup at SS, +66.6 ps hold at FF over all 204 gates
   * - R21
     - Shift mode holds ``scan_en`` at 1, and the timer then drops every check
       behind an ICG, so the eight SRAMs join the 1,536 gated scan flops whose
       shift hold is not timed.
     - none
     - No change. The claim does not hold. The kit's ICG gives ``GCLK`` only as a
       state function of its latch, so the timer never takes ``GCLK`` as a
       constant, and ``scan_en`` at 1 turns off only the ``!ENA*!SE`` arc from
       ``CLK`` to ``GCLK``. ``scan_clk`` reaches every register and macro behind
       the gates, and their shift hold is timed. Only a gate with both enables
       at 0 stops the clock, which shift never has.
     - ``make shift-hold-gate`` (one gate, three scan flops, six variants);
       ``make lp-gated-scan-hops`` and ``make compact-gated-scan-hops``
     - passed: release 1.3 has 6,406 of 10,730 scan hops behind a gate, all
       timed, worst hold +12.2 ps at FF in both modes; the eight gated SRAMs'
       inputs +18.7 ps. The compact level +13.7 ps and +17.4 ps
   * - R22
     - ``even_ce`` changes while the clock is high, ``scan_en`` changes in
       mid-cycle, or a link-clock path reaches the enable, and the gated clock
       glitches.
     - none
     - No design change. The enable comes from ``core_clk`` registers alone, and
       both inputs pass a latch that is open only while the clock is low.
       ``scan_en`` is static, as for the 26 gates of release 1.0.
     - fan-in of the eight enables by launching clock, on the routed layout
     - passed: 320 start registers, all on ``core_clk``, no port and no link
       clock
   * - R23
     - In shift the gates are forced open and the SRAMs take garbage on every
       ``scan_clk`` edge. In capture the SRAM clock follows ``ce``.
     - none
     - No design change. No SRAM or gate sits on a chain, and the read capture
       flops shift through their forced-open gates. Capture is not a mode of
       the plan.
     - scan shift simulation of the stitched netlist
     - passed: 10,750 flops in 20 chains
   * - R24
     - Core reset asserts or releases in mid-traffic while a gate is closed, or
       ``ce`` is 1 in the first cycle after release with the latch unknown.
     - none
     - No design change. The gate opens exactly with release 1.1's ``ce``, so a
       staged write is dropped at reset as before, and ``ce`` cannot be 1 in
       the first cycle after release, since the stages and ``read_issued`` are
       reset.
     - reset runs with the SRAM clock check and the read window
     - passed: reset_core, reset_link0 and reset_link1 in the four-state check
   * - R25
     - With the clock gated, an idle cycle leaves ``rd_out`` holding the last
       read. A design that takes read data a cycle late where the bank stays
       idle passes every testbench and four-state run, where release 1.1's
       model made it fail at once.
     - major
     - No RTL change, since the design uses ``rd_out`` only in the cycle after
       its read. The four-state runs add the SRAM read window
       (``sim/sram_read_window.sv``), which marks ``rd_out`` unknown from the
       first core edge that leaves the macro unclocked until its next edge.
       The macro model stays as the macro behaves.
     - four-state check and handover test with the read window; fault case
       ``lp_window_read_relies_on_hold.patch``
     - passed on the level; the fault passes without the window and fails
       with it (6,859 errors)
   * - R26
     - A gate that never closes loses the whole saving but passes the testbench
       and the four-state check on the RTL and on the routed netlist.
     - major
     - No design change. The SRAM clock check (``rtl/sram_clock_check.sv``,
       bound into each stream channel by the level's design file) and the read
       window both require each bank to be clocked exactly in its access
       cycles.
     - fault cases ``lp_gate_always_open.patch``,
       ``lp_gate_misses_writes.patch`` and ``lp_netlist_gate_open.sed``
     - passed on the level; every fault is refused by a check
   * - R27
     - The gate delay on the SRAM branch lengthens hold at FF on the short
       ingress-write and read-pointer paths into the SRAM pins, against the 10%
       hold-buffer budget.
     - none
     - No design change. The gate replaces a tree buffer level, so the SRAM
       pins are clocked where release 1.1 had them.
     - target check; hold by path class at FF
     - passed: SRAM input hold +18.7 ps at FF, hold buffers 8.59%
   * - R28
     - The latest sink is an SRAM clock pin at 345.5 ps against 350 ps, and the
       SRAM pins lie 14.3 ps late against the 15 ps tolerance. A tree that
       flips one level breaks both.
     - major
     - The gate hangs one tree level nearer the root, in place of a tree
       buffer, as an ICGx4DC.
     - target check at SS and FF
     - passed: SRAM pins +0.2 ps (SS) and -3.9 ps (FF), latest sink 330.2 ps
   * - R29
     - The write-stage data and row registers (1,088 flops) are clocked in
       every cycle, but load in about 9% of them.
     - minor
     - They are clocked through ``clock_gate`` by ``load_even`` and
       ``load_odd``, as the read capture registers already are.
     - sign-off power of the level
     - passed: 49.4 mW against 51.5 mW without the stage gates
   * - R30
     - Channel 2 of the compact level has 946 nets that leave it, 2,976 cells and
       2 x 267 M4 pins on its sides, against about 774 vertical tracks at its
       mouth (M3 371, M5 about 263, free M7 140), so at least 172 nets leave over
       the macros. Global routing leaves 29 tracks of overflow at the closed north
       ends of channels 1 and 2.
     - none
     - No design change. The plan compares the nets with the tracks, not with the
       280 planned signals.
     - global and detailed route of the level; nets leaving each channel
     - passed: 0 router violations, 0 DRC
   * - R31
     - Read decision at SS on the compact level: the worst path, from a pacing
       accumulator to ``u_channel2.u_bank_odd`` ``addr_in[0]``, has 25 gates and
       ends in a 155 ps hold buffer. The farthest macros and the read data path
       from ``rd_out`` through capture to the re-pacer select.
     - none
     - No design change. Slacks at SRAM pins rest on the typical SRAM view.
     - routed timing with extracted parasitics at SS
     - passed: +69.5 ps decision (+80.5 and +101.8 ps at the farthest macros),
       +659.6 ps into capture, +300.7 ps into the re-pacer
   * - R32
     - The compact level's 578 east pins: the plan gave a band of 57.7 um and a
       packed height of 37.0 um, while the pins stand from 3.08 to 58.77 um and
       need 33.0 um on M4 and 30.0 um on M6 alone.
     - minor
     - The plan gives the built span of each port and says that 37.0 um is the
       packing in order across both layers.
     - floorplan check (edges, layers, port 0 below port 1); lane output timing
     - passed: lanes +1089.8 ps setup at SS, +310.7 ps hold at FF
   * - R33
     - Hold at FF on the compact level's gated SRAM branches: 1,104 SRAM input
       pins and the registers behind the stage and capture gates, in both modes,
       against the 10% hold-buffer budget. 1,508 of the 3,689 hold buffers stand
       in the SRAM row's height.
     - none
     - No design change.
     - routed timing at FF in both modes; target check
     - passed: SRAM inputs +17.4 ps, gated D +24.2 ps, SI +16.4 ps; hold buffers
       4.43%
   * - R34
     - Static drop on the compact grid: the re-laid bump table feeds VSS at 15
       pads instead of 19, and the west SRAM (x 1.08 to 17.80 um) lies west of the
       nearest fed VSS stripe (x 19.98 um). Solved alike with release 1.3, VSS
       rises by 59%, which scaled from release 1.3's 1.30% gives about 2.06%.
     - major
     - None needed if sign-off's static drop stays within 2%. Otherwise more VSS
       feed over the west SRAM.
     - sign-off static IR drop of the level
     - passed: VDD 1.12% (7.81 mV), VSS 1.33% (9.28 mV) at 0.7 V; 1.24% and
       1.47% of 0.63 V
   * - R35
     - A metal-only fix at the east end of each framer: for
       ``u_framer0.u_encoder1.lane_data[45]`` the spare flop of ``spare_r01_c13``
       is 8.7 um away, a sink of its clock leaf 3.5 um from that flop and a scan
       enable pin 0.4 um away. The spare flop's clock, data, scan enable and scan
       input share the cluster's tie-low net, and no cluster has a tie-high.
     - none
     - No design change. A fix cuts the flop's clock and scan input off the tie
       and leaves its scan enable on it. A constant 1 comes from a spare inverter
       on the tie.
     - spare reach in the floorplan check; distances on the routed DEF
     - passed: every register within 12.99 um of a cluster centre (limit 16 um)
   * - R36
     - Scan chains stitched gate by gate: scan wire 36,154 um against 19,872 um,
       the longest hop 134.3 um down channel 0, and 526 of 10,730 hops that still
       cross between clock subtrees. 48 synchronizer flops are on chains.
     - none
     - No design change.
     - floorplan check (chains, ends, offsets); scan shift simulation; FF hold
     - passed: no synchronizer at a chain end, no spare flop on a chain, scan
       input hold +13.7 ps at FF; 10,750 flops shifted in 20 chains
   * - R37
     - The plan's trial table cited a run record that did not exist, so the
       choice of floorplan A had no record.
     - minor
     - ``runs/compact.rst`` records the three trials with their placement, route
       and timing lines.
     - run record
     - closed
   * - R38
     - The compact configuration recorded power without release 1.3's 55.0 mW
       bar. Under equal activity the compact level's clock power is 18% higher,
       so a regression would pass unseen.
     - minor
     - ``power_mw`` keeps its 55.0 mW maximum in the level's configuration.
     - sign-off power goal of the level
     - passed: 49.64 mW on the sign-off workload (at most 55.0)

Review of the metal-only change
-------------------------------

Release 1.5 adds STATUS[6:4] to release 1.4 from its spare cells. The review
traced every found net and new gate of the changed netlist back to register
outputs and evaluated them over all their input patterns, and found the logic
right. It re-ran the mapping and picked the same 18 spares, and found every tie
net with its tie cell, no input left floating, and every changed net's slew at
most 171 ps against the 320 ps limit. The clock leaf went from 22 to 23 sinks, and
its other sinks moved by at most 0.54 ps. The findings are on the checks, the
records and one sentence of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R39
     - The changed-path report read the SPEF before it defined its two modes,
       so the shift scene had no wire parasitics: ``cfg_write``'s QN net read
       4.4 fF in func and 2.7 fF in shift at FF, and every hold figure of the
       plan's table came from the shift scene without wire RC.
     - major
     - The SPEF is read by name and given to both scenes, and the script stops
       when an endpoint's net has no wire capacitance, or a different one, in
       either scene. The plan's table was corrected.
     - ``make eco2-paths``; the old order as a bad input
     - passed: shift hold equals func hold at every endpoint, +57.2 ps at the
       new register at FF; the old order stops with "0.000 in shift"
   * - R40
     - The testbench's new ``status`` run made 13 runs, and sign-off's design
       check allows at most 12 (``bench/runs: 13 runs (at most 12)``), so the
       level could not pass.
     - major
     - The STATUS checks run inside an existing run, and the level's design
       file keeps the twelve runs.
     - ``make eco2-bench``; sign-off design and bench checks
     - passed: the checks run inside the config run, 12 runs, all BENCH PASS;
       27 hand-made mutants of the new lines caught
   * - R41
     - The Makefile needed ``eco/status_bench.patch``, which was not yet
       committed, so a clean checkout could not build the level's sources.
     - minor
     - The patch lands with the release, before the release run.
     - ``make eco2-source`` in the clean checkout of the release run
     - passed: run release-1.5 (``make signoff`` on a clean checkout of
       ``8fd2681``) built the level's sources and signed it off
   * - R42
     - The plan counted 17 new nets; the stage makes 18 (with 8 nets that
       gained a load, 3 old next-value nets and 6 tie nets, 35 in all).
     - minor
     - The plan says 18.
     - the stage's "Nets rerouted" line
     - closed
   * - R43
     - The fault cost of the off-chain register left out both faults on pin A1
       of ``select6_n``, whose other input is the register's state, which a
       combinational test cannot set: 44 faults, not 42, and the base of
       249,746 was not stated.
     - minor
     - The plan gives 44 faults (0.018%) and counts the base as two faults on
       each of the changed netlist's 124,873 pin connections.
     - fault count in the plan, by hand (no ATPG was run)
     - closed
   * - R44
     - The interface said that a stopped port's stopped bit reads 0 while its
       reset is asserted, but the sequencer enters state 9 one cycle after the
       internal port reset rises, so the bit still reads 1 in that first cycle
       and a clear that takes effect then is lost to the stop.
     - minor
     - The interface states the one-cycle lag. RTL and netlist are unchanged.
     - specification; the testbench's port reset step with [6] set
     - closed
   * - R45
     - The floorplan check counted scan flops without the spare flops, so the
       used spare flop, which now holds state on no chain, went unmentioned.
     - minor
     - The check lists every used spare flop that is on no chain. A second
       used spare flop off the chains would be listed, not refused.
     - ``make eco2-check-floorplan``
     - passed: lists ``spare_r02_c04_flop_0``
   * - R46
     - The stage's reach error printed the gate's mean in whole microns
       ((48.0, 26.0) for a mean at (48.6, 26.3)).
     - minor
     - The message divides in floating point.
     - ``make eco2-stops``
     - passed: "within 2.0 um of status_address at (48.6, 26.3)"
   * - R47
     - Write-through and row capture on one edge. Word 2r is written alone in
       cycle a and reported. Word 2r+1 is taken at the end of cycle t-1, and
       the read of 2r is decided in cycle t, so the read wins the macro, 2r+1
       is not yet in it and ``odd_owed`` is set. The full-row write of row r
       goes in cycle t+1, and at the end of t+1 the capture's odd half is
       loaded twice: by the row read of cycle t (whose high half is the stale
       odd word that the lone-word write carried, 2r-1) and by the
       write-through of 2r+1. The plan gives the 2:1 mux but not which input
       wins, so a mux that favours the row read delivers 2r-1 again in place
       of 2r+1.
     - major
     - The plan states that the write-through wins the capture's odd half
       whenever both load on one edge, and that its gate opens on either.
       ``wide_access_check`` gains an assertion that at every odd read the
       capture's odd half holds the word written for that row.
     - testbench: directed sequence of the overflow run (lone even word, read
       of it in the cycle after its odd partner is taken); the new assertion
       in every run
     - passed: the twelve runs of ``make wide-bench`` with the access check's
       scoreboard of every word read and its capture gate assertions; ``make
       wide-access-check-fault`` refuses a design that never owes the odd word
   * - R48
     - The count of words written and not read can lag the write by a cycle.
       Release 1.5 takes the outcome of a cycle's access from registers in the
       next cycle, to keep ``rd_en`` off all but the SRAM pins, and a count
       built that way misses a write made in the cycle just before an even
       read. Case: 2r written alone and reported, 2r+1 taken at the end of
       t-2, its full-row write in t-1, the read of 2r decided in t. The count
       still reads 1, so ``odd_owed`` is set although the row read captures
       2r+1. The next full-row write is row r+1's (2r+2 and 2r+3, taken at the
       ends of t-1 and t, written in t+1), and its write-through puts 2r+3
       into the capture's odd half before 2r+1 is read. 2r+1 is lost and 2r+3
       repeated.
     - major
     - The plan defines the count as of the edge that ends the cycle before
       the read, so a full-row write in that cycle counts. It is either
       updated from the write's own enable (``rd_en`` then reaches the
       count's D input, not a pin) or formed as the registered count plus a
       registered flag of last cycle's write. The plan says which: the count
       adds each write's words from the write's own enable and takes reads
       off from the registered read enable, and the test allows for that
       read.
       ``wide_access_check`` asserts that ``odd_owed`` is set at an even read
       exactly when the odd word's full-row write has not yet been made.
     - testbench: directed sequence of the case above on every stream; the
       assertion in every run; four-state run
     - passed: the owed flag is checked against a model in every cycle of the
       twelve runs of ``make wide-bench`` and the four four-state runs, and
       ``make wide-mutants`` kills every mutant of the count and its test
   * - R49
     - The plan has no floorplan for the level, although the change requires
       the arrangement, at least two placed trials and the pin edges. In R0
       the macro's ``ce_in``, ``we_in`` and ``addr_in`` are at 79.4 to 83.6 um
       of its 84 um edge, so with the row along the north edge of release
       1.5's core the one-cycle read decision ends about 80 um farther from
       ``pace_state`` than in release 1.5, whose pairs put the control pins at
       the bottom of their channel. Each channel now faces one macro's 523
       pins at 0.144 um pitch (6.9 pins per um of edge) where a 1.5 channel
       faced two edges of 267 pins at 0.288 um (3.5 per um each), and the 187.27
       um core leaves 187.27 - 4 x 33.25 = 54.27 um for four channels.
     - major
     - The plan gets a floorplan section: each macro flipped in y (MX, pins
       still west) so that the control pins lie at the bottom of the row next
       to ``pace_state`` and the read data at the top, with the 256-bit
       capture beside the read pins; channel widths derived from the 54.27
       um; at least two placed trials compared on the decision group's setup
       slack, the channels' overflow and the router's pin access errors.
     - placed trials recorded in the level's run record; setup report of
       ``rd_en`` to ``ce_in`` and ``addr_in`` at SS; detailed-route DRC at the
       macro pins
     - passed: the plan's floorplan section with trials A and B taken to
       global route (the pairs chosen, control pins at the bottom of every
       macro); the read decision into the SRAM pins +139.3 ps at SS on the
       routed level; no router violation and sign-off DRC clean (run
       wide-record)
   * - R50
     - The fill the bench and software see is not bounded. The interface
       still says that STREAM_STAT[9:0] counts every word held, a staged word
       included, while the plan counts a word only after its row is written
       and reported. Case: 2r taken at the end of c, 2r+1 at the end of c+1,
       a row read in c+2, the full-row write in c+3 and reports in c+4 and
       c+5, so the fill is two below the words held in c+2 to c+4 and
       catches up only in c+6. The
       release 1.6 paragraph of the interface says only "a few cycles later",
       which a check cannot use.
     - minor
     - The interface states that the fill counts words written into the SRAM
       and reported, and gives the largest gap to the words held (held copy,
       stage and owed reports), which the plan derives: six words. The old
       sentence on staged words was wrong for releases 1.0 to 1.5 as well
       (their fill also counted a word from the cycle after its write), and
       is corrected.
     - testbench assertion that STREAM_STAT[9:0] lies within the stated gap
       of the reference model's words held, in every run
     - passed: the access check holds words taken less words reported within
       six in every cycle of the twelve runs of ``make wide-bench``
   * - R51
     - Release 1.6's testbench, run at 909 ps on release 1.7, fails its
       link reset run: "stream 1 after the link reset: stream 1 has 460
       words, expected an odd count". The task that leaves a lone even word
       chooses two or three single words from the stream's count when it is
       called, while the stream's source may still have a word pending. That
       word goes out before the single words, so the count ends even and the
       half-written row is not reached. At 1.0 GHz the source happened to be
       idle at that call, so the race did not show.
     - minor
     - The task first waits, through the single word task with no words,
       until the source has stopped and every word sent is at the sink, and
       only then chooses the count (``eco/wide_grade_bench.patch`` on a copy
       of release 1.6's testbench, for release 1.7 alone). The RTL and the
       checks are unchanged, and release 1.6 keeps its own testbench.
     - the link reset runs of ``make wide-grade-bench`` at 909 ps
     - passed: with the patch, both link reset runs of ``make
       wide-grade-bench`` wait for the stream to drain (up to word 457 on
       stream 1, 213 on stream 3), send three single words and end on an
       even last word, and all twelve runs pass at 909 ps
   * - R52
     - Port 1 at UHBR10 x4, CDS_BLOCKS 30, a change to the same link: 26 ns
       after the 27th CDS block, ``lnk1_rst_n`` is low for 1.9 ns. The core
       half of the joint reset acts and is released within 6 ns, and the
       sequencer raises a new CDS request, while the link half acts only at
       its third link edge. Before that, the link side counts the 30th block
       of the old burst and acknowledges, and the core takes that as the new
       burst's acknowledge. The lanes go CDS, zero, then data with no CDS
       burst. A 100 ps ``core_rst_n`` pulse in traffic makes the FIFO's read
       pointer seen in the core step from 0 to the old pointer and back, and
       ``read_pointer_synchronized_steps_one_bit`` fails.
     - major
     - The core side of the port's FIFO and mode handshake stays in reset
       until the core has seen the link half act, through a link flop that
       copies the link half's reset and a core synchronizer
       (``eco/eco3.patch``). The sequencer keeps the core half's timing. The
       FIFO's pointer assertions no longer judge the edge at which a reset is
       released, which a two-edge link reset had made fail.
     - the short reset phase that the release 1.8 testbench
       (``eco/eco3_bench.patch``) adds to run ``reset_link1``, after a long
       core reset: 50 port reset pulses of 1.9 ns across the end of a burst,
       trains right after pulses, and six core reset pulses of 0.1 to 3.4 ns
       in traffic; ``make eco3-runs-on-1.7``; the same phase on release 1.5's
       testbench for release 1.9, ``make eco4-runs-on-1.5``
     - passed on releases 1.8 and 1.9; fails on release 1.7's RTL at 16 of
       the 50 pulses ("data blocks follow the zero of a reset with no CDS
       block between them") and on the read pointer assertion, and on
       release 1.5's RTL at 16 of the 50 pulses with the same message
   * - R53
     - A port in data mode at UHBR20 x4, CDS_BLOCKS 30, a change to 0x2A:
       once the lanes have carried 30 to 33 CDS blocks, ``phy0_lock`` is low
       for 10 core cycles. The sequencer latched a lock loss only before the
       resume, and data mode reads the lock as a level, so a loss that ends
       between the resume and data mode is dropped. No fallback step is taken.
     - major
     - A loss after the resume and in data mode is latched until data mode
       is left, and the step is taken in data mode (``eco/eco3.patch``).
     - the lock loss phase added to run ``reset_link0``, after a long core
       reset: a 10-cycle loss at each block from six before to six after the
       end of a burst of 30, after a change and after a port reset, each
       giving exactly one step to UHBR13.5 x4 with LAST_FALLBACK 0x2B;
       ``make eco3-runs-on-1.7``; the same phase on release 1.5's testbench
       for release 1.9, ``make eco4-runs-on-1.5``
     - passed on releases 1.8 and 1.9; fails on release 1.7's RTL and on
       release 1.5's at blocks 31 to 33 after a change and after a port
       reset ("no fallback step")
   * - R54
     - The target check counted as hold buffers only the cells that hold
       repair names ``hold<number>``. The SRAM hold pass's delay cells
       (``sram_hold<number>``, 315 in release 1.7) counted as function cells,
       so the hold-buffer share read 4.51% for release 1.7 instead of 4.76%.
     - minor
     - The check counts both and reports the SRAM hold pass's share.
     - fault case ``tests/cases/targets_sram_hold_cells_added.tcl`` in ``make
       check-targets-fault``
     - passed: the check refuses the case at 12.28%, which the check before
       the change passed at 8.03%
