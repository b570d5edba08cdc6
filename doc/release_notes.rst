Release notes
=============

Mayenne-LTC has eleven releases. Release 1.0 is the block at 1.0 GHz, release 1.1 adds
one register per port by an ECO on the routed database of release 1.0, and release 1.2
is a 1.1 GHz grade of release 1.1. Release 1.2.1 signs off the grade's unchanged layout
under a renewed testbench. Release 1.3 is release 1.1 at 1.0 GHz with its SRAM clocks
gated, for 28% less power. These five share one outline and one set of pins. Release
1.4 is release 1.3 on a 16% smaller die, with the same pin edges and order at new
places, and with spare cells. Release 1.5 adds three STATUS bits to release 1.4 in
metal alone, from its spare cells, and release 1.6 is release 1.5 on four 256x256
SRAMs on the same outline and pins. Release 1.7 is the 1.1 GHz grade of release 1.6,
on its outline and pins, and release 1.8 is release 1.7 with two faults of the RTL
repaired. Release 1.9 is release 1.5 with the same two repairs. Each release is a
commit whose figures come from ``make signoff`` on a clean checkout of it, at
``THREADS=8`` up to 1.7 and ``THREADS=14`` for 1.8; for 1.9 the recipe's steps after
release 1.0's sign-off ran by hand in two lanes at seven jobs. The README gives the targets
against the results of 1.0, 1.1, 1.2.1, 1.3, 1.4, 1.5, 1.6, 1.7, 1.8 and 1.9.

A new chip takes release 1.9 for eight 256x128 SRAMs at 1.0 GHz, and release 1.8 for
four 256x256 SRAMs (signed off at 1.1 GHz). Releases 1.0 to 1.7 carry both faults that
releases 1.8 and 1.9 repair, and are kept only so that they rebuild, not for a new
chip. No release with the repairs runs eight 256x128 SRAMs at 1.1 GHz.

Together the releases close the RTL at full size with its testbench (twelve runs, forced
underruns in the steps run), the protocol models (``make model``), constraints for the
functional and shift modes, the floorplan, the power grid with the M7 reservation, scan
stitching of twenty chains with their pins at the chain ends, clock trees with
integrated clock gates, routing, GDS, the target check, the hand-off views with their
own checks, the handover test on the routed netlist, and the whole sign-off run from a
clean checkout, which passed for release 1.0 and for the ECO of release 1.1. Every
review finding of *Mayenne-LTC design review* has its test or run.

Release 1.9: release 1.8's repairs on eight 256x128 SRAMs
----------------------------------------------------------

Release 1.9 (level ``mayenne_eco4``) is release 1.5 with the two repairs of the RTL
that release 1.8 made. It keeps release 1.5's ports, outline, pin places and order,
clocks, modes, port budgets, eight 256x128 SRAMs and LEF, so it is a drop-in for
release 1.5 (``runs/eco4.rst``).

- ``eco/eco3.patch`` on release 1.5's RTL, as on release 1.7's (reviews R52 and R53).
- ``eco/eco3_bench.patch`` on release 1.5's testbench: the short reset phase at the
  end of run ``reset_link1`` and the lock loss phase at the end of ``reset_link0``.
  Both runs fail on release 1.5's RTL (``make eco4-runs-on-1.5``).
- Synthesized afresh at 1,000 ps and laid out by release 1.4's stages and settings on
  release 1.5's outline and pins, with no skew offset. Signed off by run eco4-record at
  +74.8 ps of setup (SS) and +12.9 ps of hold (FF), 49.5 mW, 1.12% and 1.26% of drop.
- Run release-1.9 on a clean checkout of ``2edabf5`` rebuilt all ten levels, the first
  nine bit for bit as in run release-1.8 and release 1.9 as in run eco4-1, and ended
  SIGNOFF PASS on each, in 226 minutes (``runs/release_1_9.rst``).

Building release 1.9
~~~~~~~~~~~~~~~~~~~~

``make eco4-flow`` builds the level in ``build/mayenne_eco4`` with
``flow/mayenne_eco4_settings.tcl`` and its constraints, and ``make eco4-bench``,
``eco4-xcheck``, ``eco4-equivalence``, ``eco4-scan-sim``, ``eco4-check-targets``,
``eco4-check-floorplan``, ``eco4-views`` (LEF compared with release 1.5's) and
``eco4-handover`` run its checks as release 1.4's targets do. ``make
eco4-runs-on-1.5`` runs the two runs with the new phases on release 1.5's RTL, where
each must fail with the message that ``tests/cases/eco4_runs_on_release_1_5.txt``
gives. ``make eco4-picture`` redraws ``runs/eco4_layout.png`` and
``runs/eco4_metal.png``.

Release 1.8: reset order and lock after the resume
--------------------------------------------------

Release 1.8 (level ``mayenne_eco3``) is release 1.7 with two faults of the RTL
repaired, faults that releases 1.0 to 1.7 all carry. It keeps release 1.7's ports,
outline, pin places and order, clocks, modes, port budgets and LEF, so it is a drop-in
for release 1.7 (``runs/eco3.rst``).

- ``eco/eco3.patch`` on release 1.7's RTL. The core side of a port's crossing FIFO and
  mode handshake now waits until the core has seen the port's link half in reset, so
  that a short port or core reset can no longer let the core take the link side's
  acknowledge or read pointer from before the reset (review R52). The sequencer keeps a
  lock loss seen after the resume until data mode takes the step (R53). The FIFO's
  pointer assertions no longer judge the edge at which a reset is released.
- ``eco/eco3_bench.patch`` on release 1.7's testbench: a phase of short port and core
  reset pulses at the end of run ``reset_link1``, and one of lock losses around the end
  of a CDS burst at the end of ``reset_link0``. Both runs fail on release 1.7's RTL
  (``make eco3-runs-on-1.7``).
- Synthesized afresh and laid out by release 1.7's stages and settings, with no skew
  offset. Signed off at +42.7 ps of setup (SS) and +16.3 ps of hold (FF), 48.6 mW,
  1.18% and 1.28% of drop.
- The target check counts the SRAM hold pass's delay cells as hold buffers (R54). By
  the new count release 1.2.1's share is 7.12% (7.11% reported, 15 such cells),
  release 1.7's 4.76% (4.51% reported, 315 such cells) and release 1.8's 4.10%.
- Run release-1.8, ``make signoff THREADS=14`` on a clean checkout of ``ecf2ace``,
  rebuilt all nine levels bit for bit and ended SIGNOFF PASS on each, in 236 minutes
  (``runs/release_1_8.rst``).

Building release 1.8
~~~~~~~~~~~~~~~~~~~~

``make eco3-flow`` builds the level in ``build/mayenne_eco3`` with
``flow/mayenne_eco3_settings.tcl`` and its constraints, and ``make eco3-bench``,
``eco3-xcheck``, ``eco3-equivalence``, ``eco3-scan-sim``, ``eco3-check-targets``,
``eco3-check-floorplan``, ``eco3-views`` (LEF compared with release 1.7's) and
``eco3-handover`` run its checks as release 1.7's targets do. ``make
eco3-runs-on-1.7`` runs the two runs with the new phases on release 1.7's RTL, where
each must fail with the message that ``tests/cases/eco3_runs_on_release_1_7.txt``
gives. ``make eco3-picture`` redraws ``runs/eco3_layout.png`` and
``runs/eco3_metal.png``.

Release 1.7: 1.1 GHz grade of release 1.6
-----------------------------------------

Release 1.7 (level ``mayenne_wide_1100``) is release 1.6 with ``core_clk`` at 909 ps,
for a hub PLL at 1.1 GHz. The RTL, checks, outline, pins, floorplan, ports, corners,
link clocks, modes and port budgets are release 1.6's, and so is the LEF, so it is a
drop-in for release 1.6.

- Synthesized afresh at 909 ps and laid out by release 1.6's stages, with the flow's
  SRAM hold pass on the short branches at 40 ps and twelve rounds, so that hold repair
  puts no delay cell on the read decision's last net (plan, *Speed grade of the
  wide-memory level*; ``runs/wide_grade.rst``). No skew offset and no RTL change.
- Release 1.6's testbench with one stimulus race mended (``eco/wide_grade_bench.patch``,
  review R51): the lone-word task chose its count before the stream had drained, which
  failed a link reset run at 909 ps.
- Signed off at +61.5 ps of setup (SS) and +15.0 ps of hold (FF), 48.5 mW, 1.18% and
  1.28% of drop, with the hold at full fill at 2,050 to 2,051 ns and a peak fill of 482
  to 483 of 512 words (release 1.6: 2,060 ns and 486).

Building release 1.7
~~~~~~~~~~~~~~~~~~~~

``make wide-grade-flow`` builds the level in ``build/mayenne_wide_1100`` with
``flow/mayenne_wide_1100_settings.tcl`` and the grade's constraints, and
``make wide-grade-bench``, ``wide-grade-xcheck``, ``wide-grade-equivalence``,
``wide-grade-scan-sim``, ``wide-grade-check-targets``, ``wide-grade-check-floorplan``,
``wide-grade-views`` and ``wide-grade-handover`` run its checks as release 1.6's
targets do. ``make wide-grade-picture`` redraws ``runs/wide_grade_layout.png`` and
``runs/wide_grade_metal.png``. ``make signoff`` first checks that the disk has the
room it needs (``make disk-check``, with ``make disk-check-fault`` as its fault case).

Release 1.6: 256x256 SRAMs
--------------------------

Release 1.6 (level ``mayenne_wide``) is release 1.5 with each stream's 512 words in one
``fakeram7_256x256`` instead of a pair of ``fakeram_256x128``, for a chip whose memory
plan offers the wider macro. The function, ports, outline, pins, clocks, modes, port
budgets and LEF are release 1.5's, so it is a drop-in for it.

- ``eco/wide.patch`` on release 1.5's RTL: the held even word, the one-row write stage,
  lone-word writes in free cycles, the written count and the odd word's write-through
  into the 256-bit capture (plan, *Wide-memory derivative*). ``eco/wide_bench.patch`` on
  the testbench adds lone words at a caught-up reader, a map move and link resets with a
  half-written row, 511 words with the last one alone, and two STATUS cases.
- The buffer's access check, the SRAM clock check and the read window for the new
  macro, the project's model of it, and their planted faults; 69 mutants of the buffer
  (``make wide-mutants``), of which 65 are caught.
- Two facing pairs of macros around two shared channels, chosen over a row of four by
  placed and globally routed trials; the spare grid, scan by clock gate, skew schedule
  and power grid of release 1.4.
- Signed off at +122.3 ps of setup (SS) and +14.4 ps of hold (FF), 48.0 mW, 1.18% and
  1.34% of drop, with the hold at full fill of release 1.5 (2,060 ns, 486 of 512
  words). Review R47 to R50 worked the plan through before the RTL.

Each stream's 512 words sit in one SRAM, word k in row (k / 2) mod 256. A row is
written whole, so the channel holds each even word until its partner comes and writes
the pair from a one-row stage. An even word still alone is written by itself in a free
cycle, so that a reader that has caught up can have it. Only an even word's read
reaches the SRAM. The odd word comes from the captured row, or is written through into
the capture when it arrived after its row was read, so a row is never read twice and
the read decision still ends at the SRAM pins in one cycle. Row reads of one SRAM are
at least two cycles apart and full rows come at most every other cycle, so the stage
needs one row and ``ing_ready`` never falls for a conflict. The plan derives this, and
a check bound into every channel asserts it in every run with a scoreboard of every
word read. The four macros stand as two facing pairs around two shared 27.1 um
channels, chosen over a row of four with a channel each (``runs/wide.rst``).

Release 1.5's STATUS mutants, 43 of them, are now in ``make eco2-mutants``.

Building release 1.6
~~~~~~~~~~~~~~~~~~~~

Release 1.6's RTL and testbench are ``eco/wide.patch`` and ``eco/wide_bench.patch`` on
copies of release 1.5's, and its design file adds the buffer's access check and the
SRAM clock check (``rtl/wide_access_check.sv``, ``rtl/wide_clock_check.sv``). The
four-state runs, the scan shift simulation and the handover test use the project's
model of the macro (``sim/fakeram7_256x256.v``) with the SRAM read window
(``sim/wide_read_window.sv``). The model writes a plain row where the kit's model ORs,
and its read data is unknown after a write or an idle cycle. Sign-off's bench
simulates the macro with sign-off's own correction of the kit's model, so the stricter
model does not run there.

``make wide-model-fault``, ``make wide-clock-check-fault``,
``make wide-access-check-fault`` and ``make wide-read-window-fault`` plant the kit's OR
write, faulty gates, buffer faults and a design that uses held read data, which the
checks must refuse. ``make wide-mutants`` runs 69 mutants of the buffer and of release
1.5's STATUS survivors (``tests/cases/wide_buffer_mutants.txt``) and must catch all but
the four listed survivors (``runs/mutants.rst``). ``make wide-views`` writes the views
into ``build/mayenne_wide/views``.

Run release-1.6
~~~~~~~~~~~~~~~

Release 1.6 is commit ``7fd1e50``. Its figures come from run release-1.6,
``make signoff THREADS=8`` on a clean checkout of that commit, which builds and signs
off all seven levels in order from the RTL to GDS. It built every layout in 24 minutes
and rebuilt the routed DEF and netlist of every earlier release bit for bit. The disk
filled during the second sign-off, and the rest of the recipe's steps ran in the same
checkout in two lanes, 129 minutes in all. Every level ended SIGNOFF PASS.
``make wide-views`` and ``make wide-handover`` ran on the same checkout
(``runs/release_1_6.rst``).

Release 1.5: metal-only change
------------------------------

Release 1.5 (level ``mayenne_eco2``) adds STATUS[4] and [5], the stopped bit of each
port, and STATUS[6], a flag that every cycle with a stopped port sets and a write to
STATUS clears, so that firmware sees a port that stopped and was trained again before
it looked. A stop in the cycle of the clear wins. The change is made on release 1.4's
routed database in metal alone, as if release 1.4's base layers were committed: every cell keeps its master and place, fill included,
and the LEF is byte-equal to release 1.4's, so release 1.5 is a drop-in for it.

- ``eco/status.patch`` on release 1.4's RTL, and ``eco/status_bench.patch`` on the
  testbench, written from the interface document; the STATUS checks run inside the
  existing runs, since sign-off allows twelve.
- ``flow/eco_spares.tcl`` finds the nets it needs by name and by function, maps the
  logic onto 18 of the 1,332 spare cells in six clusters, cuts their inputs off the tie
  nets, and routes the 35 changed nets alone (+325 um of wire). Three bad inputs stop
  it with their own messages (``make eco2-stops``).
- The new register takes its clock from the nearest leaf of the ungated core tree and
  stays off the scan chains, at a cost of 44 stuck-at faults (0.018%).
- No hold or slew fix was needed. Sign-off's frozen check counts no cell added,
  removed, resized or moved, and proves the layout equivalent to the patched RTL
  synthesized afresh.
- The target and floorplan checks count used spares as function cells and judge the
  spares left (``runs/eco_2.rst``). An independent review of the change gave R39 to R46.

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

Release 1.5's RTL and testbench are ``eco/status.patch`` and ``eco/status_bench.patch``
on copies of release 1.4's. ``make eco2-mutants`` runs 43 mutants of its STATUS lines
(``tests/cases/eco2_status_mutants.txt``) through its testbench and must catch all but
the three listed survivors. They were written afresh, because the 27 hand-made mutants
that the release's records count were not kept. ``make eco2-stops`` gives the change
stage three bad inputs (a renamed register, a 2 um reach, tie cells cut), each of which
must stop it with its own message. ``make eco2-picture`` redraws
``runs/eco_2_change.png`` and its zoom, and ``make eco2-views`` writes the views into
``build/mayenne_eco2/views``.

Release 1.4: compact derivative
-------------------------------

Release 1.4 (level ``mayenne_compact``) is release 1.3's RTL and testbench on a die of
189.432 by 146.880 um (27,824 um2, against the goal of at most 28,000 um2 and release
1.3's 33,032 um2). It is synthesized afresh and laid out at 1.0 GHz by the block's
stages with settings of its own (``flow/mayenne_compact_settings.tcl``).

- The eight SRAMs cannot stack in the 144.72 um of core height, so they still form one
  north row of four facing pairs, now with 13.378 um channels and flush with both ends
  of the core. Of three placed trials it kept the
  data flow and gave the best setup slack (``runs/compact.rst``).
- The pins keep release 1.3's edges, layers and order, spread below the SRAM row on
  the west and east edges and across the south edge. The sign-off configuration
  freezes the ports and the pin order.
- 111 clusters of spare cells (1,332 cells, 145.7 um2, 2.1% of the standard-cell area)
  stand on a grid over the core, placed by ``flow/spares.tcl`` before global
  placement, fixed and tied low, with every register within 16 um of a cluster. The
  floorplan check holds their share, mix and reach, with two fault cases.
- The scan chains are stitched clock gate by clock gate, which took the hold buffers
  from 8,398 cells (8.11% of the cell area) to 3,689 (4.43%) on the same floorplan.
- The bump feed of the drop analysis is re-laid on the new M9 stripes at the same
  pitch by ``scripts/bump_feed.py``.

Sign-off passes with power at 49.64 mW (release 1.3's bar of 55.0 mW kept), static
drop of 1.12% on ``VDD`` and 1.33% on ``VSS``, setup +68.1 ps and hold +13.3 ps at
their worst corners. Cells as placed are 40,319 without the spare cells, 13% under the
planned 46,300, because the chains need fewer hold buffers. An independent review of
the floorplan found no functional or timing fault, and its nine findings are in
*Mayenne-LTC design review* (R30 to R38). It also showed that shift hold behind the
clock gates is timed in every release, which corrects R21 (``runs/shift_hold_gates.rst``).

Release 1.4 is not a drop-in for the earlier releases, since its die and pin places
differ (*Mayenne-LTC integration notes*, Release 1.4).

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4's flow adds a spare cell stage (``flow/spares.tcl``) between the pins and
placement, and ``make compact-check-floorplan-fault`` runs the floorplan check's fault
cases on it, two of which take spare cells away. ``make shift-hold-gate`` times one
clock gate and three scan flops in shift mode, and ``make lp-gated-scan-hops`` and
``make compact-gated-scan-hops`` give the hold slack of every scan hop behind a gate
(``runs/shift_hold_gates.rst``). ``make compact-picture`` redraws
``runs/compact_layout.png`` and ``runs/compact_metal.png``, and ``make compact-views``
writes the views into ``build/mayenne_compact/views``.

Release 1.3: SRAM clocks gated
------------------------------

Release 1.3 (level ``mayenne_lp``) has release 1.1's function, ports, pins and outline,
and its abstract LEF is byte-equal to release 1.1's. It is synthesized afresh from
release 1.1's RTL with ``eco/lp.patch`` and laid out at 1.0 GHz by the block's stages.

- Each SRAM's clock passes a ``clock_gate`` enabled by the bank's own ``ce``, with the
  test enable on ``scan_en``. The read decision stays one cycle, ending at the gate's
  enable, and the gate is open in exactly the access cycles.
- Each write stage's data and row registers are clocked through a ``clock_gate`` by
  their load.
- The tree stage hangs each SRAM gate, an ICGx4DC, in place of a tree buffer level, so
  that the SRAM clock pins keep their planned offset of 0 (+0.2 ps at SS, -3.9 ps at FF).
- An ECO stage on the routed database (``flow/repair.tcl``) repairs slew on the scan
  enable and test mode trees, which the timer cannot see while case analysis holds
  them. The level signs off its ``12_final``.
- The level's design file adds ``rtl/sram_clock_check.sv``, which requires each bank to
  be clocked exactly in its access cycles. The four-state runs and the handover test add
  ``sim/sram_read_window.sv``, which marks a gated macro's held read data unknown.

Power on the sign-off workload is 49.40 mW against release 1.1's 68.85 mW, and the
goal was 55.0 mW at most:

==========================  =============  =============
key                         release 1.1    release 1.3
==========================  =============  =============
``power_mw``                68.854         49.398
``macro_power_mw``          54.652         36.806
``clock_power_mw``          3.534          3.186
``sequential_power_mw``     6.836          5.778
``combinational_power_mw``  3.832          3.628
``leakage_power_mw``        1.055          1.060
==========================  =============  =============

Of release 1.1's 68.9 mW, 21.5 mW was the SRAM clock pins, which the Liberty charges
on every cycle, and 32 mW is the 4 mW per SRAM that sign-off adds flat. Gating the SRAM
clocks brought the level to 51.5 mW, and gating the write stages to 49.4 mW. The SRAM
gates took 17.3 mW of it and the stage gates 2.1 mW. The 32 mW that sign-off adds
flat for the SRAMs stays. An independent review of the change found no functional fault,
and its ten findings are in *Mayenne-LTC design review* with their tests (R20 to R29).
The record is ``runs/power_recovery.rst``.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3's RTL is ``eco/lp.patch`` on a copy of release 1.1's, and its design file
adds the SRAM clock check (``rtl/sram_clock_check.sv``) for simulation.
``make lp-clock-check-fault``, ``make lp-read-window-fault`` and
``make lp-handover-fault`` plant faulty gates or a design that uses held read data,
which the two checks must refuse. ``make lp-picture`` redraws ``runs/lp_layout.png``
and ``runs/lp_metal.png``, and ``make lp-views`` writes the views into
``build/mayenne_lp/views``.

Run release-1.3
~~~~~~~~~~~~~~~

Release 1.3 is commit ``5d39b13``. Its figures come from run
release-1.3, ``make signoff THREADS=8`` on a clean checkout of that commit (65 minutes),
which built all four levels from the RTL to GDS and ended SIGNOFF PASS for each: the
block with 29 checks, releases 1.1, 1.2.1 and 1.3 with 30. The routed DEF and netlist of
releases 1.0, 1.1 and 1.2 came out bit for bit as released, and those of release 1.3 as
in run lp-record. On release 1.3 the four-state check with the SRAM read window, the
scan shift simulation and the target check at SS and FF passed, and the proof was
EQUIVALENT. ``make lp-views`` and ``make lp-handover`` ran on the same checkout
(``runs/release_1_3.rst``).

Release 1.2.1: the grade signed off
-----------------------------------

Release 1.2.1 has release 1.2's routed layout, byte for byte in its DEF and netlist,
and ends SIGNOFF PASS where release 1.2 stood open. Three things changed.

- The testbench in ``tb/`` is renewed. Each source offers R x P words every 128 core
  cycles for R Gbps at the nominal period P of the run, where it offered R words at
  any period before. At 909 ps the 30 Gbps streams therefore run at 30 Gbps, not
  33 Gbps, and the three fallback runs pass against their bounds. The overflow run now
  reads its drop count once the source has handed over its last words. At 1.0 ns the
  change leaves the logs of all twelve runs of releases 1.0 and 1.1 as they were
  (``runs/testbench_pacing.rst``). ``eco/bench.patch`` applies on top with offsets only,
  and make now applies it without fuzz.
- The grade's tree stage builds the core tree three times, with the tree builder's own
  sink clustering and with clusters of 40 and 64 sinks, takes each build back after
  timing it, and keeps the earliest. It stops when the kept tree's latest sink passes
  371.6 ps, the 350 ps limit plus the 21.6 ps that release 1.2 gained from tree to
  routed layout. A 0.1 um move of one sink had been enough to flip the tree builder by
  a level, which costs 11 to 37 ps and is more than the grade's margin. On release 1.2's
  placement the stage keeps the released tree (362.7 ps after the tree), so the layout
  is unchanged. On a placement where one moved register flips the own clustering to
  372.9 ps it keeps a 366.8 ps tree (``runs/grade_tree_stage.rst``).
- The target check counts a driver pin that the layout leaves without a net and passes
  over it, where it stopped with a Tcl error before. Each of its fault cases must end
  in the check's own verdict, and a new case puts such a pin beside a late clock leaf,
  which the check still refuses.

The grade's figures that move are those of the workload: 120 Gbps (119.675) in place of
132, and 71.5 mW in place of 71.6 mW, with a drop of 1.53% on VDD and 1.72% on VSS in
place of 1.53% and 1.74%. The SRAMs take 56.8 mW of it either way, since sign-off adds
4 mW to each and their clock pins are charged on every cycle, so the stream rate moves
only the cells' share.

``make grade-tree-budget-fault`` runs the grade's tree stage with its budget lowered to
350 ps, which must stop it, and ``make grade-tree-nudge`` runs the stage on a placement
with one register moved two sites, where the tree builder's own clustering takes one
level more. ``make grade-views`` writes the grade's views into
``build/mayenne_1100/views``.

Run release-1.2.1
~~~~~~~~~~~~~~~~~

Release 1.2.1 is commit ``317eff4``. Its figures come from run release-1.2.1,
``make signoff THREADS=8`` on a clean checkout of that commit (93 minutes), which ended
SIGNOFF PASS for all three configurations and rebuilt the routed DEF and netlist of
releases 1.0, 1.1 and 1.2 bit for bit. The grade passed its twelve runs, gate
simulation on both netlists, coverage (99.58% of lines, 98.28% of branches) and mutants
(27 of 30, 18 of 20), and its four-state check, scan shift simulation, proof and target
check. ``make grade-handover`` then passed both fallback runs with seeds 1, 2 and 3, and
``make grade-views`` wrote a LEF equal to release 1.1's (``runs/release_1_2_1.rst``).

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 is release 1.1 with ``core_clk`` at 909 ps. It has the same function
(``rtl/`` with ``eco/rtl.patch``), synthesized afresh at the grade's period, on the
same outline, pins, pin order and reserved M7 tracks, and its LEF is byte-equal to
release 1.1's. The port budgets of 450 ps on ``ing_*`` and ``rsp_*`` stay as they are,
and the crossing bounds follow the period. The plan is in *Mayenne-LTC specification*
(Speed grade at 1.1 GHz) and the trials in ``runs/grade_1100.rst``.

The grade is built by the block's stages in ``build/mayenne_1100`` with its own files:

- ``constraints/mayenne_1100_*.sdc``
- ``flow/mayenne_1100_settings.tcl``
- ``flow/mayenne_1100_skew_schedule.tcl``
- ``signoff/mayenne_1100.toml``, whose ``[frozen]`` table holds ports, pins, pin order
  and outline against release 1.1

Against the block's flow, the grade changes four things.

- Shift mode takes the functional inputs as held by the tester and bounds them like
  asynchronous pins, so shift-mode hold repair no longer puts two or three delay cells
  on each ingress input. The scan shift simulation now changes those inputs at random
  around every shift edge and still checks every chain.
- Hold at the SRAM address and enable pins goes on the short branch into the address
  mux (read pointer, write stage) rather than at the pin, off the read decision's path.
- The skew schedule clocks the 116 registers of those short branches one buffer stage
  late (+21.0 ps at SS, +9.6 ps at FF, planned +20 and +11). Against the same layout
  without it, the worst path into the SRAM pins went from +38.9 to +77.8 ps and hold
  cells from 7,635 to 7,061. An early decision group moved its paths by less than
  repair does between layouts and stays at 0 ps.
- The core clock pin reaches its mux through one BUFx4 in place of the tree builder's
  two buffers, and the tree may use BUFx16f and BUFx24, which keeps the late group
  within the 350 ps insertion limit.

Release 1.2 was not signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its sign-off ends SIGNOFF OPEN with 26 checks passing, and the bench, gate simulation,
coverage and mutants stand open in ``signoff/pending``. The locked testbench paces each
source in core cycles (30 words every 128 cycles for 30 Gbps), so at 909 ps every stream
runs at 33 Gbps, 10% over the specification. Its three fallback runs then overfill the
hold against their own bounds in nanoseconds and fail, on the RTL and both netlists, and
coverage and mutants need every run to pass. Under the locked testbench the handover test
fails for the same reason (``make grade-handover``).

A correction of the testbench, ``tests/cases/testbench_sources_paced_in_time.patch``
(commit ``fdbb91c``), scales each source by the nominal core period and keeps the slowed
phases of the steps run at their words per core cycle. At 1.0 ns it leaves the logs of
all twelve runs of releases 1.0 and 1.1 unchanged (``make bench-paced-compare``). At
909 ps all twelve runs pass on the patched RTL, with 99.58% of lines, 98.28% of branches,
27 of 30 and 18 of 20 mutants and a workload of 119.675 Gbps (``make grade-bench-paced``),
and the handover test passes on the grade's netlist with seeds 1, 2 and 3
(``make grade-handover-paced``). The record is ``runs/testbench_pacing.rst``. Release
1.2.1 renewed the testbench from the correction and retired the patch and these targets.

Run release-1.2
~~~~~~~~~~~~~~~

Release 1.2 is commit ``83499a3``. Its figures come from run release-1.2,
``make signoff THREADS=8`` on a clean checkout of that commit (90 minutes). The run
rebuilt releases 1.0 and 1.1 bit for bit and ended SIGNOFF PASS for
``signoff/mayenne.toml`` and ``signoff/mayenne_eco1.toml`` and SIGNOFF OPEN for
``signoff/mayenne_1100.toml``. The four-state check, the scan shift simulation and the
target check passed on all three databases, and the grade's proof was EQUIVALENT.
``make grade-views``, ``make grade-bench-paced``, ``make grade-handover-paced`` and
``make grade-handover`` then ran on the same checkout (``runs/grade_1100.rst``, Sign-off
of release 1.2).

Releases 1.0 and 1.1 are still built exactly as before. ``make signoff`` rebuilds
release 1.0, then the ECO of release 1.1, then the grade, and the clean checkout of
``83499a3`` rebuilt the routed DEFs and netlists of both earlier releases bit for bit.
Synthesis and the layout stages run at a fixed eight threads whatever ``THREADS`` is,
so that this holds at any ``-j``.

Release 1.1
-----------

Release 1.1 adds one read-only register to each port, LAST_FALLBACK at port offset
0x0A. It gives the cause of the last fallback step (PORT_CTRL fallback, a sink failure
report or loss of PHY lock), the rate and lanes that the step left, and whether more
than one step was taken since the last clear (*Mayenne-LTC interface*, Port registers).
Nothing else at the ports or registers changes.

The ECO
~~~~~~~

Release 1.1 is an ECO on the routed database of release 1.0, not a new layout. The RTL
(``rtl/``), testbench (``tb/``) and flow scripts of release 1.0 are unchanged, so
``make`` still rebuilds release 1.0 exactly, and run release-1.1 rebuilt its routed DEF
and netlist bit for bit. The change lives in two patches, ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make`` applies to a copy in ``build/eco/src``.
``make eco-views`` writes its views into ``build/eco/views``.

The copy is synthesized with the release's settings and proved equal to the patched
RTL. Then ``flow/eco_cones.py`` takes the fan-in cones of the changed registers from the
patched netlist, and ``flow/eco.tcl`` copies them into ``build/flow/10_final.odb``
(``make eco-flow``). The stage added 277 cells, removed 64 dead gates of the old read
mux, moved no released cell and routed 576 nets again. The 20 new registers sit on
existing ``core_clk`` leaves and stay out of the scan chains, which costs 494 of about
268,000 stuck-at faults (``runs/eco_1.rst``).

The ECO has its own sign-off configuration, ``signoff/mayenne_eco1.toml``, with the same
limits as the block. Its ``[frozen]`` table holds ports, pins, pin order, outline, clock
tree and placement against the release database, and it sets goals on the frozen
figures. The ECO's own figures, and the output setup that it moved, are these:

==============================================  ============================  ===========  ===========  ==============================
target                                          limit                         release 1.0  release 1.1  source
==============================================  ============================  ===========  ===========  ==============================
output setup at SS, worst port (``ing_ready``)  met within the 450 ps budget  +182.7 ps    +176.8 ps    sign-off
cells moved                                     0                             n/a          0            sign-off goal on ``[frozen]``
cells added / removed                           at most 277 / 116,            n/a          277 / 64     sign-off goals on ``[frozen]``
                                                from the patched cones
nets rerouted                                   at most 714,                  n/a          576          sign-off goal on ``[frozen]``
                                                from the patched cones
==============================================  ============================  ===========  ===========  ==============================

Of the ECO, CI runs only the bench (``make eco-bench``), which applies the two patches
and runs the patched testbench on the patched RTL. The proof of the patched synthesis
(``make eco-equivalence``) ran beside run release-1.1 on the same checkout and joined
``make signoff`` from the next commit on.

Hand-off views
~~~~~~~~~~~~~~

The hand-off views' functional setup at SS read 5.6 ps below sign-off's in release 1.0,
because their constraint writer read the SPEF after the SDC and so took its port
reference register from a clock tree without wires. Since release 1.1 the writer reads
the parasitics first, and the 3.0 ps that remain come from the two timers and
extractions (``runs/views_setup_difference.rst``). Sign-off's figure is the one to
trust.

Run release-1.1
~~~~~~~~~~~~~~~

Release 1.1 is commit ``b911238``. Its figures come from run release-1.1,
``make signoff THREADS=8`` on a clean checkout of that commit. The run rebuilt release
1.0 and the ECO, ran the four-state check, the scan shift simulation and the target
check on both databases, and ended with SIGNOFF PASS for both ``signoff/mayenne.toml``
and ``signoff/mayenne_eco1.toml``. ``make eco-views`` and ``make eco-handover`` then ran
on the same checkout. The verdict lines, target check, view checksums and handover
counts are in ``runs/release_1_1.rst``, and the ECO's own record is in
``runs/eco_1.rst``.

Release 1.0
-----------

Release 1.0 is the block at 1.0 GHz, and the tag ``release-1.0`` marks its commit. It is
built with ``make build/flow/10_final.odb``, checked with
``make xcheck scan-sim check-targets`` and signed off with
``signoff run signoff/mayenne.toml``. ``make views`` and ``make handover`` give its
hand-off.

``make views`` writes the hand-off views into ``build/views``: GDS, abstract LEF, timing
models and stand-alone constraints for each mode at SS and FF, netlist, SPEF, the skew
schedule with its achieved offsets and a checksum list. ``make handover`` runs the two
fallback runs on the routed netlist, and the handover targets of the later releases run
them with seeds 1, 2 and 3. ``make model`` runs the protocol models (Debian package
``rumur``), and ``make picture`` redraws ``doc/layout.png`` and
``runs/routed_metal.png`` from the routed DEF.

Run release-1.0
~~~~~~~~~~~~~~~

Release 1.0 is commit ``930c2a1``. Its figures come from run release-1.0,
``make signoff THREADS=8`` on a clean checkout of that commit. The run rebuilt the block
from the RTL to GDS, ran the four-state check, the scan shift simulation and the target
check, and ended with SIGNOFF PASS, as did a run with the release bars (``--release``)
on the same checkout. ``make views`` and ``make handover`` then ran on the same
checkout. Sign-off's verdict lines, the target check's lines, the view checksums, the
LEF check, the constraint read-back and the handover counts are in
``runs/release_1_0.rst``, and sign-off's recorded figures in ``runs/signoff.csv``.

Every figure of release 1.0 comes from this run. The target check's figures come from
``make check-targets`` (``scripts/check_targets.tcl``) in it, at SS unless they say
otherwise. A few rows of release 1.0 carry more detail than the README's table:

===============================================================================  =======================  ======================================  ==================================
target                                                                           limit                    result                                  source
===============================================================================  =======================  ======================================  ==================================
die area (outline of the RTL freeze)                                             at most 33,033 um2       33,032 um2                              sign-off goal
static IR drop, VDD / VSS                                                        2% per rail              1.46% / 1.76%                           sign-off, with the assumed bump
                                                                                                                                                  feed in *Mayenne-LTC integration*
sustained stream throughput                                                      at least 120 Gbps        120 (``bench_stream_gbps``)             sign-off bench, workload run
no stream word lost or repeated across UHBR20 to UHBR13.5 and four to two lanes  none                     none on the routed netlist, with a      handover test (``make handover``,
                                                                                                          four-to-two lane fallback started by a  ``runs/handover.rst``)
                                                                                                          sink failure report, peak fill 449 and
                                                                                                          256 words in those holds
no control output unknown after reset                                            none                     none in the four runs                   four-state check (``make xcheck``)
mutants, all / control                                                           26 of 30 / 14 of 20      27 of 30 / 18 of 20                     sign-off, survivors in
                                                                                                                                                  ``runs/mutants.rst``
cells as placed                                                                  about 46,300             46,327                                  sign-off, see Outline and size
                                                                                 (corrected from 52,000)
===============================================================================  =======================  ======================================  ==================================

Corrections and other figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift setup row of release 1.0 gave +721.2 ps and +863.9 ps until release 1.1.
Those were sign-off's recovery slacks of ``lnk1_rst_n`` in functional mode, read from
the wrong row of its report. Its shift setup slacks are +7125.3 ps and +7606.5 ps, on
the 10 ns ``scan_clk``.

Sign-off also reports a clock skew figure of 98.5 ps, which its report does not break
down, and a clock latency of 318.8 ps, the mean arrival of ``scan_clk`` in shift mode at
SS. The specification's measures, skew outside the scheduled offsets and insertion on
``core_clk``, are the target check's.

Outline and size
~~~~~~~~~~~~~~~~

The die is 206.66 x 159.84 um (33,032 um2) and the core 204.50 x 157.68 um
(32,245 um2), sized at 52% utilization from the first synthesis and 58.3% as routed.
The crossing FIFO depth (``CDC_FIFO_DEPTH``) is 7. The first plan put the block at about
52,000 cells as placed. With the depth at its largest legal value and every unit at full
function it synthesizes to 33,671 cells and places to 46,327, because a FIFO entry costs
about 500 cells rather than 1,300 and the tree, hold and repair cells came to about
12,700 rather than 14,500. The planned size in *Mayenne-LTC specification* (Planned
size) is corrected to about 46,300. Nothing was padded or cut.

RTL freeze
~~~~~~~~~~

The RTL (``rtl/``, with the simulation models in ``sim/``) was frozen at commit
``b4b1f12``. It changed once after that, in commit ``a8009a6``, and is frozen again
there. ``clock_gate`` now instantiates the kit's integrated clock gate
(``ICGx2_ASAP7_75t_L``, test enable on ``scan_en``) in place of a latch and an AND gate
that placement could pull apart, repair could resize and the tree builder did not see as
a gate (``runs/clock_gates_insertion.rst``). From here on an RTL change needs a reason
from a report, a review finding or a failing test.

