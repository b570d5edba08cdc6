Grade tree stage: best of three trees with a budget
===================================================

The grade's latest ``core_clk`` sink was 341.1 ps against the 350 ps limit in
release-1.2, and only exact repetition of the layout held it there. A 0.1 um move of
one sink flips the tree builder between level counts, and a flip costs 11 to 37 ps at
the latest sink (``runs/clock_insertion_spread.rst``). The grade's tree stage now builds
the core tree three times from the same placement, with the tree builder's own sink
clustering and with clusters of 40 and 64 sinks. Each build is a trial of the layout
tool: it is timed with placement parasitics and then taken back. The build with the
earliest latest sink is built again and kept, and the stage stops when that figure
passes a budget of 371.6 ps (plan, *Clock tree and skew schedule* of the grade). The
block and release 1.1 build one tree as before.

All figures are the latest late arrival at a ``core_clk`` register at SS with the 5%
late derate, right after the tree, as the stage prints them. Levels count the cells from
the ``core_clk`` pin to a register, the pin buffers, the test mux and clock gates
included, as the tree builder counts them. The runs used the flow's eight threads on
commit ``922026f``.

Runs
----

* tree-rel12: the stage on release-1.2's stitched database.
* tree-nudged: the stage on that database with ``u_channel2.stage_even_data[7]``
  shifted two sites east and legalized (``tests/cases/tree_nudged_register.tcl``,
  ``make grade-tree-nudge``).
* tree-survey: the same with each of eight registers shifted in turn, every 1,500th
  flop in database order, as the earlier record chose them.
* tree-budget-fault: the stage with the budget at 350 ps
  (``tests/cases/tree_budget_too_low.tcl``, ``make grade-tree-budget-fault``).

The two placements
------------------

The stage's own lines::

    tree-rel12
    Core tree with clustering {}: 9 levels, 565 cells added, latest sink 362.7 ps
    Core tree with clustering {-sink_clustering_size 40}: 10 levels, 664 cells added, latest sink 366.8 ps
    Core tree with clustering {-sink_clustering_size 64}: 10 levels, 660 cells added, latest sink 370.4 ps
    Core tree kept: clustering {}, 9 levels, 565 cells added, latest sink 362.7 ps in its trial (budget 371.6 ps)

    tree-nudged
    Core tree with clustering {}: 10 levels, 680 cells added, latest sink 372.9 ps
    Core tree with clustering {-sink_clustering_size 40}: 10 levels, 664 cells added, latest sink 366.8 ps
    Core tree with clustering {-sink_clustering_size 64}: 10 levels, 660 cells added, latest sink 370.4 ps
    Core tree kept: clustering {-sink_clustering_size 40}, 10 levels, 664 cells added, latest sink 366.8 ps in its trial (budget 371.6 ps)

On release-1.2's placement the kept tree is the released one. The DEF written from the
stage's database equals the one written from release-1.2's ``8_cts.odb``, and routing and
the final stage on it gave a routed DEF and netlist equal byte for byte to release-1.2's
(sha256 ``91d0a673...`` and ``be157a23...``). The grade's layout is therefore unchanged,
and its timing, offsets, hold buffers and SLVT stand as in release-1.2. Only the GDS
file differs, in the date and time that each of its structure records carries, as the
block's GDS does between any two builds.

On the nudged placement the tree builder's own clustering takes one level more and
comes 10.2 ps later. The stage keeps the 40-sink tree, 6.1 ps behind release 1.2's
tree and 4.8 ps inside the budget. The nudged placement was not routed.

=====================  ===========  ============  ============  ============
placement              own          size 40       size 64       kept
=====================  ===========  ============  ============  ============
release-1.2            362.7 (9)    366.8 (10)    370.4 (10)    362.7, own
nudged                 372.9 (10)   366.8 (10)    370.4 (10)    366.8, 40
=====================  ===========  ============  ============  ============

The survey
----------

Seven of the eight registers stayed shifted after legalization. Only one of them,
``u_channel2.stage_even_data[7]``, flipped the tree builder's own clustering, and that
is the nudged placement above. The other six kept the 9-level tree at 362.7 ps, and
their 40- and 64-sink trees lay between 365.3 and 371.8 ps, so the stage kept the own
tree each time. The earlier record's re-runs used four threads, and there two of six
shifted registers flipped the tree, one of them to 392.1 ps. At the flow's eight
threads the first register of the set (``u_core_reset.held``) gives no flip, so the
nudged placement of this record is the survey's flipping register, not the earlier
record's first one.

=====================================================  ======  ==========  ==========  ==========
register shifted                                       stayed  own         size 40     size 64
=====================================================  ======  ==========  ==========  ==========
``u_core_reset.held``                                  yes     362.7 (9)   371.7 (10)  370.3 (10)
``u_channel2.stage_even_data[7]``                      yes     372.9 (10)  366.8 (10)  370.4 (10)
``u_framer0.u_encoder2.lane_data[34]``                 yes     362.7 (9)   366.8 (10)  370.4 (10)
``u_framer0.u_fifo.g_entry[5].entry_data[19]``         yes     362.7 (9)   371.8 (10)  370.4 (10)
``u_framer1.u_fifo.g_entry[0].entry_data[9]``          yes     362.7 (9)   366.8 (10)  370.4 (10)
``u_framer1.u_fifo.g_entry[6].entry_data[67]``         no      362.7 (9)   366.8 (10)  370.4 (10)
``u_pacing.g_port[0].u_sequencer.mode_cds_blocks[4]``  yes     362.7 (9)   366.8 (10)  370.3 (10)
``u_pacing.u_pace.g_stream[0].share_active[20]``       yes     362.7 (9)   365.3 (10)  370.4 (10)
=====================================================  ======  ==========  ==========  ==========

Over these nine placements the own clustering spans 362.7 to 372.9 ps and the kept
tree 362.7 to 366.8 ps.

The budget and its fault case
-----------------------------

The budget is the 350 ps limit plus the 21.6 ps by which release 1.2's latest sink came
down from the tree (362.7 ps) to the routed layout (341.1 ps). With the budget at 350 ps
the stage stops after its three trials, in 27 s, without writing a database::

    Core tree kept: clustering {}, 9 levels, 565 cells added, latest sink 362.7 ps in its trial (budget 350.0 ps)
    Error: cts.tcl, 141 latest core sink 362.7 ps after the tree passes the budget of 350.0 ps

The three trials add about 15 s each to the stage.

What failed on the way
----------------------

The first form of the stage timed the kept tree again after building it. On release
1.2's placement that extra estimate of parasitics changed the hold repair that follows:
slow hold after the tree read -59.2 ps against -60.8 ps in release-1.2, and the database
differed. Timing a single build right after the tree did the same, so the cause is the
early estimate, not the trial's undo. The kept tree is now not timed again. It must
instead repeat its trial's level and cell counts, and its trial's figure is judged
against the budget.

In the same first form the tree builder's own clustering, an empty option list, was
taken for "no build yet", so the 40-sink tree was kept on release 1.2's placement. The
stage now keeps the best figure apart from the options.

What was not checked
--------------------

* Only the slow corner's latest sink is judged. The fast corner and the link clock
  trees were not looked at.
* The nudged placement was not routed, so its routed insertion is not known. The budget
  rests on one step from tree to routed figure, and a tree just inside it can still
  miss the limit after routing. The target check under sign-off is the judge.
* Nine placements are too few for a distribution of the kept tree's figure.
