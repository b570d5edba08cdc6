Clock insertion spread of the 1.1 GHz grade
===========================================

The grade's latest ``core_clk`` sink is at 341.1 ps against the 350 ps limit in
release-1.2. During the grade trials the mean insertion moved by tens of
picoseconds between layouts that differed only in their skew schedule or shift
constraints, and the cause was not found (``runs/grade_1100.rst``). This record
finds it in the trial layouts themselves (``build/trial_b`` to ``build/trial_n``)
and in re-runs of the tree builder on their stitched databases. The grade's flow
was not changed here, and the fix below was only proposed. It has since been built
into the grade's tree stage with a budget (``runs/grade_tree_stage.rst``).

Runs
----

All figures are at the slow corner. Arrivals after the tree use placement
parasitics and the flow's wire values, and routed figures use each trial's own SPEF.
"Mean" is the mean over the sinks of the point midway between early and late
arrival, as the target check takes it, and "latest" is the latest late arrival
with the 5% derate.

* targets-trials: ``scripts/check_targets.tcl`` on the routed DEF and SPEF of
  every trial folder.
* tree-rebuild: the clock tree stage up to and including ``clock_tree_synthesis``
  with the stage's own options, re-run on a trial's ``7_stitch.odb`` at four
  threads. For early-15, pointer-only, no-decision and no-groups the tree
  builder's summary (buffers, levels, leaf buffers, wire) equalled the one in
  that trial's ``8_cts.log``.
* tree-swap: tree-rebuild with one register moved by two sites.
* tree-nudge: tree-rebuild on release-1.2's stitched database with the grade's
  buffer list, one register shifted two sites east in each run.
* tree-cluster: tree-rebuild with fixed sink cluster sizes or diameters, on the
  databases of early-15, pointer-only and release-1.2.

The tree walks and timing scripts were scratch scripts and are not kept.

Trees of the trials
-------------------

Every trial from shift-held to no-groups starts from the same placed DEF. The
tree builder then built exactly one of two trees for ``core_clk``. Its own summary
for early-15 and pointer-only::

    early-15                              pointer-only
    Created 651 clock buffers.            Created 542 clock buffers.
    Max level of the clock tree: 10.      Max level of the clock tree: 11.
    Leaf buffers 543                      Leaf buffers 426
    Path depth 2 - 10                     Path depth 2 - 11

In the tree builder's fanout distribution the nets of the 10-level tree peak at 14
and 15 loads (115 and 124 nets). Those of the 11-level tree are fuller and spread
from 11 to 30 loads, with 52 nets of 28. The table gives each trial's tree with its routed insertion from
targets-trials. The folder is the letter of ``build/trial_<letter>``.

============  ======  ==============  ======  ============  =========  ===========
trial         folder  pin to mux      levels  leaf buffers  mean (ps)  latest (ps)
============  ======  ==============  ======  ============  =========  ===========
shift-held    e       tree builder's  11      426           329.2      374.5
short-branch  g       tree builder's  11      426           328.7      373.5
late-20       f       tree builder's  10      543           299.6      353.6
early-15      c       tree builder's  10      543           301.9      361.6
pointer-only  h       tree builder's  11      426           332.6      391.0
pin-direct    i       direct          10      543           260.8      316.4
no-decision   j       direct          10      543           261.7      311.7
no-late       k       direct          11      426           284.0      330.1
no-groups     l       direct          11      426           281.3      322.3
pins-copied   m       one BUFx4       11      293           303.3      359.3
release-1.2   n       one BUFx4       9       305           288.2      341.1
============  ======  ==============  ======  ============  =========  ===========

The latest figures equal those of the grade record's trials table wherever it gives
one. From shift-held to no-groups, the 10-level tree came out in every layout whose
schedule offset the whole late group (116 registers), and the 11-level tree in every
other one. The two first versions in folders ``b`` (late group with a trim stage)
and ``d`` (SRAM hold on every short branch) follow the same rule.

The grade record's 261 and 333 ps are the routed means of no-decision (or
pin-direct) and pointer-only, and that range holds two effects. Driving the mux straight from the
pin takes 41 ps off the mean on the 10-level tree (early-15 to pin-direct) and 47 ps
on the 11-level tree (short-branch to no-groups). The tree itself moves the mean by
20 to 31 ps between layouts that differ only in the schedule: early-15 against
pointer-only, late-20 against short-branch, pin-direct against no-late and
no-decision against no-groups.

Cause
-----

The stitch stage orders the flops of each scan chain by their scheduled offset,
so a schedule that offsets the late group changes the scan nets. Repair of the
long scan hops then places one slew buffer (``load_slew4248``) elsewhere, and
legalization shifts ``u_channel3.stage_even_row[3]`` and the ``AO32x1`` beside it
by 0.108 um, two sites. Apart from the scan pins, their port cells and the scan
nets, that is the whole difference in placement between the stitched DEFs of
no-decision and no-groups. The other 9,103 register clock pins lie in the same
places in every trial from shift-held to no-groups.

That 0.108 um move alone flips the tree. In tree-swap, no-groups' database with that
register moved 0.108 um east gave the 10-level tree of no-decision, figure for
figure. No-decision's database with the register and the ``AO32x1`` moved west gave
the 11-level tree of no-groups. Moved alone there, the register overlapped the
``AO32x1``, legalization moved cells by 0.4 um in all, and the tree kept 10
levels. The shift constraints cannot reach the tree, because the tree stage reads
them only after the tree is built, and shift-held's stitched DEF is byte-equal to
no-groups'.

So neither the skew groups nor the shift constraints set the insertion. The tree
builder's choice of levels and leaf clusters flips on a 0.1 um move of one sink
among 9,104, and the schedule happened to cause such a move through the scan
order.

Where the delay appears
-----------------------

The table compares the two trees as tree-rebuild gave them on the stitched
databases of early-15 and pointer-only, before skew group taps and repair. Levels
count the cells passed from the ``core_clk`` port, the pin buffers, the mux
(``_35438_``, an ``OA222x2`` with the clock on two pins) and clock gates included.
Buffer counts are by drive strength (for example, x12f is ``BUFx12f``), and "gates"
counts clock gates. No-decision's tree is the same as early-15's and no-groups'
the same as pointer-only's, because the pin buffers are taken off only after the
tree.

=================================  ==================================  ==================================
figure                             early-15 (10 levels)                pointer-only (11 levels)
=================================  ==================================  ==================================
level 1                            x16f 1                              x16f 1
level 2                            x6f 2                               x4 2
level 3                            mux                                 mux
level 4 (tree root)                x16f 1                              x16f 1
level 5                            x16f 1                              x16f 1
level 6 (first split)              x12f 3, x8 1                        x12f 3
level 7                            x12f 8, x8 2, x6f 2, gates 16       x12f 4, x8 4, x6f 2
level 8                            x16f 14, x12f 46, x8 1, x6f 2,      x12f 1, x8 13, x6f 4, gates 16
                                   gates 15
level 9                            x12f 68, x8 6, x6f 294, x4 3,       x16f 14, x12f 36, x8 1, x6f 8,
                                   gates 71                            gates 14
level 10                           x12f 77, x8 9, x6f 110              x12f 170, x8 1, x6f 46, x4 3,
                                                                       gates 72
level 11                           none                                x12f 123, x8 14, x6f 90
sinks on the last two levels       5,520 and 3,584                     4,665 and 4,439
sinks per leaf net                 mean 15.5, median 15, max 45        mean 19.8, median 19, max 30
late arrival at the mux input      49.7 ps                             58.1 ps
mux output to root                 0.8 um, root beside the mux,        15.3 um, root off the mux,
                                   117.4 ps                            136.6 ps
trunk to the first split           137 um, 181.1 ps                    138 um, 198.7 ps
first split                        4 ways on 195 um, 231.9 ps          3 ways on 137 um, 235.5 ps
mean after the tree                318.0 ps                            350.8 ps
latest after the tree              351.1 ps                            388.0 ps
mean routed (targets-trials)       301.9 ps                            332.6 ps
latest routed (targets-trials)     361.6 ps                            391.0 ps
=================================  ==================================  ==================================

Above the first split the 11-level tree is about 18 ps behind. It has BUFx4 in place
of BUFx6f on the pin net, and its root sits 15 um from the mux. The 10-level tree
drives a heavier first split, so the two trees leave it within 3.6 ps of each other.
The rest of the 33 ps difference in mean, about 29 ps, comes from the extra buffer
level below the split. In the 10-level tree most sinks hang on BUFx6f leaves of about
15 sinks. In the 11-level tree they hang one level deeper, on BUFx12f leaves of about
20. With the pin buffers gone (no-decision and no-groups) the routed means differ by
20 ps and the latest sinks by 11 ps. The late group's taps set no-decision's latest
sink.

What holds the grade today
--------------------------

Only repetition holds it. The layout tool repeats a result exactly at the fixed
layout thread count, and run release-1.2 rebuilt the grade's routed DEF equal to the
development build. The latest sink has 8.9 ps to spare, while the level flip is
worth 11 to 37 ps at the latest sink in the layouts above. CI stops the grade after
placement, so the target check under sign-off is the first check that a flip
would fail.

The larger buffers of release-1.2 moved the edge of the flip without removing it.
With the grade's buffer list, tree-rebuild gave 10 levels on early-15's placement
(379.4 ps latest after the tree) and 9 on pointer-only's (364.4 ps), so early-15's
placement is now the worse one. In tree-nudge, eight registers (every 1,500th flop in
DEF order) were each shifted two sites east on release-1.2's placement in runs of
their own. Six of them stayed shifted after legalization. Two of those six gave a
10-level tree in place of the release's 9 levels. One moved the latest sink after
the tree from 362.7 to 392.1 ps, and the other to 359.8 ps. Any change before the
tree (RTL, synthesis, schedule membership, pins or scan order) can therefore cost
the grade about 30 ps.

Proposed fix
------------

No single setting that we tried fixed the level count. With the block's buffer list,
fixed sink cluster sizes from 12 to 30 gave the same level count on early-15's and
pointer-only's placements, but every one of them came 14 to 63 ps later in mean than
the 10-level tree. A maximum cluster diameter of 30 or 50 um did not give the same
level count. With the grade's list, cluster sizes of 40, 48 and 64 each still gave
different level counts on different placements.

We would have the tree stage build the core tree three times from the same
placement. The builds would use the tree builder's own clustering and
``-sink_clustering_size`` 40 and 64, and each build would be taken back with the
layout tool's trial undo before the next. The stage would then rebuild the tree with
the earliest latest arrival, print its level count and that arrival, and stop when
the arrival passes a budget. The undo is needed. In one session a tree built over the
previous one did not repeat, and the own clustering gave 374.0 ps the second time
against 392.1 ps the first. With each build taken back, all three gave the buffer
counts and latest arrivals of the fresh runs, and a fourth build repeated the first.
Each build takes about ten seconds.

Latest late arrival after the tree (tree-cluster and tree-nudge, grade buffer list,
levels in brackets):

=====================================  ============  ============  ============  =============
placement                              own           size 40       size 64       best of three
=====================================  ============  ============  ============  =============
early-15                               379.4 (10)    361.4 (9)     363.4 (9)     361.4
pointer-only                           364.4 (9)     364.1 (9)     363.4 (9)     363.4
release-1.2                            362.7 (9)     366.8 (10)    370.4 (10)    362.7
release-1.2, first nudged register     392.1 (10)    370.7 (10)    371.5 (9)     370.7
=====================================  ============  ============  ============  =============

On these four placements the best of three stays within 361.4 to 370.7 ps, against
362.7 to 392.1 ps with the tree builder's own clustering. Our estimate is that the
fix takes about 20 ps off a build that lands on the wrong side, and nothing off the
release's own placement. If release-1.2's step from 362.7 ps after the tree to
341.1 ps routed held for other placements, a flipped build would sign off near
370 ps without the fix and near 349 ps with it. That estimate is rough, because the
pin buffer, the late group's taps, repair and routing all come after the tree. The
fix removes most of the flip but leaves the grade without margin. The budget in the
stage would make a flip fail at the tree rather than at sign-off.

What was not checked
--------------------

* Grade-base has no trial folder, so the layout pair for the shift constraints was
  not compared. The argument that the shift constraints cannot reach the tree rests
  on reading the stage scripts and on the equal stitched DEFs.
* The tree builder's reports do not say why it chose 10 or 11 levels. This record
  shows only that a 0.1 um move of one sink decides it.
* The fix was not built through routing or sign-off. Its figures come from four
  placements and six effective nudges, which are too few for a distribution. The
  fast corner and the link clock trees were not looked at.
* The tree re-runs used four threads, not the flow's eight. They repeated the trial
  logs on the four databases compared, and no others were checked.
* The target check stopped with a Tcl error on no-groups' routed DEF, where a driver
  pin that it lists has no net. No-groups' figures come from a copy of the check
  that passes over such a pin. The project's check now counts such pins and passes
  over them (``runs/release_1_2_1.rst``).
