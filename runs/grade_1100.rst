1.1 GHz speed grade
===================

Release 1.2 is release 1.1 at 909 ps on ``core_clk``, on the same outline, pins and
reserved M7 tracks. The patched RTL was synthesized afresh at the grade's period and
laid out by the block's stages in ``build/mayenne_1100`` (``make grade-flow``), with the
grade's constraints, skew schedule and settings. Every trial below is a full layout from
synthesis to the final views, about three minutes at eight threads, in a folder of its
own, and each differs from the one it is compared with in one lever. Slacks are at SS
from the flow's own extraction unless a line says sign-off.

Before: release 1.1 at 909 ps
-----------------------------

Release 1.1's routed database timed at 909 ps with sign-off's parasitics
(``scripts/paths_by_class.tcl`` with ``PATHS_SDC=constraints/mayenne_1100_func.sdc``)
failed only on its inputs::

    input         271 endpoints  worst    -11.3 ps
    output        530 endpoints  worst     59.3 ps
    into_sram      76 endpoints  worst     14.0 ps
    decision       14 endpoints  worst     50.1 ps
    crossing      400 endpoints  worst    309.6 ps
    register      319 endpoints  worst     25.1 ps
    input  -11.3 ps  data 354.7 ps  5 cells (3 hold)  ing_data[16] -> u_ingress.word_data[16]
    into_sram 14.0 ps  data 708.5 ps  27 cells (1 hold)  pace_accumulator[0] -> u_channel0.u_bank_odd.u_macro/addr_in[2]

The three delay cells on ``ing_data[16]`` are ``HB4xp67``, 107 to 113 ps each at SS.
Taking them off the clock tree stage's database and repairing again showed where they
come from: hold asked for 40 ps at FF in functional mode and 95 to 102 ps in shift mode,
where the functional inputs were timed against ``scan_clk`` with a minimum delay of 0. The
routed design needs 58 ps there. The delay cell at ``addr_in[2]`` is an ``HB3xp67`` of
122 ps, placed by hold repair at the pin for the read pointer's short path through the
address mux, and the decision's path crosses it too.

Trials
------

================  =============================================  ========  =======  ======  ==========  ======================
trial             change against the row it names                WNS (ps)  SRAM     hold    insertion   note
                                                                           class    cells   late (ps)
================  =============================================  ========  =======  ======  ==========  ======================
grade-base        synthesis at 909 ps, the block's flow          +15.4     +34.7    7,967   n/a         sign-off timing +21.4
shift-held        grade-base, functional inputs held in shift    +46.9     +49.2    7,681   374.5       input class +48.3
short-branch      shift-held, SRAM hold on the short branches    +42.0     +70.0    7,803   373.5       133 short-branch cells
late-20           short-branch, late group +20 ps                +35.1     +57.1    7,172   353.6       46 short-branch cells
early-15          late-20, decision group -15 ps                 +78.8     +89.6    7,214   361.6       insertion fails
pointer-only      early-15, late group on the read pointer only  +73.0     n/a      7,705   391.0       tree mean 333 ps
pin-direct        early-15, clock pin straight to its mux        +50.5     +68.3    7,118   316.4       sign-off: port buffer
no-decision       pin-direct, decision group at 0                +71.4     +77.8    7,061   311.7       signed off +79.5
no-late           pin-direct, late group at 0                    +17.0     +51.3    7,630   330.1       125 short-branch cells
no-groups         no-decision, late group at 0                   +28.7     +38.9    7,635   n/a         127 short-branch cells
pins-copied       no-decision, release pins, BUFx4 at the pin    +66.4     n/a      6,845   359.3       tree one level deeper
release-1.2       pins-copied, BUFx16f and BUFx24 in the tree    +69.6     n/a      6,387   341.1       TARGETS PASS
================  =============================================  ========  =======  ======  ==========  ======================

Hold cells are those that hold repair inserted at the clock tree stage, with the
short-branch cells of the SRAM pins among them. The trials up to no-groups cut only hold
on the functional inputs in shift mode. The final form (below) gave the same layout bit
for bit when no-decision was built again with it. Insertion is the latest sink with the
late derate from the target check, against the limit of 350 ps.

What each lever bought
----------------------

Functional inputs held in shift mode. A first version cut only hold on these inputs in
shift mode, and sign-off's early check refused it ("137 ports are timed against a clock
for setup, with hold cut"). They are now bounded like asynchronous pins, by one core
period with no hold relation, and the sign-off budget of the shift mode names only the
outputs. The input class went from +14.3 to +48.3 ps, and ``rsp_ready`` into the
configuration registers took over as the worst input.

SRAM hold on the short branches. Each SRAM address and enable pin with a hold miss and
less than 150 ps of setup slack gets its delay cell on the input of the min path that has
the most setup slack. The first version took the write data pins too and placed 2,187
delay cells, 2,000 more than hold repair; with the setup bound it placed 133.

Late group. The read pointer, the write stage rows and the stage valid flags (116
registers) hang one leaf buffer below their leaf, +20.9 ps at SS and +11.8 ps at FF
in late-20. Against no-groups it took the short-branch cells from 127 to 40 and the SRAM
class from +38.9 to +77.8 ps. A first version with a BUFx2 trim stage came out at +45.9 ps.

Early decision group. One stage off the decision's leaves gave -14.5 ps at SS and
-7.1 ps at FF. Between late-20 and early-15 the SRAM class went up 32 ps, and between
no-decision and pin-direct it went down 9 ps. That is within the spread that repair
gives from one layout to the next, so the group stays at zero.

Insertion delay. With the late group the latest sink is one of its members. The tree
builder's mean insertion moved between 261 and 333 ps in layouts that differed only in
skew groups or shift constraints, by one tree level more or less. The cause was not
found here; ``runs/clock_insertion_spread.rst`` finds it later in these trial layouts (a
0.1 um move of one sink flips the tree's level count). Replacing the tree builder's two buffers between the core clock pin and its mux
by one BUFx4 and allowing BUFx16f and BUFx24 in the tree brought the latest sink to
341.1 ps with 8.9 ps to spare. A first version drove the mux straight from the pin, and
sign-off's electrical check refused it ("1 ports meet logic with no buffer or pad
between: core_clk").

Placed-design check. With the inputs bounded by ``set_max_delay`` and no clock, the
timer's setup report in CI listed their 135 endpoints as unconstrained, although each
has a max-delay path with a slack (``ing_data[0]`` into ``u_ingress.word_data[0]``:
17.3 ps against 870.3 ps). ``flow/checks.tcl`` now asks the timer for a path to each
endpoint that the report lists and fails on any without one. Run with the grade's shift
constraints less the bound, it failed on all 135 ("timing setup is not clean (135 lines,
first: u_ingress.word_data[0]$_DFF_P_/D)").

Pins. The first grade layouts placed their own pins, and sign-off's frozen check found
724 pin changes against release 1.1. The pins stage now copies every signal pin from the
release's routed DEF, and the stitch stage keeps the scan pins.

Sign-off of release 1.2
-----------------------

Run release-1.2 was ``make signoff THREADS=8`` on a clean checkout of commit
``83499a3`` (90 minutes). It rebuilt the routed DEFs and netlists of releases 1.0 and
1.1 bit for bit against run release-1.1, and the grade's routed DEF equalled that of
the development build. The verdict lines::

    SIGNOFF PASS mayenne: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mayenne_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN mayenne_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

On the grade the four-state check passed its four runs, the equivalence proof gave EQUIVALENT, the
scan shift simulation passed all 20 chains (10,750 flops) and the target check passed
at both corners::

    PASS insertion delay 341.1 ps at the latest sink with the late derate, 313.1 ps without (limit 350)
    PASS skew outside scheduled offsets 15.4 ps ... (limit 80)
    PASS skew group short_to_sram built at 21.0 ps against 20.0 planned (tolerance 15)
    PASS hold buffers 516.5 of 7267.1 um2 standard-cell area, 7.11% (limit 10%)
    PASS SLVT 1203 of 44589 cells, 2.70% (limit 35%)

Sign-off's figures: setup +76.0 ps at SS and +226.2 ps at FF, hold +26.4 ps at SS and
+9.2 ps at FF, 71.6 mW on the workload, drop 1.53% on VDD and 1.74% on VSS, 44,589
cells. No port register lies more than 6.1 ps from the mean, so no
``[[timing.offset]]`` entry is needed. On the same checkout ``make grade-views`` passed
the LEF check and all eight read-backs, with the LEF byte-equal to release 1.1's;
``make grade-bench-paced`` passed its three runs; ``make grade-handover-paced`` passed
both runs with seeds 1, 2 and 3 with no word lost or repeated; ``make grade-handover``
failed both runs with every seed, as listed open.

What failed or was left unchecked
---------------------------------

* The locked testbench paces its sources in core cycles, so at 909 ps each 30 Gbps
  stream runs at 33 Gbps. Its three fallback runs fail under sign-off and on both
  netlists, and coverage and mutants cannot run for the grade. With the sources paced in
  time (``tests/cases/testbench_sources_paced_in_time.patch``, ``make grade-bench-paced``)
  the three runs pass on the RTL, and the handover test passes on the grade's netlist
  with seeds 1, 2 and 3 (``make grade-handover-paced``). The locked runs stay as they
  are, listed in ``signoff/pending``.
* A second stage early for the decision group, SLVT on chosen cones and a fence for the
  decision beside the SRAM pins were not tried. Wires are 12 to 16 ps of the 640 ps path
  into the SRAM pins.
* The cause of the tree builder's 40 ps spread of insertion was not found in these
  trials. It is in ``runs/clock_insertion_spread.rst``.
