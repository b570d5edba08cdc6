Release 1.4: compact derivative
===============================

Run release-1.4 is ``make signoff THREADS=8`` on a clean checkout of commit ``3cfb425``,
which built all five levels from the RTL to GDS and signed each of them off. It took 94
minutes (5,618 s) and ended SIGNOFF PASS for ``signoff/mayenne.toml`` (29 checks),
``signoff/mayenne_eco1.toml``, ``signoff/mayenne_1100.toml``, ``signoff/mayenne_lp.toml``
and ``signoff/mayenne_compact.toml`` (30 checks each). Between the sign-offs, make ran the
four-state check, the scan shift simulation and the target check of each level, and the
equivalence proofs of releases 1.1, 1.2, 1.3 and 1.4, which were all EQUIVALENT.

What changed since release 1.3
------------------------------

* The compact level ``mayenne_compact``: release 1.3's RTL on a die of 189.432 by
  146.880 um, with the SRAM row's channels at 13.378 um, the pins remapped in order, spare
  cells placed by ``flow/spares.tcl`` before placement and chains stitched by clock gate
  (``runs/compact.rst``).
* Flow settings that only the compact level sets: rows and sites given outright, channels
  that fill the core width, rows kept out of the channels, remapped pins, spare cells and
  the chain order. The placed design check allows the spare flops' tied-off clocks.
* The floorplan check holds the die area, the remapped port order and the spare cells,
  with two fault cases; the target check counts spare cells apart and gives the area by
  class; the scan shift simulation leaves the spare flops out of its chain count.
* A small timing case of one clock gate and three scan flops, and the gated scan hop
  count, which correct design review R21 (``runs/shift_hold_gates.rst``).
* ``make signoff`` builds and signs off the compact level after release 1.3, and CI runs
  its flow through placement with its early and floorplan checks.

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
    build/mayenne_compact/flow/12_final.v    f4febbe1...  release 1.4, as in run compact-record
    build/mayenne_compact/flow/12_final.def  bf2bbd99...  release 1.4, as in run compact-record

The record checks of every level passed 16 of 16 against ``runs/signoff.csv``.

Release 1.4
-----------

Sign-off of the level::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  crossings    11 of 11 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  placement    4 of 4 items passed, 157 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  corners      11 of 11 items passed, 171 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  frozen       2 of 2 items passed, 178 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  macros       7 of 7 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  constrained  19 of 19 items passed, 469 s
    PASS  exceptions   3 of 3 items passed, 469 s
    PASS  sdc          25 of 25 items passed, 470 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 479 s
    PASS  rtl          6 of 6 items passed, 518 s
    PASS  bench        18 of 18 items passed, 522 s
    PASS  power        6 of 6 items passed, 667 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 820 s
    PASS  drc          3 of 3 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 954 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power is 49.64 mW on the workload (SRAMs 36.81, clock 3.44, leakage 1.06), against the
bar of 55.0 mW, and the static drop is 1.12% on VDD and 1.33% on VSS at 0.70 V (1.24% and
1.47% of 0.63 V). Sign-off timing reads setup +68.1 ps at SS and +281.0 ps at FF, and
hold +38.2 ps at SS and +13.3 ps at FF, in both modes. The die is 27,824 um2 against the
goal of at most 28,000 um2. The target check read:

====================================  =============  =============
figure                                SS             FF
====================================  =============  =============
latest sink, with the late derate     337.6 ps       214.7 ps
skew outside scheduled offsets        19.5 ps        15.6 ps
decision group against plan 0         +0.0 ps        -0.9 ps
read pointer group against plan 0     +5.6 ps        +3.0 ps
SRAM clock pins against plan 0        +2.5 ps        -3.1 ps
hold buffers                          4.43%          4.43%
SLVT                                  4.44%          4.44%
====================================  =============  =============

The level has 40,319 cells as placed and 1,332 spare cells besides, 13% under the planned
46,300, because the chains stitched by clock gate need fewer hold buffers. The ECO stage
changed no cell on this layout.

Without the spare cells the target check counted 3,689 hold buffers in 310.5 of
7,003.2 um2, and 1,792 SLVT cells of 40,319. The 40,319 cells (7,003 um2) are 1.2%
under the compact level's own estimate of about 40,800, and the 1,332 spare cells take
146 um2. Chains stitched by clock gate need 4,709 fewer hold buffers than chains
stitched by place, but their scan wire doubled to 38,260 um, and 526 of the 10,730
scan hops still cross between two gates' branches (``runs/shift_hold_gates.rst``). As
for release 1.3, power was judged on the sign-off workload alone, without fallbacks,
stopped streams or the SRAMs' address and data pins.

On the same checkout, ``make compact-views`` wrote the hand-off views, whose LEF and
constraint read-back checks passed, and ``make compact-handover`` passed both fallback
runs with seeds 1, 2 and 3 with the read window, with no word lost or repeated.

Not run in this run: the fault cases (CI runs them), the hand-off targets of the earlier
releases, whose layouts are bit for bit as released, and the gated scan hop counts, which
were run on the same layouts before it (``runs/shift_hold_gates.rst``).
