Release 1.8: two RTL repairs on release 1.7's line
==================================================

Run release-1.8 is ``make signoff THREADS=14`` on a clean checkout of commit
``ecf2ace``, with ``build`` a link to an empty folder. It built all nine levels from the
RTL to GDS and signed each of them off in one piece, and every configuration ended
SIGNOFF PASS: ``signoff/mayenne.toml`` (29 checks), ``signoff/mayenne_eco1.toml``,
``signoff/mayenne_1100.toml``, ``signoff/mayenne_lp.toml``,
``signoff/mayenne_compact.toml``, ``signoff/mayenne_eco2.toml``,
``signoff/mayenne_wide.toml``, ``signoff/mayenne_wide_1100.toml`` (30 checks each, the
record check passing against ``runs/signoff.csv``) and ``signoff/mayenne_eco3.toml`` (30
checks, the record check passing against its rows of ``runs/signoff.csv``). It took 236
minutes, from 14:44 to 18:40. The layout stages run at eight threads whatever
``THREADS`` is, so the layouts are those of a run at ``THREADS=8``; ``THREADS=14`` set
the jobs of sign-off and the simulator. Building the nine levels to GDS took 33 minutes
(to 15:17), and the nine sign-offs, each after its level's own checks (four-state runs,
equivalence, scan shift simulation, target and floorplan checks), 203 minutes: 18 to 29
minutes each by the check's own clock (1,075 s for release 1.0, 1,766 s for release
1.8).

Disk
----

The recipe's first step checked the disk: ``disk check: 79 GB free for build, 35 GB
needed``. A sampler read the free space and the build folder's size every 30 s through
the run. The build folder grew to 28,358 MiB, its size at the end, and the used space of
the disk rose from 25 GB, read at 14:46 after older build folders had been removed, to
53 GB. Release 1.7's 25 GB for eight levels becomes about 28 GB for nine, inside the 35
GB bound of ``make disk-check``. Memory in use on the machine was sampled only from
17:18 on, during the sign-off of releases 1.5 to 1.8: 19,729 MiB at most.

What changed since release 1.7
------------------------------

* The level ``mayenne_eco3``: release 1.7's RTL with ``eco/eco3.patch``, which holds
  the core side of each port's FIFO and mode handshake in reset until the link half of
  the port's reset has been seen (R52), and keeps a loss of lock seen after the resume
  until data mode takes the fallback step (R53). It is synthesized afresh at 909 ps and
  laid out by release 1.7's stages and settings on its outline and pins, with one more
  crossing in its constraints (``runs/eco3.rst``).
* Its testbench is release 1.7's with ``eco/eco3_bench.patch``: a phase of short port
  and core resets at the end of run ``reset_link1``, and one of lock losses around the
  end of a CDS burst at the end of ``reset_link0``.
* The target check counts the SRAM hold pass's delay cells as hold buffers (R54).
* ``make signoff`` builds and signs off the new level last.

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
    build/mayenne_eco3/flow/12_final.v         6a2e2d23...  release 1.8, as in run eco3-record
    build/mayenne_eco3/flow/12_final.def       c16903f8...  release 1.8, as in run eco3-record

Release 1.8
-----------

Sign-off of the level::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 292 s
    PASS  slack        42 of 42 items passed, 446 s
    PASS  frozen       4 of 4 items passed, 462 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  power        6 of 6 items passed, 1592 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stream_gbps=120 synth_cells=35997 die_area_um2=27824 core_area_um2=27102 cell_area_um2=7531.5
      wire_length_um=3.7537e+05 power_mw=48.575 period_ns=0.909 setup_slack_ns=0.042662 hold_slack_ns=0.016325
      timed_endpoints=48924 exceptions=33 excepted_endpoints=1346 max_delays_ns=0.909
    SIGNOFF PASS mayenne_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 19 checks, among them size, structure, design, equiv, rtl, crossings, lvs,
routing, clocks, sdc and coverage, passed too; the figures line is wrapped here.) The
figures are those of run eco3-record (``runs/eco3.rst``), on the same layout: setup
+42.7 ps at SS, hold +16.3 ps at FF, 48.58 mW against the bar of 55.0 mW, drop 1.18%
on VDD and 1.28% on VSS, coverage 99.5% of lines and 98.2% of branches, mutants 26 of
30 and 18 of 20. The level's target check passed at SS and FF (insertion 311.1 and
194.9 ps, skew 17.4 and 16.1 ps, hold buffers 4.10% with the 187 SRAM hold cells,
SLVT 3.73%), its floorplan check passed, its stitched netlist was proved equivalent
to its RTL, its scan shift simulation passed on all 20 chains and its four-state runs
were clean.

Hold buffers by the new count
-----------------------------

The target checks of this run count the SRAM hold pass's delay cells as hold buffers.
At SS::

    release 1.2.1  hold buffers found: 7088, of which 15 from the SRAM hold pass   7.12%
    release 1.7    hold buffers found: 4829, of which 315 from the SRAM hold pass  4.76%
    release 1.8    hold buffers found: 4180, of which 187 from the SRAM hold pass  4.10%

The other levels have no SRAM hold pass, and their shares did not change.

Views and handover
------------------

On the same checkout, ``make eco3-views eco3-handover THREADS=8`` (13.0 minutes) wrote
the views of releases 1.4 to 1.8, whose LEF and constraint read-back checks passed, each
LEF of releases 1.5 to 1.8 byte-equal to the one before it. The handover test ran the
routed netlist of release 1.8 with seeds 1, 2 and 3, with the project's macro model and
the read window: both fallback runs passed with each seed, with no word lost or
repeated. The fallback from UHBR13.5 x4 to UHBR10 x4 held the stream 2,050, 2,051 and
2,050 ns against its 2,060 ns budget, with a peak fill of 483, 482 and 483 of 512 words,
as in run eco3-record.

Not run in this run: the fault cases, the mutant targets and their proofs (CI runs
the fault cases and ``make eco3-runs-on-1.7``), the path reports, the pictures, and the
hand-off targets of releases 1.0 to 1.3, whose layouts are bit for bit as released.
