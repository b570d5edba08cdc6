# Mayenne-LTC

Mayenne-LTC is the downstream link-training, rate-fallback and stream re-pacing block of a
DisplayPort 2.1 MST hub. It takes up to four 30 Gbps streams from the hub's MST demux as 128-bit
words, buffers each in a pair of SRAMs and re-paces them into the 64-slot transport packets of
two downstream ports. Each port drives four 66-bit 128b/132b lanes on its own link clock, trains
at UHBR10, UHBR13.5 and UHBR20 at bring-up, and falls back in rate or lane count without losing
or repeating a stream word. The block is one flat level (`mayenne`) in ASAP7 at 1.0 GHz, with
eight `fakeram_256x128` SRAMs, two asynchronous link clocks and a scan shift mode. Release 1.1
adds a register per port by an ECO, release 1.2.1 is a 1.1 GHz grade (`mayenne_1100`), and release
1.3 (`mayenne_lp`) gates the SRAM clocks by their accesses for 28% less power, both drop-ins on the
same outline and pins. Release 1.4 (`mayenne_compact`) is release 1.3 on a 16% smaller die with the
same pin edges and order, and with spare cells for metal-only changes. Release 1.5 (`mayenne_eco2`)
adds three STATUS bits to release 1.4 in metal alone, from its spare cells, as a drop-in for it. Release
1.6 (`mayenne_wide`) is release 1.5 on four `fakeram7_256x256`, one per stream, laid out afresh on release
1.5's outline and pins as a drop-in for it. All seven are signed off.

![Placed and routed block: cells coloured by unit, the SRAM row along the north edge, the framers at the east edge](doc/layout.png)

The specification is in `doc/` (`plan.rst` for the design with its floorplan and clocking,
`interface.rst` for the ports and registers, `integration.rst` for chip integration,
`design_review.rst` for the review findings), and the history of each release in
`doc/release_notes.rst`. Run records are in `runs/`, with the routed metal in `runs/routed_metal.png`,
release 1.3's layout in `runs/lp_layout.png`, release 1.4's in `runs/compact_layout.png` and release
1.5's changed wires in `runs/eco_2_change.png` and release 1.6's layout in `runs/wide_layout.png`.

## Targets and results

| target | limit | 1.0 (1000 ps), run release-1.0, `930c2a1` | 1.1 (1000 ps), run release-1.1, `b911238` | 1.2.1 (909 ps), run release-1.2.1, `317eff4` | 1.3 (1000 ps), run release-1.3, `5d39b13` | 1.4 (1000 ps), run release-1.4, `3cfb425` | 1.5 (1000 ps), run release-1.5, `8fd2681` | 1.6 (1000 ps), run release-1.6, `7fd1e50` | source |
|---|---|---|---|---|---|---|---|---|---|
| setup, func, SS / FF | met | +83.8 / +286.9 ps | +82.8 / +286.5 ps | +76.0 / +226.2 ps | +64.2 / +279.5 ps | +68.1 / +281.0 ps | +68.7 / +280.9 ps | +122.3 / +303.8 ps | sign-off |
| setup, shift, SS / FF | met | +7125.3 / +7606.5 ps | +7125.3 / +7606.5 ps | +604.4 / +736.0 ps (functional inputs' 909 ps bound) | +7096.2 / +7596.6 ps | +7172.3 / +7624.1 ps | +7172.3 / +7624.1 ps | +7223.8 / +7535.3 ps (reset pins' 1 ns bound: +774.6 / +890.0 ps; release 1.5 under the same sign-off: +790.8 / +893.9 ps) | sign-off |
| hold, func and shift, SS / FF | met | +32.8 / +10.1 ps | +32.8 / +10.1 ps | func +26.4 / +9.2 ps, shift +26.4 / +10.2 ps | +35.2 / +12.3 ps | +38.2 / +13.3 ps | +38.2 / +13.3 ps | +45.6 / +14.4 ps | sign-off |
| `core_clk` skew outside scheduled offsets, SS / FF | 80 ps | 17.5 / 14.2 ps, 9,092 core sinks | 17.5 / 13.9 ps, 9,112 core sinks | 15.4 / 15.2 ps | 19.2 / 19.3 ps | 19.5 / 15.6 ps | 19.5 / 15.6 ps, 9,113 core sinks with the new register (+5.3 / +2.0 ps from the mean) | 19.2 / 13.7 ps, 9,641 core sinks | target check |
| `core_clk` insertion, latest sink with the 5% late derate / without (SS) | 350 ps | 326.5 / 299.3 ps | 326.6 / 299.4 ps | 341.1 / 313.1 ps; 362.7 ps after the tree, budget 371.6 | 330.2 / 300.9 ps | 337.6 / 309.1 ps | 337.6 / 309.1 ps | 308.2 / 281.5 ps | target check |
| scheduled offsets | within ±100 ps | two groups, both at 0 ps | both groups at 0 | +20 ps SS / +11 ps FF (short paths into the SRAM pins), decision at 0 | both groups at 0 | both groups at 0 | both groups at 0 | both groups at 0 | skew schedule (`flow/skew_schedule.tcl`, `runs/skew_schedule.rst`) |
| routed offsets against plan | within 15 ps | -2.2 (decision), +1.1 (read pointer), +5.7 (SRAM clock pins) ps at SS; -2.5, +0.7, +3.4 ps at FF | -2.3, +1.1, +5.6 ps at SS | +21.0 / +9.6 (late group), -1.6 / -3.8 (decision), +4.3 / +0.9 (SRAM clock pins) ps at SS / FF | +1.4, +5.6, +0.2 ps at SS; -1.4, +4.1, -3.9 ps at FF | +0.0, +5.6, +2.5 ps at SS; -0.9, +3.0, -3.1 ps at FF | +0.0, +5.6, +2.5 ps at SS; -0.9, +3.0, -3.1 ps at FF | +0.8, +0.4, +4.5 ps at SS; -0.7, -1.5, -3.4 ps at FF | target check |
| hold buffers | 10% of cell area | 8.39% (8,678 cells, 621.0 of 7,403.9 um2) | 8.36% | 7.11% (516.5 of 7,267.1 um2) | 8.59% (625.4 of 7,282.0 um2) | 4.43% (3,689 cells, 310.5 of 7,003.2 um2, spare cells left out) | 4.43% (3,689 cells, 310.5 of 7,004.8 um2, free spare cells left out) | 4.27% (4,218 cells, 312.7 of 7,319.7 um2, spare cells left out) | target check |
| SLVT cells | 35% of cells | 2.50% (1,157 of 46,327) | 2.50% (1,165 of 46,540) | 2.70% (1,203 of 44,589) | 3.05% (1,389 of 45,546) | 4.44% (1,792 of 40,319, spare cells left out) | 4.44% (1,792 of 40,337, with the 18 used spare cells) | 4.15% (1,779 of 42,872, spare cells left out) | target check |
| static IR drop, VDD / VSS | 2% per rail | 1.46% / 1.76% | 1.46% / 1.76% | 1.53% / 1.72% | 1.24% / 1.30% | 1.12% / 1.33% | 1.12% / 1.33% | 1.18% / 1.34% | sign-off, assumed bump feed |
| power, workload run at TT (SRAMs, clock, leakage) |  | n/a | 68.9 mW (54.7, 3.5, 1.06) | 71.5 mW (56.8, 3.8, 1.06) | 49.4 mW (36.8, 3.2, 1.06), goal at most 55.0 | 49.6 mW (36.8, 3.4, 1.06), at most 55.0 | 49.6 mW (36.8, 3.4, 1.06), at most 55.0 | 48.0 mW (35.4, 3.2, 0.55), at most 55.0 | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 router violations, 0 judged markers, LVS clean | the same | the same | the same | the same | the same | the same | sign-off |
| die area, outline, pins | at most 33,033 um2, then as release 1.1 | 33,032 um2 | 33,032 um2 | unchanged, LEF byte-equal to 1.1's | unchanged, LEF byte-equal to 1.1's | 27,824 um2 against at most 28,000; pin edges and order as release 1.3, new places | unchanged from release 1.4, LEF byte-equal to 1.4's | unchanged from release 1.5, LEF byte-equal to 1.5's | sign-off goal, `[frozen]`, `make grade-views`, `make lp-views` |
| control outputs unknown after reset | none | none in the four runs | none | none in the four runs at 909 ps | none in the four runs, with the SRAM read window | none in the four runs, with the SRAM read window | none in the four runs, with the SRAM read window | none in the four runs, with the SRAM read window and the buffer's access check | four-state check |
| sustained stream throughput | at least 120 Gbps | 120 | 120 | 120 | 120 | 120 | 120 | 120 | sign-off bench |
| testbench runs at the release's period | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | sign-off bench |
| stream words lost or repeated in fallbacks | none | none, one seed | none, three seeds of both runs on the ECO netlist | none, three seeds of both runs | none, three seeds of both runs, with the SRAM read window | none, three seeds of both runs, with the SRAM read window | none, three seeds of both runs, with the SRAM read window | none, three seeds of both runs, with the SRAM read window | handover test |
| coverage, lines / branches | 90% | 99.2% / 97.9% | 99.4% / 98.1% | 99.6% / 98.3% | 99.4% / 98.1% | 99.4% / 98.1% | 99.4% / 98.1% | 99.5% / 98.2% | sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 17 of 20 | sign-off (`runs/mutants.rst`) |
| cells as placed, against the level's estimate | about 46,300 (1.0 to 1.3), about 40,800 (1.4 and 1.5), about 43,100 (1.6) | 46,327 (+0.1%) | 46,540, 7,425 um2 (+0.5%) | 44,589, 7,267 um2 (-3.7%) | 45,546, 7,282 um2 (-1.6%) | 40,319, 7,003 um2 (-1.2%), and 1,332 spare cells (146 um2) | 40,337 with the 18 used spare cells, 7,005 um2 (-1.1%), and 1,314 free spare cells (144 um2) | 42,872, 7,320 um2 (-0.5% against about 43,100), and 1,332 spare cells (146 um2) | sign-off, target check |
| cells added / removed / resized / moved, nets rerouted, on a routed release | none for a change in metal alone | n/a | 277 / 64 / 0 / 0, 576 nets (a functional ECO) | n/a | n/a | n/a | 0 / 0 / 0 / 0, 38 nets against the 35 that the change touches | n/a | sign-off `[frozen]` |

Each column comes from `make signoff THREADS=8` on a clean checkout of the commit in its header.
"Target check" rows come from `make check-targets` (`scripts/check_targets.tcl`) in that run, at SS
unless they say otherwise, and n/a marks a figure that the release's own table did not give. Timing
into and out of the SRAMs rests on the macro's typical-only view with a 10% derate, so those paths
are estimates. The block is one flat level, so there is no hierarchy to time across.

Release 1.2.1 is release 1.2's layout, signed off under the renewed testbench, whose sources
are paced by the nominal core period so that a 30 Gbps stream stays 30 Gbps at 909 ps. Release 1.2
had failed its three fallback runs at 33 Gbps streams and stood open. The grade's tree stage now
builds three trees and keeps the earliest within a budget, and on this placement it keeps the
released tree (`runs/grade_tree_stage.rst`).

Release 1.3 is release 1.1 with each SRAM's clock gated by its access and each write stage's
clock by its load, laid out afresh at 1.0 GHz on the same outline and pins. Of release 1.1's
68.9 mW, 21.5 mW was the SRAM clock pins, which the Liberty charges on every cycle, and 32 mW is
the 4 mW per SRAM that sign-off adds flat. Gating the SRAM clocks brought 51.5 mW, and gating the
write stages 49.4 mW. Each SRAM gate stands in place of a tree buffer level, which puts the SRAM
clock pins where release 1.1 had them. An ECO stage on the routed database repairs the slew on the
scan enable tree, which the timer cannot see while the pin is held by case analysis. Two checks of
the level's own guard the gating: a check bound into the RTL that each bank is clocked exactly
when it is accessed, and an SRAM read window in the four-state runs that marks a gated macro's held
data unknown (`runs/power_recovery.rst`, `doc/design_review.rst` R20 to R29).

Release 1.4 puts release 1.3's RTL on a die of 189.43 by 146.88 um (27,824 um2, goal at most
28,000). The eight SRAMs cannot stack in 144.72 um of core height, so they stay one north row with
four 13.378 um channels, chosen from three placed trials (`runs/compact.rst`). The pins keep their
edges, layers and order at new places below the SRAM row, and the sign-off configuration freezes
the ports and the pin order. 111 clusters of spare cells (1,332 cells, 2.1% of the cell area) stand
on a grid over the core, fixed and tied low, with every register within 16 um of one. The chains
are stitched clock gate by clock gate, which halves the hold buffers. It is not a drop-in for the
earlier releases (`doc/integration.rst`), and an independent review of the floorplan is R30 to R38
of `doc/design_review.rst`. `doc/release_notes.rst` says what changed and why.

Release 1.5 adds STATUS[4] and [5], each port's stopped bit, and STATUS[6], a flag that every cycle
with a stopped port sets and a write to STATUS clears (a stop in the cycle of the clear wins). It is
made on release 1.4's routed database as if its base layers were committed: `flow/eco_spares.tcl`
finds the nets it needs by name and by Liberty function, maps the patched logic onto 18 spare cells
in six clusters, cuts their inputs off the tie nets and routes the 35 changed nets alone. Sign-off
counts no cell added, removed, resized or moved, and proves the layout equivalent to the patched RTL
synthesized afresh. The new register is on no scan chain, at a cost of 44 stuck-at faults. No hold or
slew fix was needed (`runs/eco_2.rst`, review R39 to R46).

Release 1.6 keeps each stream's 512 words in one single-port 256x256 SRAM, word k in row (k / 2) mod 256.
A row is written whole, so the channel holds each even word until its partner comes and writes the pair
from a one-row stage; an even word still alone is written by itself in a free cycle, so that a reader
that has caught up can have it. Only an even word's read reaches the SRAM, and the odd word comes from
the captured row, or is written through into the capture when it arrived after its row was read, so a
row is never read twice and the read decision still ends at the SRAM pins in one cycle. Row reads of one
SRAM are at least two cycles apart and full rows come at most every other cycle, so the stage needs one
row and `ing_ready` never falls for a conflict. The plan derives this, a check bound into every channel asserts it in every run with a
scoreboard of every word read, and an independent review of the plan before the RTL is R47 to R50. The
four macros stand as two facing pairs around two shared 27.1 um channels, chosen over a row of four with
a channel each by two placed and globally routed trials (`runs/wide.rst`). The hold at full fill is
release 1.5's (2,060 ns, peak fill 486 of 512 words), and the level draws 48.0 mW against release 1.5's
49.6 mW.

## Building and signing off

| level | bench | build | checks | sign-off | hand-off |
|---|---|---|---|---|---|---|
| release 1.0 | `make bench` | `make build/flow/10_final.odb` | `make xcheck scan-sim check-targets` | `signoff run signoff/mayenne.toml` | `make views`, `make handover` |
| release 1.1 (ECO) | `make eco-bench` | `make eco-flow` | `make eco-xcheck eco-equivalence eco-scan-sim eco-check-targets` | `signoff run signoff/mayenne_eco1.toml` | `make eco-views`, `make eco-handover` |
| release 1.2.1 (grade) | `make grade-bench` | `make grade-flow` | `make grade-xcheck grade-equivalence grade-scan-sim grade-check-targets` | `signoff run signoff/mayenne_1100.toml` | `make grade-views`, `make grade-handover` |
| release 1.3 (power recovery) | `make lp-bench` | `make lp-flow` | `make lp-xcheck lp-equivalence lp-scan-sim lp-check-targets` | `signoff run signoff/mayenne_lp.toml` | `make lp-views`, `make lp-handover` |
| release 1.4 (compact) | `make compact-bench` | `make compact-flow` | `make compact-xcheck compact-equivalence compact-scan-sim compact-check-targets` | `signoff run signoff/mayenne_compact.toml` | `make compact-views`, `make compact-handover` |
| release 1.5 (metal-only change) | `make eco2-bench` | `make eco2-flow` | `make eco2-xcheck eco2-equivalence eco2-scan-sim eco2-check-targets eco2-check-floorplan eco2-paths` | `signoff run signoff/mayenne_eco2.toml` | `make eco2-views`, `make eco2-handover` |
| release 1.6 (256x256 SRAMs) | `make wide-bench` | `make wide-flow` | `make wide-xcheck wide-equivalence wide-scan-sim wide-check-targets wide-check-floorplan` | `signoff run signoff/mayenne_wide.toml` | `make wide-views`, `make wide-handover` |

`make signoff` builds and signs off all seven in that order, from the RTL to GDS. In run release-1.6,
with `THREADS=8`, it built every layout in 24 minutes and rebuilt the routed DEF and netlist of every
earlier release bit for bit; the disk filled during the second sign-off, and the rest of the recipe's
steps ran in the same checkout in two lanes, 129 minutes in all (`runs/release_1_6.rst`). Synthesis and the layout stages run at a
fixed eight threads whatever `THREADS` is, so the releases rebuild bit for bit at any `-j`. The commit of
each release is named in the header of its column above.

`make views` writes the hand-off views into `build/views`: GDS, abstract LEF, timing models and
stand-alone constraints for each mode at SS and FF, netlist, SPEF, the skew schedule with its
achieved offsets and a checksum list. `make eco-views`, `make grade-views`, `make lp-views` and
`make compact-views`, `make eco2-views` and `make wide-views` write theirs into `build/eco/views`,
`build/mayenne_1100/views`, `build/mayenne_lp/views`, `build/mayenne_compact/views`, `build/mayenne_eco2/views`
and `build/mayenne_wide/views`. `make handover` runs the
two fallback runs on the routed netlist, and the targets of the later releases run them with seeds 1,
2 and 3. `make model`
runs the protocol models (Debian package `rumur`), and `make picture` redraws `doc/layout.png`
and `runs/routed_metal.png` from the routed DEF.

`make grade-tree-budget-fault` runs the grade's tree stage with its budget lowered to 350 ps, which
must stop it, and `make grade-tree-nudge` runs the stage on a placement with one register moved two
sites, where the tree builder's own clustering takes one level more.

Release 1.3's RTL is `eco/lp.patch` on a copy of release 1.1's, and its design file adds the SRAM
clock check (`rtl/sram_clock_check.sv`) for simulation. `make lp-clock-check-fault`,
`make lp-read-window-fault` and `make lp-handover-fault` plant faulty gates or a design that uses
held read data, which the two checks must refuse, and `make lp-picture` redraws `runs/lp_layout.png`
and `runs/lp_metal.png`.

Release 1.4's flow adds a spare cell stage (`flow/spares.tcl`) between the pins and placement, and
`make compact-check-floorplan-fault` runs the floorplan check's fault cases on it, two of which take
spare cells away. `make shift-hold-gate` times one clock gate and three scan flops in shift mode, and
`make lp-gated-scan-hops` and `make compact-gated-scan-hops` give the hold slack of every scan hop
behind a gate (`runs/shift_hold_gates.rst`). `make compact-picture` redraws `runs/compact_layout.png`
and `runs/compact_metal.png`.

Release 1.5's RTL and testbench are `eco/status.patch` and `eco/status_bench.patch` on copies of release
1.4's. `make eco2-mutants` runs 43 mutants of its STATUS lines (`tests/cases/eco2_status_mutants.txt`)
through its testbench and must catch all but the three listed survivors. `make eco2-stops` gives its change stage three bad inputs (a renamed register, a 2 um reach, tie
cells cut), each of which must stop it with its own message, and `make eco2-picture` redraws
`runs/eco_2_change.png` and its zoom.

Release 1.6's RTL and testbench are `eco/wide.patch` and `eco/wide_bench.patch` on copies of release
1.5's, and its design file adds the buffer's access check and the SRAM clock check
(`rtl/wide_access_check.sv`, `rtl/wide_clock_check.sv`). The four-state runs, the scan shift simulation
and the handover test use the project's model of the macro (`sim/fakeram7_256x256.v`, a plain row write
where the kit's model ORs) with the SRAM read window (`sim/wide_read_window.sv`). `make wide-model-fault`,
`make wide-clock-check-fault`, `make wide-access-check-fault` and `make wide-read-window-fault` plant the
kit's OR write, faulty gates, buffer faults and a design that uses held read data, which the checks must
refuse. `make wide-mutants` runs 69 mutants of the buffer and of release 1.5's STATUS survivors
(`tests/cases/wide_buffer_mutants.txt`) and must catch all but the four listed survivors.

## Continuous integration

The test command is `bash .ci/run`, which runs `make ci`. It took 9 minutes (520 s) on a clean checkout of
commit `e21d458` with an empty HOME, 44 of 44 steps passing (627 s on `6d0e81c` beside release 1.6's sign-off). The steps run in six lanes side by side:
the simulations; the flow through placement with its checks, then routing and the target check;
sign-off's early checks once the block is placed; and, once it is routed, the hand-off views and
handover test beside the flows of the grade and of release 1.3 through placement, and the flow of
release 1.4 through placement, which take their pins from the routed block, with the flow of release 1.6
through placement beside the rest of release 1.4's lane, since it takes its pins from release 1.4's
placed layout. Each step's output is printed when every lane has ended. CI runs these
steps, each check with its fault cases:

- the bench with coverage and mutants, the benches of releases 1.1, 1.2.1 and 1.3, the four-state
  check of the RTL and the testbench fault case, and the fault cases of release 1.3's SRAM clock
  check and SRAM read window
- synthesis and the flow through global placement and scan stitching with the constraint and supply
  checks, equivalence of the stitched netlist with the RTL, sign-off's early checks, the floorplan and
  chain check, the scan shift simulation, and the small case of shift hold behind a clock gate
- the flow through the clock tree and routing to the target check, the hand-off views with the LEF
  check and the constraint read-back, and the handover test
- of the grade and of release 1.3, synthesis and flow through stitching with the constraint checks,
  sign-off's early checks and the floorplan check, and the grade's tree stage budget fault case
- of release 1.4, synthesis and flow through the spare cells and stitching with the constraint checks,
  sign-off's early checks, and the floorplan check with its fault cases, then release 1.5's patched
  testbench, release 1.6's patched testbench and the fault cases of its model, SRAM clock check, access
  check and read window
- of release 1.6, synthesis and flow through the spare cells and stitching with the constraint checks,
  sign-off's early checks and the floorplan check

Only `make signoff` runs the whole sign-off of each level, the rest of the later releases' flows
(patched synthesis, ECO stages and final views, the trees, routing), their equivalence proofs,
four-state checks, scan shift simulations and target checks. The hand-off targets of the later
releases, `make lp-handover-fault`, `make grade-tree-nudge`, the mutant targets `make eco2-mutants` and
`make wide-mutants` and the gated scan hop counts are run by hand.

## Open, and noticed

What the releases closed is listed in `doc/release_notes.rst`. Still open:

- Release 1.6 writes every even word of a stream slower than the core alone before its pair, since the
  SRAM is free in the cycle after it comes, so the SRAMs take one write per word (3,079 writes against
  1,540 row reads on stream 0 in the handover test). Writing a lone word only when the reader has caught
  up would halve the writes. It was not tried, as the level is within its power bar (48.0 mW).
- Release 1.6's sign-off bench simulates the macro with sign-off's correction of the kit's model. The
  project's stricter model, whose read data is unknown after a write or an idle cycle, runs in the
  four-state runs, the scan shift simulation and the handover test.
- Sign-off's mutant runs leave out the level's bound checks, so its draw on release 1.6 keeps one new
  control survivor (17 of 20 against release 1.5's 18): the owed flag's reset value. It changes no port,
  since the first full-row write clears the flag or the first row read sets it right, and the capture it
  writes is overwritten by that row's read. The same mutant is number 41 of `make wide-mutants`, where the
  access check catches it. Of that target's four survivors, three were judged equivalent by reasoning, not
  by a proof, and one ([6] showing a stop a cycle early) differs only in a cycle that the interface leaves
  open.
- Release 1.5's STATUS survivors stay alive on its own locked testbench; release 1.6's testbench kills
  two of them (both ports stopped at once, a write to an unmapped word).
- Release 1.6's floorplan trials were judged at global route with the flow's timer at four threads, and
  their congestion maps come from OpenROAD's global router, since the flow's router writes only the
  overflowed places.

- Release 1.3's power was judged on the sign-off workload alone. Fallbacks and stopped streams, where the
  gates save more, were not measured, nor the SRAMs' address and data pins, which sign-off does not charge.
  The same holds for release 1.4.
- Release 1.4's cells as placed are 40,319 without the spare cells, 1.2% under the compact level's own
  estimate of about 40,800 and 13% under the block's 46,300, because the chains stitched by clock gate
  need 4,709 fewer hold buffers than chains stitched by place. Its scan wire doubled to 38,260 um, and 526
  of its 10,730 scan hops still cross between two gates' branches.
- Release 1.4's ECO stage changed nothing on its layout. Releases 1.0 to 1.3 have no spare cells.
- Release 1.5's new register is on no scan chain, so 44 stuck-at faults (0.018%, counted by hand, no ATPG
  run) cannot be reached by a combinational test. The floorplan check lists a used spare flop that is on
  no chain but does not refuse a second one.
- Release 1.5's equivalence runs in two steps: the equivalence checker proves the patched netlist equal to
  the patched RTL, and sign-off proves the layout equal to that netlist. The checker cannot prove the routed
  netlist against the RTL in one step: it pairs the new register by behaviour, but finds no partner for the
  143 clock gates that the clock tree copies, and release 1.4's routed netlist fails the same way. It was given
  no register correspondence beyond that pairing, since pairing by name fails on the reference's generated
  register names.
- Release 1.5's STATUS checks run inside the config run, since sign-off allows twelve runs. No mutant of
  sign-off's draw falls on the new lines. The 27 hand-made mutants of them that its records count were not
  kept; `make eco2-mutants` runs 43 written afresh, of which the bench catches 40. Its worst setup at
  SS is 0.65 ps better than release 1.4's, because the port budgets count from the clock arrival at a
  reference register that the new sink moved, and the input path that was worst gained it.
- Release 1.4's floorplan trials were judged by the flow's own timer at the slow corner, at four threads,
  without sign-off. Channel 2 has 946 nets leaving it against about 774 vertical tracks at its mouth, so
  some leave over the SRAMs on M5 to M7 (R30); the router completed them with no violation.
- Release 1.3's ECO stage changed nothing on the released layout. It was seen to repair the scan enable
  tree only on an earlier layout of the level (run lp-repair).
- Release 1.3's early enable option (a registered enable one cycle ahead, with its k-induction proof) was
  kept outside the repository and is no longer at hand. Its figures stay in `runs/power_recovery.rst`.
- Releases 1.0 and 1.1 offset no skew group, as no placed path needs it (`runs/skew_schedule.rst`).
  Release 1.2.1 offsets one late group. A second early stage for the decision was not tried.
- The grade's latest sink is 341.1 ps against the 350 ps limit. The tree builder's level count flips on a
  0.1 um move of one sink among 9,104, and a flip costs 11 to 37 ps at the latest sink. The tree stage
  now keeps the earliest of three trees and stops above 371.6 ps after the tree, which took a flipped
  placement from 372.9 to 366.8 ps. That placement was not routed, and the budget rests on the one step
  from tree to routed figure that release 1.2 measured, so a tree just inside it can still miss the limit
  at the target check (`runs/grade_tree_stage.rst`). Only the slow corner's core tree is judged there.
- The grade's router pads endpoints that meet hold narrowly at global route, and put one delay cell back
  at an SRAM address pin on the worst path into the SRAMs (78 ps at SS, with 87.6 ps of slack left).
- Sign-off adds the specification's 4 mW to each SRAM's power (`macro_mw`, 32 mW for eight) on top of its
  Liberty power, and the SRAM clock pins take 21.5 mW at 1.0 GHz whatever the access rate, so the
  workload's stream rate moves the power little (71.6 mW at 33 Gbps, 71.5 mW at 30 Gbps in the grade).
  The per-instance report charges the SRAMs' clock, `ce_in` and `we_in` pins and nothing on their address
  and data pins, which the Liberty prices at 0.013 pJ a toggle.
- Sign-off judges the IR drop against the TT supply of 0.7 V. Against the SS supply of 0.63 V that the plan
  states the limit at, the grade's 12.0 mV on VSS is 1.91%, still within 2%, release 1.4's 9.3 mV
  is 1.47% and release 1.6's 9.4 mV is 1.49%.
- The grade's shift mode bounds the functional inputs as held pins. The block's shift mode still times
  them against `scan_clk`.
- The IR drop rests on an assumed bump feed (`doc/integration.rst`, Supply feed), not the chip's.
- The DRC deck judged the windows that the sign-off command draws, not the whole die.
- Most hold cells on scan inputs of releases 1.0 to 1.3 (4,376 of 5,432 in release 1.0) sit before FIFO
  entry flops, where each hop crosses two clock gate subtrees (`runs/scan_pins.rst`). Only release 1.4
  orders its chains by clock gate.
- Five mutants survive, the same five in release 1.1 (`runs/mutants.rst`). Four change no output in any
  run, and one adds a few cycles after a core reset.
- Release 1.1's 20 new registers are off the scan chains, so 494 stuck-at faults are observed only through
  them, and no ATPG has run (`runs/eco_1.rst`, Scan). Release 1.2 has them on its chains (10,750 scan flops).
- Release 1.1's testbench cannot tell the priority of a PORT_CTRL fallback over a waiting failure event, as
  the two never wait together at the ports, so a fault that swaps them passes. One of its sweep checks was
  calibrated after the patched sequencer had been read for a fault test (`runs/eco_1.rst`).
- The handover test runs cells without delays. Its three seeds move the link clocks' phase and the first
  step's start, not the traffic.
- The UHBR13.5 to UHBR10 fallback at 30 Gbps holds the stream up to 2,060 of the 2,060 ns budget (seeds 1
  and 3 on the release 1.1 netlist). It is met at the limit, with a peak fill of 486 of 512 words (26 left).
- The hand-off constraints read back output ports up to 65.6 ps more pessimistic than the routed session in
  shift mode at SS (allowed 75.3 ps) and 36.0 ps in functional mode, because a resolved number cannot
  carry reconvergence credit.
- The requested change from UHBR20 x4 to UHBR10 x4 before the lane fallback holds the stream up to 905 ns
  against a nominal 896 ns budget, within the testbench's 922 ns allowance.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools named in `tools/`, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout and Verilator. `tools/README.rst` gives their versions and the step
each one runs.
