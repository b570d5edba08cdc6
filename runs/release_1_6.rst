Release 1.6: 256x256 SRAMs
==========================

Run release-1.6 is ``make signoff THREADS=8`` on a clean checkout of commit ``7fd1e50``.
It built all seven levels from the RTL to GDS and signed each of them off, and every
configuration ended SIGNOFF PASS: ``signoff/mayenne.toml`` (29 checks),
``signoff/mayenne_eco1.toml``, ``signoff/mayenne_1100.toml``, ``signoff/mayenne_lp.toml``,
``signoff/mayenne_compact.toml``, ``signoff/mayenne_eco2.toml`` and
``signoff/mayenne_wide.toml`` (30 checks each, the record check passing against
``runs/signoff.csv``).

The run did not go through in one piece. Make built every level's layout in 24 minutes
and signed off the block, and then the disk filled with earlier runs' build folders
during the sign-off of release 1.1, whose simulation build stopped on "No space left on
device". After the old build folders were deleted, the steps that make had not yet run
were run in the same checkout with the same commands as the ``signoff`` recipe, in two
lanes side by side at seven threads each: releases 1.1, 1.2 and 1.3 in one, and
releases 1.4, 1.5 and 1.6 in the other, each level's four-state check, equivalence
proof, scan shift simulation and target check (and for releases 1.5 and 1.6 the
floorplan check, and for 1.5 the changed-path report) ahead of its sign-off. The
layouts were not rebuilt, so the hashes below are those that make built from the clean
checkout. The whole run took 129 minutes, from 17:15 to 19:24.

What changed since release 1.5
------------------------------

* The level ``mayenne_wide``: ``eco/wide.patch`` and ``eco/wide_bench.patch`` on
  copies of release 1.5's RTL and testbench, the buffer's checks and the project's
  model of the 256x256 SRAM, and a layout on release 1.5's outline and pins with two
  facing pairs of macros (``runs/wide.rst``).
* The macro placement, floorplan check and target check take the count and the
  arrangement of the SRAMs as settings, whose defaults are the earlier levels'.
* The four-state check, the scan shift simulation and the handover test take the
  macro's model as an option.
* ``make signoff`` builds and signs off the level after release 1.5, and CI runs its
  testbench, its check faults and its flow through placement.

Rebuilt bit for bit
-------------------

The routed DEF and netlist of each level (sha256)::

    build/flow/10_final.v                    c9dcba6b...  release 1.0
    build/flow/10_final.def                  3d4dd26b...  release 1.0
    build/eco/flow/12_final.v                03746d2f...  release 1.1
    build/eco/flow/12_final.def              11f450f1...  release 1.1
    build/mayenne_1100/flow/10_final.v       be157a23...  release 1.2
    build/mayenne_1100/flow/10_final.def     91d0a673...  release 1.2
    build/mayenne_lp/flow/12_final.v         0f64efbf...  release 1.3
    build/mayenne_lp/flow/12_final.def       ce2f0f2c...  release 1.3
    build/mayenne_compact/flow/12_final.v    f4febbe1...  release 1.4
    build/mayenne_compact/flow/12_final.def  bf2bbd99...  release 1.4
    build/mayenne_eco2/flow/14_final.v       70e75710...  release 1.5
    build/mayenne_eco2/flow/14_final.def     35e09d8b...  release 1.5
    build/mayenne_wide/flow/12_final.v       6ff147fe...  release 1.6, as in run wide-record
    build/mayenne_wide/flow/12_final.def     2ea8c96e...  release 1.6, as in run wide-record

Release 1.6
-----------

Sign-off of the level::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  frozen       4 of 4 items passed, 138 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  bench        18 of 18 items passed, 570 s
    PASS  power        6 of 6 items passed, 758 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1188 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stream_gbps=120 synth_cells=34964 die_area_um2=27824 cell_area_um2=7465.4 power_mw=47.997 setup_slack_ns=0.12231 hold_slack_ns=0.014367
    SIGNOFF PASS mayenne_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of run wide-record (``runs/wide.rst``): setup +122.3 ps at SS,
hold +14.4 ps at FF, 48.00 mW against the bar of 55.0 mW, drop 1.18% on VDD and 1.34%
on VSS. The level's target check passed at SS and FF (insertion 308.2 ps, skew 19.2 ps,
hold buffers 4.27%, SLVT 4.15%), its stitched netlist was proved equivalent to its RTL,
its scan shift simulation passed on all 20 chains and its four-state runs were clean.

In shift mode sign-off's setup is +7223.8 ps at SS and +7535.3 ps at FF. The reset
pins, timed against their 1 ns bound, have +774.6 ps and +890.0 ps, where release 1.5
has +790.8 ps and +893.9 ps under the same sign-off. The target check measured 9,641
core sinks and 4,218 hold buffers. The level has 42,872 cells as placed (7,320 um2),
0.5% under its estimate of about 43,100, and 1,332 spare cells (146 um2) besides.

On the same checkout, ``make wide-handover`` passed both fallback runs with seeds 1, 2
and 3 with the project's macro model and the read window, with no word lost or
repeated, and ``make wide-views`` wrote the views, whose LEF and constraint read-back
checks passed, with an LEF byte-equal to release 1.5's.

Not run in this run: the fault cases and the mutant targets (CI runs the fault cases,
and ``make wide-mutants`` and ``make eco2-mutants`` were run by hand before it), the
pictures, and the hand-off targets of the earlier releases, whose layouts are bit for
bit as released.
