Release 1.2.1: the grade signed off under the renewed testbench
===============================================================

Run release-1.2.1 is ``make signoff THREADS=8`` on a clean checkout of commit
``317eff4``, which rebuilt all three levels from the RTL to GDS and signed each of
them off. It took 93 minutes and ended SIGNOFF PASS for ``signoff/mayenne.toml``,
``signoff/mayenne_eco1.toml`` and ``signoff/mayenne_1100.toml``. The four-state check,
the scan shift simulation and the target check passed on all three databases, and the
grade's proof was EQUIVALENT. ``make grade-handover``, ``make views``,
``make eco-views`` and ``make grade-views`` then ran on the same checkout.

What changed since release 1.2
------------------------------

* The testbench in ``tb/`` is renewed: its sources are paced by the nominal core period
  of the run, and the overflow run reads its drop count once the source has handed over
  its last words (``runs/testbench_pacing.rst``). ``eco/bench.patch`` applies on top with
  offsets only, and make applies it with ``--fuzz=0``. The pacing correction's patch and
  its targets are retired, and the grade's rows in ``signoff/pending`` are gone.
* The grade's tree stage builds three trees, keeps the earliest and stops above a
  budget of 371.6 ps after the tree (``runs/grade_tree_stage.rst``).
* The target check passes over a driver pin without a net and counts it.

Rebuilt bit for bit
-------------------

The routed DEF and netlist of each level equal those of the releases (sha256)::

    build/flow/10_final.v                  c9dcba6b...  release 1.0
    build/flow/10_final.def                3d4dd26b...  release 1.0
    build/eco/flow/12_final.v              03746d2f...  release 1.1
    build/eco/flow/12_final.def            11f450f1...  release 1.1
    build/mayenne_1100/flow/10_final.v     be157a23...  release 1.2
    build/mayenne_1100/flow/10_final.def   91d0a673...  release 1.2

The GDS files differ from any earlier build only in the date and time of their
records. The grade's tree stage printed::

    Core tree with clustering {}: 9 levels, 565 cells added, latest sink 362.7 ps
    Core tree with clustering {-sink_clustering_size 40}: 10 levels, 664 cells added, latest sink 366.8 ps
    Core tree with clustering {-sink_clustering_size 64}: 10 levels, 660 cells added, latest sink 370.4 ps
    Core tree kept: clustering {}, 9 levels, 565 cells added, latest sink 362.7 ps in its trial (budget 371.6 ps)

At 1.0 ns the renewed testbench changes no figure of releases 1.0 and 1.1. Both read
120 Gbps (119.854), 27 of 30 and 18 of 20 mutants, and coverage of 99.24% and 97.94%
(release 1.0) and 99.42% and 98.14% (release 1.1) of lines and branches, and their
record checks passed 16 of 16 against ``runs/signoff.csv``.

The grade
---------

Sign-off of the grade::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    6 of 6 items passed, 115 s
    PASS  placement    4 of 4 items passed, 167 s
    PASS  design       14 of 14 items passed, 222 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 297 s
    PASS  slack        42 of 42 items passed, 305 s
    PASS  corners      11 of 11 items passed, 312 s
    PASS  frozen       4 of 4 items passed, 318 s
    PASS  crossings    11 of 11 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 597 s
    PASS  bench        18 of 18 items passed, 794 s
    PASS  macros       7 of 7 items passed, 809 s
    PASS  routing      6 of 6 items passed, 915 s
    PASS  power        6 of 6 items passed, 941 s
    PASS  clocks       16 of 16 items passed, 1091 s
    PASS  constrained  19 of 19 items passed, 1091 s
    PASS  exceptions   3 of 3 items passed, 1092 s
    PASS  sdc          25 of 25 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1655 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's figures against release 1.2's, which came from the same layout:

=====================================  ======================  ======================
figure                                 release-1.2             release-1.2.1
=====================================  ======================  ======================
testbench runs at 909 ps               9 of 12                 12 of 12
gate simulation                        fallback runs open      24 of 24
coverage, lines / branches             open                    99.58% / 98.28%
mutants, all / control                 open                    27 of 30 / 18 of 20
workload streams                       33 Gbps each            30 Gbps each
``bench_stream_gbps``                  132 (131.910)           120 (119.675)
``power_mw``                           71.595                  71.477
``macro_power_mw``                     56.8                    56.8
``clock_power_mw``                     3.8                     3.8
static IR drop, VDD / VSS              1.53% / 1.74%           1.53% / 1.72%
handover test, seeds 1, 2 and 3        both runs fail          both pass, no word lost or repeated
=====================================  ======================  ======================

Power and drop hardly move with the stream rate. Of the SRAMs' 56.8 mW, 32 mW is the
4 mW that sign-off adds to each instance and 23.7 mW is their clock pins, which are
charged on every cycle at 1.1 GHz whatever the access rate. The 10% lower stream rate
therefore takes only 0.12 mW off, from the cells and the SRAMs' enable pins.

Timing, the target check's figures and the cell counts are release 1.2's, since the
layout is the same: setup +76.0 ps at SS, hold +9.2 ps at FF, latest sink 341.1 ps with
the late derate, skew outside the offsets 15.4 ps at SS, hold buffers 7.11% and SLVT
2.70%.

Hold is +26.4 ps at SS and +9.2 ps at FF in functional mode, and +26.4 ps and
+10.2 ps in shift mode. The 44,589 cells take 7,267 um2, 3.7% under the planned
46,300, and leakage is 1.06 mW of the 71.5 mW. Sign-off judges the drop against the TT
supply of 0.7 V. Against the SS supply of 0.63 V, at which the plan states the 2%
limit, the 12.0 mV on VSS is 1.91%, still within it.

The target check
----------------

On no-groups' routed DEF, a trial layout of the grade, the check had stopped with a
Tcl error at a driver pin that its parasitics list named and the layout left without
a net (``_35541_/CON``, an unused full-adder carry). It now counts such pins, prints the
count and goes on, and there it ends with its own verdict (TARGETS FAIL, on the late
group that that layout lacks). The new fault case
``tests/cases/targets_driver_without_net.tcl`` removes the net of one unloaded adder
output in a copy of the block's routed DEF and weakens the leaf of the latest sink::

    driver _35599_/CON has no net
    drivers without a net: 1
    FAIL insertion delay 414.9 ps at the latest sink with the late derate, 376.9 ps without (limit 350)
    FAIL skew outside scheduled offsets 95.0 ps, ...
    TARGETS FAIL: 2 failed

The check before the change stopped on that case with ``invalid command name "NULL"``
and no verdict. Each fault case of ``make check-targets-fault`` must now end with the
check's own TARGETS FAIL line, so a crash no longer counts as refusing a fault. The
released layouts have no driver without a net (``drivers without a net: 0``).

Not run or not checked
----------------------

* The nudged placement of the tree stage was not routed.
* CI does not run the grade's tree, routing or sign-off, only its flow through stitching
  with its checks, its bench and the tree stage's budget fault case.
