Release 1.9: release 1.8's two repairs on release 1.5's line
============================================================

Run release-1.9 is ``make signoff THREADS=8`` on a clean checkout of commit
``2edabf5``, with ``build`` a link to an empty folder, started at 21:39. Make built all
ten levels from the RTL to GDS and signed off release 1.0. At the 27 minutes that
release 1.0's sign-off took, the serial recipe would have ended at about 02:40, later
than the release could wait, so it was stopped at 22:47, during release 1.1's checks,
and the recipe's remaining steps (``signoff-levels`` in the Makefile: each level's checks with
``make``, then ``signoff run`` on its configuration) ran by hand in the same checkout,
with the same commands at seven jobs (``THREADS=7`` and ``-j 7``), in two lanes side
by side: releases 1.1, 1.2.1, 1.3, 1.4 and 1.5 in one, and 1.9, 1.8, 1.7 and 1.6 in the
other. The layouts were not rebuilt. Every configuration ended SIGNOFF PASS:
``signoff/mayenne.toml`` (29 checks), ``signoff/mayenne_eco1.toml``,
``signoff/mayenne_1100.toml``, ``signoff/mayenne_lp.toml``,
``signoff/mayenne_compact.toml``, ``signoff/mayenne_eco2.toml``,
``signoff/mayenne_wide.toml``, ``signoff/mayenne_wide_1100.toml``,
``signoff/mayenne_eco3.toml`` and ``signoff/mayenne_eco4.toml`` (30 checks each, the
record check passing against ``runs/signoff.csv``).

=====================  ==============  ===============================================
step                   time            what
=====================  ==============  ===============================================
build                  21:39 to 22:20  all ten levels to GDS
release 1.0            22:20 to 22:47  its checks and sign-off, in the recipe
lane 1                 22:47 to 01:25  1.1, 1.2.1, 1.3, 1.4, 1.5: 2,003, 2,123, 1,920,
                                       1,723 and 1,684 s, each with its checks
lane 2                 22:47 to 01:07  1.9, 1.8, 1.7, 1.6: 1,999, 2,420, 1,994 and
                                       1,939 s, each with its checks
=====================  ==============  ===============================================

The run took 226 minutes, from 21:39 to 01:25. The layout stages run at eight threads
whatever ``THREADS`` is, so the layouts are those of a run at ``THREADS=8``.

Disk and memory
---------------

The recipe's first step checked the disk: ``disk check: 113 GB free for build, 38 GB
needed``. A sampler read the memory in use, the build folder's size and the free space
every two minutes through the run. The build folder grew to 32,122 MiB, its size at
the end, with the views and handover runs below (run release-1.8: 28,358 MiB for nine
levels), inside the 38 GB bound of ``make disk-check``. Memory in use on the machine
reached 35,833 MiB at most, at 23:27, with two
sign-offs at seven jobs side by side and, in the first 25 minutes, CI on another
checkout.

Rebuilt bit for bit
-------------------

The routed DEF and netlist of each level (sha256)::

    build/flow/10_final.v                      c9dcba6b...  release 1.0
    build/flow/10_final.def                    3d4dd26b...  release 1.0
    build/eco/flow/12_final.v                  03746d2f...  release 1.1
    build/eco/flow/12_final.def                11f450f1...  release 1.1
    build/mayenne_1100/flow/10_final.v         be157a23...  release 1.2
    build/mayenne_1100/flow/10_final.def       91d0a673...  release 1.2
    build/mayenne_lp/flow/12_final.v           0f64efbf...  release 1.3
    build/mayenne_lp/flow/12_final.def         ce2f0f2c...  release 1.3
    build/mayenne_compact/flow/12_final.v      f4febbe1...  release 1.4
    build/mayenne_compact/flow/12_final.def    bf2bbd99...  release 1.4
    build/mayenne_eco2/flow/14_final.v         70e75710...  release 1.5
    build/mayenne_eco2/flow/14_final.def       35e09d8b...  release 1.5
    build/mayenne_wide/flow/12_final.v         6ff147fe...  release 1.6
    build/mayenne_wide/flow/12_final.def       2ea8c96e...  release 1.6
    build/mayenne_wide_1100/flow/12_final.v    36e54833...  release 1.7
    build/mayenne_wide_1100/flow/12_final.def  1f353f59...  release 1.7
    build/mayenne_eco3/flow/12_final.v         6a2e2d23...  release 1.8
    build/mayenne_eco3/flow/12_final.def       c16903f8...  release 1.8
    build/mayenne_eco4/flow/12_final.v         785a19c8...  release 1.9, as in run eco4-1
    build/mayenne_eco4/flow/12_final.def       4088cd68...  release 1.9, as in run eco4-1

The first nine are those of run release-1.8 (``runs/release_1_8.rst``).

Release 1.9
-----------

The level's checks passed: its four-state runs were clean (four runs, among them both
runs with the new phases), its stitched netlist was proved equal to its RTL, its scan
shift simulation passed on all 20 chains, its target check passed at SS and FF
(insertion 331.0 and 209.3 ps, skew 22.8 and 21.9 ps, hold buffers 5.48%, SLVT 2.07%)
and its floorplan check passed. Sign-off of the level::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  frozen       4 of 4 items passed, 310 s
    PASS  slack        42 of 42 items passed, 334 s
    PASS  crossings    12 of 12 items passed, 373 s
    PASS  bench        18 of 18 items passed, 845 s
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  gatesim      24 of 24 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 1810 s
    PASS  mutants      2 of 2 items passed, 1947 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stream_gbps=120 synth_cells=32612 die_area_um2=27824 core_area_um2=27102 cell_area_um2=7208.6
      wire_length_um=3.6504e+05 power_mw=49.493 period_ns=1 setup_slack_ns=0.074802 hold_slack_ns=0.012901
      timed_endpoints=46860 exceptions=33 excepted_endpoints=1348 max_delays_ns=1
    SIGNOFF PASS mayenne_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 18 checks, among them size, structure, design, rtl, lvs, routing, clocks,
sdc, power and coverage, passed too; the figures line is wrapped here.) The figures
are those of run eco4-record (``runs/eco4.rst``), on the same layout: setup +74.8 ps
at SS, hold +12.9 ps at FF, 49.49 mW against the bar of 55.0 mW, drop 1.12% on VDD
and 1.26% on VSS, coverage 99.4% of lines and 98.1% of branches, mutants 27 of 30 and
18 of 20.

Views and handover
------------------

On the same checkout, ``make eco4-views eco4-handover THREADS=4`` (216 s, beside the
last sign-offs) wrote the views of releases 1.4, 1.5 and 1.9, whose LEF and constraint
read-back checks passed, release 1.5's LEF byte-equal to release 1.4's and release
1.9's to release 1.5's. The handover test ran the routed netlist of release 1.9 with
seeds 1, 2 and 3 and the read window: both fallback runs passed with each seed, with no
word lost or repeated and the holds and peak fills of run eco4-record (the fallback
from UHBR13.5 x4 to UHBR10 x4 held 2,060, 2,050 and 2,060 ns on seeds 1 to 3 against
2,060 ns, with a peak fill of 486 of 512 words at most).

Not run in this run: the fault cases, the mutant targets and their proofs (CI runs
the fault cases, ``make eco3-runs-on-1.7`` and ``make eco4-runs-on-1.5``), the path
reports, the pictures, and the hand-off targets of releases 1.0 to 1.3, whose layouts
are bit for bit as released.
