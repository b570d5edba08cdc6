Release 1.3: SRAM clocks gated
==============================

Run release-1.3 is ``make signoff THREADS=8`` on a clean checkout of commit ``5d39b13``,
which built all four levels from the RTL to GDS and signed each of them off. It took 65
minutes (3,910 s) and ended SIGNOFF PASS for ``signoff/mayenne.toml`` (29 checks),
``signoff/mayenne_eco1.toml``, ``signoff/mayenne_1100.toml`` and ``signoff/mayenne_lp.toml``
(30 checks each). Between the sign-offs, make ran the four-state check, the scan shift
simulation and the target check of each level, and the equivalence proofs of releases
1.1, 1.2 and 1.3, which were all EQUIVALENT.

What changed since release 1.2.1
--------------------------------

* The power recovery level ``mayenne_lp``: ``eco/lp.patch`` on release 1.1's RTL gates
  each SRAM's clock by its ``ce`` and each write stage's by its load, and
  ``flow/mayenne_lp_settings.tcl`` hangs each SRAM gate, an ICGx4DC, in place of a tree
  buffer level (``runs/power_recovery.rst``).
* The ECO stage ``flow/repair.tcl`` on the level's routed database, which repairs slew on
  the scan enable and test mode trees, and the final views written as ``12_final``.
* The SRAM clock check in the level's RTL, the SRAM read window in its four-state runs
  and handover test, and their fault cases.
* ``make signoff`` builds and signs off the level after the three releases, and CI runs
  its bench, the checks' fault cases and its flow through placement.

Rebuilt bit for bit
-------------------

The routed DEF and netlist of each level (sha256)::

    build/flow/10_final.v                  c9dcba6b...  release 1.0
    build/flow/10_final.def                3d4dd26b...  release 1.0
    build/eco/flow/12_final.v              03746d2f...  release 1.1
    build/eco/flow/12_final.def            11f450f1...  release 1.1
    build/mayenne_1100/flow/10_final.v     be157a23...  release 1.2
    build/mayenne_1100/flow/10_final.def   91d0a673...  release 1.2
    build/mayenne_lp/flow/12_final.v       0f64efbf...  release 1.3, as in run lp-record
    build/mayenne_lp/flow/12_final.def     ce2f0f2c...  release 1.3, as in run lp-record

The record checks of releases 1.0, 1.1 and 1.2 passed 16 of 16 against
``runs/signoff.csv``, as did release 1.3's against the row of run lp-record.

Release 1.3
-----------

Sign-off of the level::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  corners      11 of 11 items passed, 169 s
    PASS  frozen       4 of 4 items passed, 174 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  macros       7 of 7 items passed, 209 s
    PASS  bench        18 of 18 items passed, 225 s
    PASS  rtl          6 of 6 items passed, 226 s
    PASS  crossings    11 of 11 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 479 s
    PASS  constrained  19 of 19 items passed, 479 s
    PASS  exceptions   3 of 3 items passed, 479 s
    PASS  sdc          25 of 25 items passed, 480 s
    PASS  power        6 of 6 items passed, 510 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  drc          3 of 3 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 907 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power is 49.40 mW on the workload (SRAMs 36.81, clock 3.19, leakage 1.06), and the
static drop is 1.24% on VDD and 1.30% on VSS. Sign-off timing reads setup +64.2 ps at SS
and +279.5 ps at FF, and hold +35.2 ps at SS and +12.3 ps at FF, in both modes. The
target check read:

====================================  =============  =============
figure                                SS             FF
====================================  =============  =============
latest sink, with the late derate     330.2 ps       214.2 ps
skew outside scheduled offsets        19.2 ps        19.3 ps
decision group against plan 0         +1.4 ps        -1.4 ps
read pointer group against plan 0     +5.6 ps        +4.1 ps
SRAM clock pins against plan 0        +0.2 ps        -3.9 ps
hold buffers                          8.59%          8.59%
SLVT                                  3.05%          3.05%
====================================  =============  =============

The level has 45,546 cells as placed, 1.6% under the planned 46,300, because the stage
gates took out 1,024 load muxes. The ECO stage changed no cell on this layout.

The target check counted 625.4 of 7,282.0 um2 of hold buffers and 1,389 SLVT cells of
45,546.

On the same checkout, ``make lp-views`` wrote the hand-off views, whose checks passed
and whose LEF is byte-equal to release 1.1's, and ``make lp-handover`` passed both
fallback runs with seeds 1, 2 and 3 with the read window, with no word lost or repeated.

Not run in this run: the fault cases (CI runs them), ``make grade-handover``,
``make views``, ``make eco-views`` and ``make grade-views``, whose inputs did not change
since run release-1.2.1.
