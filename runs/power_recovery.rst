Power recovery: SRAM clocks gated by access
===========================================

Each of the eight ``fakeram_256x128`` macros takes the core clock on every
cycle, although a stream buffer bank is read or written on only a fraction of
them. The planned change gates each SRAM's clock with its own access, so that
the clock pin toggles only in cycles where ``ce_in`` is high. This record starts
from release 1.1 as signed off at 1.0 GHz. It covers the power breakdown, a
placed trial of two enables, the routed level, the clock branch, the ECO stage
and the level as signed off in run lp-record (SIGNOFF PASS, 49.40 mW).

Where the power goes
--------------------

Source of the figures
~~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off outputs in ``build/signoff/mayenne_eco1/``
(``report.json``, ``power/instances.tsv``, ``power/power.tcl``,
``activity/activity.tcl``). This folder is a sign-off of release 1.1's routed
layout in the build folder, not run release-1.1 itself, which signed off a
clean checkout of ``b911238`` in a folder of its own. Its ``report.json``
(sign-off 1.6d) carries no time or commit. Its verdict is PARTIAL, with the
frozen, parasitics, slack, power, IR and record checks run and all others left
out, and the folder's files were written between 02:58 and 03:13 UTC on 23
December. That matches run eco1-names in the table of runs (commit
``b551ad8``), whose figures commit ``3cb1984`` copied into ``runs/signoff.csv``
at 03:13:50 (``power_mw`` 68.8539 there too). The DEF that it read (sha256
``11f450f1...``) is the one in ``build/eco/flow`` now, and the netlist beside
it has the sha256 that run release-1.1 recorded for its hand-off netlist
(``03746d2f...``), so the layout is release 1.1's. Release 1.1's column in the
README's table of targets (68.9 mW, of which 54.7 mW SRAMs, 3.5 mW clock and
1.06 mW leakage) agrees to the digits it gives. The whole sign-off of release 1.1 in
run release-1.2.1, on a rebuild of the same layout, later read the same figure for every
key of the table below.

Power is taken at TT (0.7 V) in mode func on the run ``test=workload``, with
``core_clk`` at 1 ns over 11,703.5 ns (``workload_ns``) and 805.8 nJ
(``workload_energy_nj``). The activity comes from that run on the final
netlist without cell delays, so glitches are not counted, and 100% of 182,721
pins were annotated. As the power check notes itself, the SRAM's power is
only what its Liberty and ``power.macro_mw`` state, so every SRAM figure here
is an estimate.

Power by class
~~~~~~~~~~~~~~

The keys are those of ``report.json``. The group keys (macro, clock,
sequential, combinational, pad) add up to ``power_mw``. The kind keys
(internal, switching, leakage) add up to 36.85 mW, which is the sum of
``instances.tsv`` and is ``power_mw`` less the 32.00 mW of ``macro_mw``.

==========================  ========  =====================================
key                         mW        of which, from ``instances.tsv``
==========================  ========  =====================================
``power_mw``                68.854    36.854 from the instances, 32.000
                                      from ``macro_mw`` (8 x 4.0)
``macro_power_mw``          54.652    22.652 from the SRAMs' Liberty,
                                      32.000 from ``macro_mw``
``clock_power_mw``          3.534     0.148 in the eight SRAM clock
                                      buffers (BUFx12f)
``sequential_power_mw``     6.836
``combinational_power_mw``  3.832
``pad_power_mw``            0.000
``internal_power_mw``       30.532    21.566 SRAMs, 8.965 cells
``switching_power_mw``      5.267     0.054 SRAMs, 5.213 cells
``leakage_power_mw``        1.055     1.031 SRAMs, 0.024 cells
==========================  ========  =====================================

The standard cells take 14.20 mW in all (clock, sequential and combinational).

The SRAMs
~~~~~~~~~

The Liberty (``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib``,
which sign-off copies unchanged into ``power/macro0.lib`` apart from the
``rd_out`` arc type) gives the ``clk`` pin an ``internal_power`` group with no
``when`` condition, 1.345 pJ on the rising and 1.345 pJ on the falling edge.
So the pin is charged 2.69 pJ per clock cycle whether ``ce_in`` is high or not.
Every input pin is given 0.013 pJ per transition, and the cell leaks
128.9 uW. The activity file gives every SRAM ``clk`` pin 2e9 transitions per
second at a duty of 0.5, so the clock runs on every cycle.

The power tool charged the 0.013 pJ on ``ce_in`` and ``we_in`` only. After the
clock pin's 2.690 mW, the internal power left on each SRAM equals the
``ce_in`` and ``we_in`` toggles at 0.013 pJ to within 0.001 uW, and a
one-macro netlist in the standalone timer (OpenSTA 3.1.0) with the same
Liberty added nothing for toggles on ``addr_in`` or ``wd_in`` bits. At the
workload's toggle rates those buses would add about 59 uW per SRAM (0.48 mW
for eight), which ``power_mw`` leaves out. Switching power is that of the
``rd_out`` nets, which the SRAM drives.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 10 12 10

   * - bank
     - clock pin, mW
     - ``ce_in`` and ``we_in``, uW
     - switching, uW
     - leakage, mW
     - Liberty total, mW
     - with ``macro_mw``, mW
     - ``ce_in`` duty
   * - ``u_channel0`` even
     - 2.690
     - 5.71
     - 7.35
     - 0.129
     - 2.832
     - 6.832
     - 0.1758
   * - ``u_channel0`` odd
     - 2.690
     - 5.72
     - 7.33
     - 0.129
     - 2.832
     - 6.832
     - 0.1757
   * - ``u_channel1`` even
     - 2.690
     - 6.03
     - 6.72
     - 0.129
     - 2.832
     - 6.832
     - 0.1735
   * - ``u_channel1`` odd
     - 2.690
     - 6.06
     - 7.15
     - 0.129
     - 2.832
     - 6.832
     - 0.1733
   * - ``u_channel2`` even
     - 2.690
     - 5.57
     - 6.00
     - 0.129
     - 2.830
     - 6.830
     - 0.1711
   * - ``u_channel2`` odd
     - 2.690
     - 5.56
     - 6.82
     - 0.129
     - 2.831
     - 6.831
     - 0.1711
   * - ``u_channel3`` even
     - 2.690
     - 5.83
     - 6.54
     - 0.129
     - 2.831
     - 6.831
     - 0.1687
   * - ``u_channel3`` odd
     - 2.690
     - 5.89
     - 6.20
     - 0.129
     - 2.831
     - 6.831
     - 0.1687
   * - eight
     - 21.520
     - 46.36
     - 54.11
     - 1.031
     - 22.652
     - 54.652
     - 0.1722 (mean)

Only the clock pin's 2.690 mW per SRAM would scale with the access rate if the
pin toggled only in access cycles. The ``ce_in`` and ``we_in`` toggles and the
``rd_out`` switching already follow the accesses, leakage stays, and
``macro_mw`` is a flat 4.0 mW per instance that does not depend on activity.
The drop analysis is fed the same watts (6.832 mW per SRAM in
``ir/VDD.tcl``), so ``macro_mw`` enters both ``power_mw`` and the IR drop.
The specification counts each SRAM at 4 mW at full activity for the drop
(*Mayenne-LTC specification*, Routing and power grid), and sign-off adds that
4 mW on top of the Liberty's 2.83 mW rather than in its place.

The access rate comes from ``ce_in`` and ``we_in``. A bank is accessed in a
cycle when ``ce_in`` is high, and ``we_in`` is high only on writes, so the
duties give 0.086 writes and 0.086 reads per cycle on average (0.084 to 0.088
each). The word counts agree. Stream 0 accepted and delivered 2,057 words,
each written once and read once in one of channel 0's two banks, which is 2,057 accesses per bank
in 11,703.5 cycles, or 0.1758 per cycle. The window includes the training at
the start (both ports enter data mode at about 2.2 us) and the drain at the
end, so the rate is below the 0.234 per cycle that four 30 Gbps streams give
in data mode (0.117 writes and 0.117 reads).

The first estimate against the measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - first estimate
     - measured (run eco1-names)
   * - 68.85 mW ``power_mw`` in run release-1.1
     - 68.854 mW, from the sign-off of the same layout in the build folder. Run release-1.1's own report was not read
   * - 54.7 mW macro power
     - 54.652 mW, of which 32.000 mW is ``macro_mw``
   * - about 13 mW in the cells
     - 14.202 mW (clock 3.534, sequential 6.836, combinational 3.832)
   * - ``macro_mw`` of 4 mW per SRAM, perhaps only in the drop analysis
     - added to each instance in ``macro_power_mw``, ``power_mw`` and the drop analysis alike, on top of the Liberty's 2.83 mW, so each SRAM counts at 6.83 mW. It is not in the internal, switching or leakage keys
   * - 1.345 pJ on every clock edge whatever ``ce_in`` is, 2.69 mW per SRAM, about 21.5 mW for eight
     - confirmed. The ``clk`` pin has no ``when``, 1.345 pJ per edge, and each ``clk`` pin toggles 2e9 times per second, so 2.690 mW each and 21.520 mW for eight
   * - leakage 0.13 mW per SRAM
     - 0.1289 mW, 1.031 mW for eight
   * - data and address pins charged 0.013 pJ per toggle
     - the Liberty says so, but the power tool charged only ``ce_in`` and ``we_in`` (5.6 to 6.1 uW per SRAM), and ``addr_in`` and ``wd_in`` nothing
   * - 0.117 writes and 0.117 reads per cycle
     - true in data mode. Over the workload window 0.086 and 0.086 (``ce_in`` duty 0.169 to 0.176)
   * - about 16 mW recovered
     - 16.5 mW at 0.234 accesses per cycle, 17.8 mW at the rate measured on the workload

Estimated recovery
~~~~~~~~~~~~~~~~~~

The estimate takes each SRAM's clock pin to toggle only in cycles where its
``ce_in`` is high, at 2.69 pJ for each such cycle, with each instance's own
``ce_in`` duty from the workload (0.1722 on average). The gate is taken to sit
ahead of each SRAM's BUFx12f, so the buffer and its net scale too, and each of
the eight gates is costed at the mean of the 109 clock gates in the block
(1.58 uW). Everything else is taken as unchanged, including the enable logic,
which was not estimated.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - now, mW
     - estimate, mW
     - change, mW
   * - SRAM clock pins (macro)
     - 21.520
     - 3.706
     - -17.814
   * - SRAM ``ce_in`` and ``we_in``, switching and leakage (macro)
     - 1.132
     - 1.132
     - 0
   * - ``macro_mw`` (macro)
     - 32.000
     - 32.000
     - 0
   * - SRAM clock buffers and the new gates (clock)
     - 0.148
     - 0.038
     - -0.110
   * - other cells
     - 14.054
     - 14.054
     - 0
   * - ``power_mw``
     - 68.854
     - 50.93
     - -17.92

So ``macro_power_mw`` would fall from 54.65 to about 36.84 mW and
``clock_power_mw`` from 3.53 to about 3.42 mW. In data mode alone, at 0.234
accesses per cycle, the clock pins would save 16.5 mW. Because ``macro_mw``
stands in the limits of release 1.1 and of the power recovery level alike and
does not scale, ``power_mw`` cannot fall below 32 mW plus the Liberty's share,
however the clocks are gated.

Not checked
~~~~~~~~~~~

- Run release-1.1's own sign-off outputs were not read. The figures are those
  of run eco1-names on the same layout.
- The SRAM model is a placeholder with one typical view and constant energy
  tables. A compiled SRAM usually ties its clock energy to its enable, and
  then gating recovers much less than this model shows.
- The power tool's omission of internal power on ``addr_in`` and ``wd_in``
  was seen in the totals and in a one-macro trial, not traced in the tool.
- Whether the enable can reach a clock gate before the edge was not looked
  at. The enable is the end of the one-cycle read decision, and a gate takes
  it earlier than the SRAM pins do.
- No other workload (idle ports, fallback) and no IR drop with gated clocks
  was computed.

Choosing the enable
-------------------

Each bank's clock goes through its own ``clock_gate`` (the kit's ICG, with scan
enable forcing it open), which takes the place of the BUFx12f that release 1.1 hangs
beside the nearest ungated leaf buffer. The gated branch so keeps release 1.1's number
of stages. Two enables were tried:

* Option A: the bank's own ``ce`` (``read_even | stage_even_valid``), so the gate is
  open in exactly the access cycles. The read decision now ends at the gate's enable as
  well as at the SRAM pins, and the gate's clock pin is one stage ahead of the SRAM's.
* Option B: an enable a cycle early, from registers only. Writes use
  ``stage_even_valid``, which is already two gates from registers and exact. Reads use a
  registered "this stream may be read in the next cycle" per stream, built from the
  next values of membership, slot, word, accumulator carry, spare pick and priority,
  with two new flops per stream in ``pace_state`` fed by two new ``repacer`` outputs.
  A k-induction proof at depth 20 on ``pace_state`` and both re-pacers shows that every
  read finds its flop set, under one assumption (a commit never carries the fill past
  1023), and two mutants of the proof's terms give counterexamples.

Runs lp-trial-a and lp-trial-b synthesized release 1.1's patched RTL with each option
at 1.0 GHz, with release 1.1's pins and outline, and ran the block's stages through the
clock tree with placement parasitics (``make lp-cts``, at four layout threads, so the
figures are a trial's, not a release's). Both passed all twelve bench runs at 1.0 ns with
the workload at 119.854 Gbps, and the four-state check. Timing at SS after the tree
stage's repairs, worst of the eight gates, in ps:

=======================================  ==============  ==============  ==============
figure                                   A, ICGx4,       A, ICGx8DC,     A, ICGx8DC,
                                         block tree      block tree      grade tree
=======================================  ==============  ==============  ==============
enable setup right after the tree        +37.6           -0.1            +10.1
enable setup after repair, SS / FF       +33.5 / +447.3  +49.5 / +472.3  +93.1 / +475.3
SRAM clock pins against mean, SS / FF    +32.1 / +14.7   +13.7 / +6.3    +17.1 / +8.8
worst core setup                         +15.0           +6.6            +7.0
hold buffers, share of cell area         8.6%            8.1%            7.1%
=======================================  ==============  ==============  ==============

=======================================  ================  ================  ================
figure                                   B, ICGx4,         B, ICGx8DC,       B, ICGx8DC,
                                         block tree        block tree        grade tree
=======================================  ================  ================  ================
enable setup after repair, SS / FF       +408.8 / +700.1   +368.8 / +683.9   +417.4 / +702.7
SRAM clock pins against mean, SS / FF    +31.8 / +14.1     +12.0 / +5.1      +12.6 / +5.7
worst core setup                         +5.3              +6.6              +2.3
hold buffers, share of cell area         8.2%              7.7%              8.2%
=======================================  ================  ================  ================

The same flow on release 1.1's RTL without gates put the SRAM clock pins at +10.5 and
+5.0 ps and its worst core setup at +2.6 ps, with 8.5% hold buffers. The grade tree is
the grade's buffer list, clock pin buffer and three clusterings. With the block's tree
the latest core sink came at 387 to 424 ps after the tree in every fresh synthesis,
the ungated one included, and the grade's tree brought it to 362 to 365 ps, which is
still over the limit before routing (release 1.1 had 326.6 ps routed). The level will
need the grade's tree settings, and its insertion is the first thing to close.

The ICGx8DC clocks the SRAM pins about 18 ps earlier than the ICGx4, at +12.0 to
+17.1 ps, near the 15 ps tolerance of a plan at 0, but it has a larger enable setup time. A late
offset on a gate's clock pin would gain the enable slack ps for ps and move its SRAM pin
by as much.

Power, estimated from each gate's duty in a simulation of the workload run (11,659
cycles after reset) at 2.69 pJ per SRAM clock cycle, with the BUFx12f-to-gate change at
-0.11 mW and all else as release 1.1:

===================================  ===========  ===========  ===========
figure                               release 1.1  option A     option B
===================================  ===========  ===========  ===========
gate duty, mean of eight banks       1            0.173        0.228
SRAM clock pins                      21.52 mW     3.72 mW      4.91 mW
recovered                                         17.80 mW     16.61 mW
``power_mw``, estimate               68.85 mW     about 50.9   about 52.1
===================================  ===========  ===========  ===========

A first, looser option B that registered only "can be read" had a duty of 0.388 and
would have left about 55.6 mW, over the 55.0 mW goal, which is why the terms for
priority, carry and held credit were added. Option B's duty also exceeds ``ce``'s in
the fallback runs (0.203 against 0.135 in fallback_rate).

We take option A. It recovers 1.2 mW more, it is a change to one file, and its gate is
open in exactly the access cycles by construction, so it needs no prediction and no
proof of one. Its cost is the enable's slack: +49.5 to +93.1 ps at SS after the tree
stage with the ICGx8DC, against about +400 ps for option B, and only -0.1 to +10.1 ps
right after the tree. Routing will take part of that margin, so the enable is judged
again at global route, and a late offset on the gate clocks is the planned remedy if
it runs short. Option B stays the fallback if option A's enable cannot be closed.

Run lp-cts-8 then built option A from a clean checkout with ``make lp-cts`` at the
flow's eight threads, with the ICGx8DC and the grade's tree settings now in
``flow/mayenne_lp_settings.tcl``. The tree stage kept the tree builder's own clustering
(11 levels, latest sink 368.0 ps after the tree, against 402.6 and 380.4 ps for 40 and 64
sinks). After its repairs, with placement parasitics::

    SRAM clock gates: enable setup +93.1 to +130.9 ps at SS, +475.3 to +497.3 ps at FF;
                      hold +238.0 ps or more at SS, +113.4 ps or more at FF
    slow  setup WNS +7.0 ps, hold WNS +26.3 ps; fast hold WNS +12.2 ps; shift met
    sram_clocks   planned 0 / 0   built +17.1 ps at SS, +8.8 ps at FF
    hold repair: 6,787 buffers, 526.6 um2; 44,869 cells, 7,412.7 um2, 1.6% SLVT

The SRAM clock pins lie 2.1 ps past the 15 ps tolerance at SS at this stage. In release
1.0 and in the grade they came only 1.8 and 2.4 ps earlier routed than after the tree
stage, so routing alone may not bring them within it. A planned offset for the SRAM
clock pins, with the path it serves, or a gate branch that clocks them earlier is the
remedy. The
latest sink is 18 ps over the insertion limit before routing, where the grade's came
21.6 ps down from tree to routed layout. Both are the next things to close, at global
route.

Run lp-route-8 went on from the same checkout through routing and the final stage
(``make lp-check-targets``), at eight threads and with no ECO stage. Routing left no
router or antenna violations, and the flow's extraction read:

=========================================  ===================  ===================
figure                                     SS                   FF
=========================================  ===================  ===================
setup WNS, functional / shift              +71.8 / +714.1 ps    +288.2 / +856.6 ps
hold WNS, both modes                       +32.5 ps             +11.2 ps
clock-gating setup / hold, 150 gates       +113.3 / +188.7 ps   +494.3 / +95.2 ps
latest sink, with the late derate          345.5 ps             216.2 ps
skew outside scheduled offsets             28.5 ps              17.8 ps
SRAM clock pins against plan 0             +14.3 ps             +6.9 ps
hold buffers                               8.49% (639.6 um2)    the same
SLVT                                       2.14% (1,003 of      the same
                                           46,835 cells)
=========================================  ===================  ===================

The target check passed at both corners, and the gate enables kept their margin through
routing. The latest sink (an SRAM clock pin) and the SRAM clock pins' offset pass with
4.5 ps and 0.7 ps to spare, which is too little to rely on, so the SRAM branch is still
to be planned with an offset or a faster gate. The level has not been through sign-off,
power, the ECO stage or the other checks.

The trial's flow is in the repository: ``eco/lp.patch`` (option A on
``stream_channel.v``), ``flow/mayenne_lp_settings.tcl`` and the switch in
``flow/cts.tcl`` that takes each SRAM gate's clock pin off the root before the tree and
hangs it where the BUFx12f went. With the switch off, the tree stage gave databases of
release 1.0 and of the grade that are byte-equal to run release-1.2.1's, at eight
threads. Option B's patch and its proof were kept outside the repository.

Not yet done: the ECO stage, sign-off of the routed level with its power and IR drop,
equivalence, the scan shift simulation, the handover test, the level's sign-off
configuration, the review of the change, and the plan's and interface's text. The
placed figures above come from four layout threads, not the flow's eight.

The SRAM clock branch
---------------------

The gate beside the leaf adds its own delay to the branch that the BUFx12f took, and
an ICGx8DC is slower than the buffer by about 14 ps at SS. We moved each gate one
level up, in place of a tree buffer level: fed from the net that drives the leaf
buffer's own driver, and still placed beside the leaf. The tree stage alone, on the
same stitched database at eight threads, then gave these offsets of the SRAM clock
pins against the mean of the core registers (runs lp-tree-upper and lp-tree-4dc):

==========================  ================  ================  =====================
gate                        SS                FF                worst enable, before
                                                                repair
==========================  ================  ================  =====================
ICGx8DC beside the leaf     +17.1 ps          +8.9 ps           +10.1 ps
ICGx8DC one level up        -12.5 ps          -9.5 ps           -24.2 ps
ICGx5p33DC one level up     -5.7 ps           -7.1 ps           -24.0 ps
ICGx4DC one level up        +2.4 ps           -3.6 ps           -24.0 ps
RVT ICGx8DC one level up    -0.6 ps           -5.5 ps           -55.5 ps
==========================  ================  ================  =====================

Routing moved the pins 2 to 3 ps earlier in both earlier layouts, so the ICGx4DC one
level up was taken. Routed (run lp-route-4dc) it put the pins at +0.1 ps (SS) and
-5.2 ps (FF), and the latest sink became a register at 341.5 ps. The enables, a tree
level earlier, kept +83.3 ps after the stage's repairs, and the hold buffers fell
from 8.49% to 8.09%, since the SRAM inputs now have a little more hold at FF.

The ECO stage
-------------

Sign-off of lp-route-4dc failed one check (run lp-signoff-1)::

    FAIL  electrical   9 of 13 items passed, 167 s
            fail slew/func/SS: 28 pins over; worst _37467_/B1 0.4803 ns (at most 0.32), _36072_/A 0.4733 ns (at most 0.32)

The pins hang on an INVx1 of the scan enable tree (``rebuffer2770``), which drives
17 loads over about 165 um of wire. The flow's timer reads 104 ps there with the
constraints loaded and 476 to 509 ps without them. The scan enable is a constant in
both modes, so no slew is propagated on its tree. The route stage's repair lifts the
case analysis in the functional mode and still left this net. The shift mode, which
holds the scan enable at 1, is the likely reason, and that was not checked further.
The same cause was met once in release 1.0 (``runs/scan_enable_slew.rst``).

``flow/repair.tcl`` is now the level's ECO stage on the routed database. It reads the
extracted parasitics, lifts the case analysis on ``scan_en`` and ``test_mode`` in the
functional mode alone, runs the repair, legalizes the changed cells with every other
cell locked, and routes their nets again before the final stage writes ``12_final``.
On lp-route-4dc it resized ``rebuffer2770`` and added two buffers, rerouted five nets,
and sign-off's electrical check passed 13 of 13 (run lp-repair). Setup at SS went from
+75.0 to +65.6 ps with the flow's routes. On the released layout the stage found
nothing to change.

Write stages
------------

The review (``doc/design_review.rst``, R29) found the write stages' data and row
registers, 1,088 flops, clocked in every cycle while they load in about 9% of the
workload's cycles. Their share of the cells' power was the largest of any register
group: 1.22 mW for the 1,024 data flops, against 0.19 mW for the 1,024 read capture
flops, which already had gates. The stages now take their clock through a
``clock_gate`` enabled by the load. That also takes the 1,024 load muxes out, 964
cells in all. Sign-off power went from 51.55 to 49.40 mW (runs lp-signoff-1 and
lp-record), sequential power from 6.93 to 5.78 mW and clock power from 3.91 to
3.19 mW.

Address and write data were left as they are. The SRAMs' write data are the stage
registers, which now hold still between loads, and sign-off's power charges nothing
on the address and data pins (see above), so no further saving there could be shown.

The level as signed off
-----------------------

Run lp-record signed off the level with ``signoff run signoff/mayenne_lp.toml -j 8
--record``: SIGNOFF PASS, 29 checks passed, and antenna, rebuilt, levels, faults and
record not applicable. Power by class, on the same workload and corner as above:

==========================  =============  =============  =============
key                         release 1.1    release 1.3    change
==========================  =============  =============  =============
``power_mw``                68.854         49.398         -19.456
``macro_power_mw``          54.652         36.806         -17.846
``clock_power_mw``          3.534          3.186          -0.348
``sequential_power_mw``     6.836          5.778          -1.058
``combinational_power_mw``  3.832          3.628          -0.204
``internal_power_mw``       30.532         11.541         -18.991
``switching_power_mw``      5.267          4.798          -0.469
``leakage_power_mw``        1.055          1.060          +0.005
IR drop, VDD / VSS          1.46 / 1.76%   1.24 / 1.30%
==========================  =============  =============  =============

``power_mw`` is 28.3% below release 1.1's, against the goal of 55.0 mW (20%). Of the
36.81 mW left in the SRAMs, 32.00 mW is the flat ``macro_mw``, which no gating can
touch, 1.03 mW their leakage and 3.75 mW their internal power. That is almost all
clock pin, at 2.69 pJ a cycle in about 17% of cycles, which is the access duty.

Other figures of lp-record: setup +64.2 ps and hold +12.3 ps by sign-off, 120 Gbps on
the workload, coverage 99.4% of lines and 98.1% of branches (the SRAM clock check
included), mutants 27 of 30 and 18 of 20 with release 1.1's five survivors, 32,634
cells after synthesis and 45,546 as placed. The target check, the four-state check
with the read window, the scan shift simulation (10,750 flops in 20 chains), the
equivalence proof and the handover test with seeds 1 to 3 and the read window passed
on the same layout.

Not checked: the address and data pin power that sign-off leaves out, glitch power,
and power in the fallback runs and with streams stopped, where the gates would save
more. The shift-mode hold of the hops through gated registers rests on the functional
scenes (R21).
