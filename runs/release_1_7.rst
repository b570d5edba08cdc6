Release 1.7: 1.1 GHz grade of release 1.6
==========================================

Run release-1.7 is ``make signoff THREADS=8`` on a clean checkout of commit ``d0f62bb``,
with ``build`` a link to an empty folder. It built all eight levels from the RTL to GDS
and signed each of them off in one piece, and every configuration ended SIGNOFF PASS:
``signoff/mayenne.toml`` (29 checks), ``signoff/mayenne_eco1.toml``,
``signoff/mayenne_1100.toml``, ``signoff/mayenne_lp.toml``,
``signoff/mayenne_compact.toml``, ``signoff/mayenne_eco2.toml``,
``signoff/mayenne_wide.toml`` and ``signoff/mayenne_wide_1100.toml`` (30 checks each,
the record check passing against ``runs/signoff.csv``). It took 137 minutes, from 22:06
to 00:24, and 10.3 GB of memory at most.

Disk
----

The recipe's first step checked the disk: ``disk check: 91 GB free for build, 35 GB
needed``. A sampler read the free space and the build folder's size every 30 s through
the run. The build folder grew to 24,979 MiB, its size at the end, and the free space
fell from 92,266 MiB to 66,217 MiB, by 26,049 MiB, which includes what other work on
the machine wrote meanwhile. So ``make signoff`` needs about 25 GB for all eight
levels, and the 35 GB bound of ``make disk-check`` leaves about 10 GB besides. The
sign-off folders take 16 GB of it (about 2 GB per level) and the layouts 8 GB.

What changed since release 1.6
------------------------------

* The level ``mayenne_wide_1100``: release 1.6's RTL and checks synthesized at 909 ps
  and laid out by release 1.6's stages with the SRAM hold pass at 40 ps and twelve
  rounds, on release 1.6's outline and pins (``runs/wide_grade.rst``).
* Its testbench is release 1.6's with the lone-word task's race mended
  (``eco/wide_grade_bench.patch``, review R51).
* ``make signoff`` checks the free disk first, and builds and signs off the new level
  last.
* The path report by class splits the register paths by unit.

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
    build/mayenne_wide/flow/12_final.v       6ff147fe...  release 1.6
    build/mayenne_wide/flow/12_final.def     2ea8c96e...  release 1.6
    build/mayenne_wide_1100/flow/12_final.v    36e54833...  release 1.7, as in run wide-grade-record
    build/mayenne_wide_1100/flow/12_final.def  1f353f59...  release 1.7, as in run wide-grade-record

Release 1.7
-----------

Sign-off of the level::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 138 s
    PASS  slack        42 of 42 items passed, 159 s
    PASS  bench        18 of 18 items passed, 280 s
    PASS  power        6 of 6 items passed, 650 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 852 s
    PASS  drc          3 of 3 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stream_gbps=120 synth_cells=34870 die_area_um2=27824 cell_area_um2=7487.5 power_mw=48.531 setup_slack_ns=0.061509 hold_slack_ns=0.01501
    SIGNOFF PASS mayenne_wide_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 19 checks, among them size, structure, design, equiv, rtl, crossings, lvs,
routing, clocks, sdc and coverage, passed too.) The figures are those of run
wide-grade-record (``runs/wide_grade.rst``): setup +61.5 ps at SS, hold +15.0 ps at
FF, 48.53 mW against the bar of 55.0 mW, drop 1.18% on VDD and 1.28% on VSS (1.31%
and 1.42% of 0.63 V), coverage 99.5% of lines and 98.2% of branches, mutants 26 of
30 and 17 of 20. The level's target check passed at SS and FF (insertion 308.3 and
193.1 ps, skew 13.9 and 13.6 ps, hold buffers 4.51%, SLVT 2.26%), its floorplan check
passed, its stitched netlist was proved equivalent to its RTL, its scan shift
simulation passed on all 20 chains and its four-state runs were clean.

On the same checkout, ``make wide-grade-views wide-grade-handover THREADS=8`` (3.9
minutes) wrote the views of releases 1.4 to 1.7, whose LEF and constraint read-back
checks passed, with release 1.7's LEF byte-equal to release 1.6's. The handover test
passed both fallback runs with seeds 1, 2 and 3, with the project's macro model and the
read window and with no word lost or repeated. The fallback from UHBR13.5 x4 to UHBR10
x4 held the stream 2,050, 2,051 and 2,050 ns against its 2,060 ns budget, with a peak
fill of 483, 482 and 483 of 512 words (release 1.6: 2,060 ns and 486 in all three).

Not run in this run: the fault cases, the mutant targets and their proofs (CI runs
the fault cases and ``make wide-mutant-proofs``, and ``make wide-mutants`` was run by
hand before it, 65 of 69 caught), the pictures, and the hand-off targets of the
earlier releases, whose layouts are bit for bit as released.
