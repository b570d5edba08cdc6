# Mayenne-LTC

Mayenne-LTC is the downstream link-training, rate-fallback and stream re-pacing
block of a DisplayPort 2.1 MST hub. It takes up to four 30 Gbps streams from the
hub's MST demux as 128-bit words, buffers each stream in a pair of SRAMs,
re-paces the streams into the 64-slot transport packets of two downstream
ports, and drives each port's four 66-bit 128b/132b lanes on its own link
clock. It trains both ports at UHBR10, UHBR13.5 and UHBR20 at bring-up and
falls back in rate or lane count without losing or repeating a stream word. The
block is one flat level (`mayenne`) in ASAP7 at 1.0 GHz, with eight
`fakeram_256x128` SRAMs, two asynchronous link clocks and a scan shift mode.
Release 1.2 is a 1.1 GHz grade of the same block (`mayenne_1100`), a drop-in on
the same outline and pins.

![Placed and routed block: cells coloured by unit, the SRAM row along the north edge, the framers at the east edge](doc/layout.png)

The specification is in `doc/` (`plan.rst` for the design with its floorplan and
clocking, `interface.rst` for everything seen at the ports and registers,
`integration.rst` for chip integration, `design_review.rst` for the review
findings). Run records are in `runs/`, with the routed metal in
`runs/routed_metal.png`.

## Release 1.2: the 1.1 GHz grade

Release 1.2 is release 1.1 with `core_clk` at 909 ps. It has the same function
(`rtl/` with `eco/rtl.patch`), synthesized afresh at the grade's period, on the
same outline, pins, pin order and reserved M7 tracks, and its LEF is byte-equal to
release 1.1's. The port budgets of 450 ps on `ing_*` and `rsp_*` stay as they are,
and the crossing bounds follow the period. The grade is built by the block's
stages in `build/mayenne_1100` with its own files: `constraints/mayenne_1100_*.sdc`,
`flow/mayenne_1100_settings.tcl`, `flow/mayenne_1100_skew_schedule.tcl` and
`signoff/mayenne_1100.toml`, whose `[frozen]` table holds ports, pins, pin order
and outline against release 1.1. The plan is in `doc/plan.rst` (Speed grade at
1.1 GHz) and the trials in `runs/grade_1100.rst`.

What the grade changes against the block's flow:

- Shift mode takes the functional inputs as held by the tester and bounds them
  like asynchronous pins, so shift-mode hold repair no longer puts two or three
  delay cells on each ingress input. The scan shift simulation now changes those
  inputs at random around every shift edge and still checks every chain.
- Hold at the SRAM address and enable pins goes on the short branch into the
  address mux (read pointer, write stage) rather than at the pin, off the read
  decision's path.
- The skew schedule clocks the 116 registers of those short branches one buffer
  stage late (+21.0 ps at SS, +9.6 ps at FF, planned +20 and +11). Against the
  same layout without it, the worst path into the SRAM pins went from +38.9 to
  +77.8 ps and hold cells from 7,635 to 7,061. An early decision group moved its
  paths by less than repair does between layouts and stays at 0 ps.
- The core clock pin reaches its mux through one BUFx4 in place of the tree
  builder's two buffers, and the tree may use BUFx16f and BUFx24, which keeps the
  late group within the 350 ps insertion limit.

**Release 1.2 is not signed off.** Its sign-off ends SIGNOFF OPEN: 25 checks pass,
and bench, gate simulation, coverage and mutants stand open in `signoff/pending`.
The locked testbench paces each source in core cycles (30 words every 128 cycles for
30 Gbps), so at 909 ps every stream runs at 33 Gbps, 10% over the specification. Its
three fallback runs then overfill the hold against their own bounds in nanoseconds and
fail, on the RTL and both netlists, and coverage and mutants need every run to pass.
With a copy of the testbench whose sources are paced in time
(`tests/cases/testbench_sources_paced_in_time.patch`), the three runs pass at 909 ps on
the RTL (`make grade-bench-paced`), and the handover test passes on the grade's
netlist with seeds 1, 2 and 3 (`make grade-handover-paced`). Under the locked
testbench the handover test fails for the same reason (`make grade-handover`).
The testbench is locked for the grade, so these stay open.

Release 1.2 is commit `83499a3`. Its figures come from run release-1.2:
`make signoff THREADS=8` on a clean checkout of that commit (90 minutes), which
rebuilt releases 1.0 and 1.1 bit for bit and ended SIGNOFF PASS for
`signoff/mayenne.toml` and `signoff/mayenne_eco1.toml` and SIGNOFF OPEN for
`signoff/mayenne_1100.toml`, with the four-state check, the scan shift simulation
and the target check passing on all three databases and the grade's proof
EQUIVALENT. `make grade-views`, `make grade-bench-paced`, `make grade-handover-paced`
and `make grade-handover` then ran on the same checkout (`runs/grade_1100.rst`,
Sign-off of release 1.2).

| target | limit | release 1.2 (909 ps) | release 1.1 (1000 ps) | source |
|---|---|---|---|---|
| setup, func, SS / FF | met | +76.0 ps / +226.2 ps | +82.8 ps / +286.5 ps | sign-off |
| setup, shift, SS / FF | met | +604.4 ps / +736.0 ps (functional inputs' 909 ps bound) | +7125.3 ps / +7606.5 ps | sign-off |
| hold, func, SS / FF | met | +26.4 ps / +9.2 ps | +32.8 ps / +10.1 ps | sign-off |
| hold, shift, SS / FF | met | +26.4 ps / +10.2 ps | +32.8 ps / +10.1 ps | sign-off |
| core_clk skew outside scheduled offsets | 80 ps | 15.4 ps at SS, 15.2 ps at FF | 17.5 ps, 13.9 ps | target check |
| core_clk insertion delay | 350 ps | 341.1 ps late-derated, 313.1 ps nominal (SS) | 326.6 ps, 299.4 ps | target check |
| scheduled offsets | within ±100 ps | +20 ps SS / +11 ps FF (short paths into the SRAM pins), decision at 0 | both groups at 0 | skew schedule |
| routed offsets against plan | within 15 ps | +21.0 / +9.6 ps (late group), -1.6 / -3.8 ps (decision), +4.3 / +0.9 ps (SRAM clock pins) at SS / FF | -2.3, +1.1, +5.6 ps at SS | target check |
| hold buffers | 10% of cell area | 7.11% (516.5 of 7,267.1 um2) | 8.36% | target check |
| SLVT cells | 35% of cells | 2.70% (1,203 of 44,589) | 2.50% (1,165 of 46,540) | target check |
| static IR drop, VDD / VSS | 2% per rail | 1.53% / 1.74% | 1.46% / 1.76% | sign-off |
| power, workload run at TT | | 71.6 mW (56.8 in the SRAMs, 3.8 clock, 1.06 leakage) | 68.9 mW (54.7, 3.5, 1.06) | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 router violations, 0 judged markers, LVS clean | the same | sign-off |
| pins, pin order, outline | as release 1.1 | unchanged; LEF byte-equal | | sign-off `[frozen]`, `make grade-views` |
| no control output unknown after reset | none | none in the four runs at 909 ps | none | four-state check |
| sustained stream throughput | at least 120 Gbps | 132 (sources at 33 Gbps, see above) | 120 | sign-off bench |
| testbench runs at the grade's period | all pass | 9 of 12; the three fallback runs are open | 12 of 12 | sign-off bench |
| no stream word lost or repeated in fallbacks | none | none with sources paced in time, three seeds; 24 words lost with the locked pacing | none, three seeds | handover test |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | not run: open with the fallback runs | 99.4% / 98.1%; 27 of 30, 18 of 20 | sign-off |
| cells as placed, cell area | about 46,300 | 44,589, 7,267 um2 | 46,540, 7,425 um2 | sign-off |

What of the grade runs where: CI runs the grade's bench at 909 ps
(`make grade-bench`, which ends SIGNOFF OPEN with the three fallback runs on the
open list), its synthesis and flow through placement and stitching with the
constraint checks, sign-off's early checks and the floorplan check. The rest of the flow, the equivalence proof,
four-state check, scan shift simulation, target check and whole sign-off of the grade
run only in `make signoff`; `make grade-views`, `make grade-handover-paced` and
`make grade-handover` build and test its hand-off into `build/mayenne_1100/views`.

Releases 1.0 and 1.1 are still built exactly as before: `make signoff` rebuilds
release 1.0, then the ECO of release 1.1, then the grade, and a clean checkout of
this commit rebuilt the routed DEFs and netlists of both earlier releases bit for
bit. The layout stages and synthesis run at a fixed eight threads whatever
`THREADS` is, so that this holds at any `-j`.

## Release 1.1

Release 1.1 adds one read-only register to each port, LAST_FALLBACK at port
offset 0x0A, which gives the cause of the last fallback step (PORT_CTRL
fallback, a sink failure report or loss of PHY lock), the rate and lanes that it
left, and whether more than one step was taken since the last clear
(`doc/interface.rst`, Port registers). Nothing else at the ports or registers
changes.

It is an ECO on the routed database of release 1.0, not a new layout. The RTL
(`rtl/`), testbench (`tb/`) and flow scripts of release 1.0 are unchanged, so
`make` still rebuilds release 1.0 exactly (the clean run below rebuilt its
routed DEF and netlist bit for bit). The change lives in two patches,
`eco/rtl.patch` and `eco/bench.patch`, which `make` applies to a copy in
`build/eco/src`. The copy is synthesized with the release's settings and proved
equal to the patched RTL, then `flow/eco_cones.py` takes the fan-in cones of
the changed registers from the patched netlist and `flow/eco.tcl` copies them
into `build/flow/10_final.odb`: 277 cells added, 64 dead gates of the old read
mux removed, no released cell moved, 576 nets routed again. The 20 new
registers sit on existing `core_clk` leaves and stay out of the scan chains,
which costs 494 of about 268,000 stuck-at faults (`runs/eco_1.rst`). The ECO
has its own sign-off configuration, `signoff/mayenne_eco1.toml`, with the same
limits, a `[frozen]` table that holds ports, pins, pin order, outline, clock
tree and placement against the release database, and goals on the frozen
figures.

Release 1.1 is commit `b911238`. Its figures come from run release-1.1:
`make signoff THREADS=8` on a clean checkout of that commit, which rebuilt
release 1.0 and the ECO, ran the four-state check, the scan shift simulation
and the target check on both databases, and ended with SIGNOFF PASS for both
`signoff/mayenne.toml` and `signoff/mayenne_eco1.toml`. `make eco-views` and
`make eco-handover` then ran on the same checkout. The verdict lines, target
check, view checksums and handover counts are in `runs/release_1_1.rst`, and
the ECO's own record in `runs/eco_1.rst`.

| target | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| setup, func, SS / FF | met | +82.8 ps / +286.5 ps | +83.8 ps / +286.9 ps | sign-off |
| setup, shift, SS / FF | met | +7125.3 ps / +7606.5 ps | +7125.3 ps / +7606.5 ps | sign-off |
| hold, func and shift, SS / FF | met | +32.8 ps / +10.1 ps | +32.8 ps / +10.1 ps | sign-off |
| output setup at SS, worst port (`ing_ready`) | met within the 450 ps budget | +176.8 ps | +182.7 ps | sign-off |
| core_clk skew outside scheduled offsets | 80 ps | 17.5 ps at SS, 13.9 ps at FF, over 9,112 core sinks | 17.5 ps, 14.2 ps, over 9,092 | target check |
| core_clk insertion delay | 350 ps | 326.6 ps late-derated, 299.4 ps nominal (SS) | 326.5 ps, 299.3 ps | target check |
| routed offsets against plan | within 15 ps | -2.3, +1.1, +5.6 ps at SS | -2.2, +1.1, +5.7 ps | target check |
| hold buffers | 10% of cell area | 8.36% | 8.39% | target check |
| SLVT cells | 35% of cells | 2.50% (1,165 of 46,540) | 2.50% (1,157 of 46,327) | target check |
| static IR drop, VDD / VSS | 2% per rail | 1.46% / 1.76% | 1.46% / 1.76% | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 router violations, 0 judged markers, LVS clean | the same | sign-off |
| die area | at most 33,033 um2 | 33,032 um2 | 33,032 um2 | sign-off goal |
| cells moved (ECO) | 0 | 0 | | sign-off goal on `[frozen]` |
| cells added / removed (ECO) | at most 277 / 116, from the patched cones | 277 / 64 | | sign-off goals on `[frozen]` |
| nets rerouted (ECO) | at most 714, from the patched cones | 576 | | sign-off goal on `[frozen]` |
| no control output unknown after reset | none | none in the four runs | none | four-state check |
| sustained stream throughput | at least 120 Gbps | 120 | 120 | sign-off bench |
| no stream word lost or repeated in fallbacks | none | none, three seeds of both fallback runs on the ECO netlist | none, one seed | handover test |
| coverage, lines / branches | 90% | 99.4% / 98.1% | 99.2% / 97.9% | sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | sign-off |
| cells as placed | about 46,300 | 46,540 | 46,327 | sign-off |

Of the ECO, CI runs only the bench (`make eco-bench`): it applies the two
patches and runs the patched testbench on the patched RTL. The patched
synthesis and its proof, the ECO stage and final views, the four-state check,
the scan shift simulation, the target check and the whole sign-off of the ECO
run only in `make signoff` (the proof, `make eco-equivalence`, ran beside
run release-1.1 on the same checkout and joined `make signoff` after it).
`make eco-views` and `make eco-handover` build the hand-off of release 1.1.

`make signoff` builds and signs off release 1.0 first, exactly as before, and
then the ECO. To build release 1.0 alone, run `make build/flow/10_final.odb`,
then `make xcheck scan-sim check-targets` and `signoff run
signoff/mayenne.toml`; `make views` and `make handover` give its hand-off.
The tag `release-1.0` marks its commit.

## Release 1.0

Release 1.0 is commit `930c2a1`. Its figures come from run release-1.0:
`make signoff THREADS=8` on a clean checkout of that commit, which rebuilt the
block from the RTL to GDS, ran the four-state check, the scan shift simulation
and the target check, and ended with SIGNOFF PASS, as did a run with the
release bars (`--release`) on the same checkout; `make views` and
`make handover` then ran on the same checkout. Sign-off's verdict lines, the
target check's lines, the view checksums, the LEF check, the constraint read-back
and the handover counts are in `runs/release_1_0.rst`, and sign-off's recorded
figures in `runs/signoff.csv`.

## Targets and results of release 1.0

All figures are from run release-1.0 on commit `930c2a1`. Rows marked
"target check" come from `make check-targets` (`scripts/check_targets.tcl`) in
that run, at SS unless they say otherwise. Timing into and out of the SRAMs
rests on the macro's typical-only view with a 10% derate, so those paths are
estimates. The block is one flat level, so there is no hierarchy to time across.

| target | limit | result | source |
|---|---|---|---|
| setup, func, SS / FF | met | +83.8 ps / +286.9 ps | sign-off |
| setup, shift, SS / FF | met | +7125.3 ps / +7606.5 ps | sign-off |
| hold, func, SS / FF | met | +32.8 ps / +10.1 ps | sign-off |
| hold, shift, SS / FF | met | +32.8 ps / +10.1 ps | sign-off |
| core_clk skew outside scheduled offsets | 80 ps | 17.5 ps at SS, 14.2 ps at FF, over all 9,092 core sinks | target check |
| core_clk insertion delay | 350 ps | 326.5 ps at the latest sink with the 5% late derate, 299.3 ps without (SS) | target check |
| scheduled offsets | within ±100 ps | two groups, both planned at 0 ps | `flow/skew_schedule.tcl`, `runs/skew_schedule.rst` |
| routed offsets against plan | within 15 ps | -2.2 ps (decision), +1.1 ps (read pointer), +5.7 ps (SRAM clock pins) at SS; -2.5, +0.7, +3.4 ps at FF | target check |
| hold buffers | 10% of cell area | 8.39% (8,678 cells, 621.0 of 7,403.9 um2) | target check |
| SLVT cells | 35% of cells | 2.50% (1,157 of 46,327) | target check |
| static IR drop, VDD / VSS | 2% per rail | 1.46% / 1.76% | sign-off, with the assumed bump feed in `doc/integration.rst` |
| DRC, LVS | no error beyond a stock block's | 0 router violations, 0 judged DRC markers, LVS clean | sign-off |
| die area (outline of RTL freeze) | at most 33,033 um2 | 33,032 um2 | sign-off goal |
| no control output unknown after reset | none | none in the four runs | four-state check (`make xcheck`) |
| sustained stream throughput | at least 120 Gbps | 120 (`bench_stream_gbps`) | sign-off bench, workload run |
| no stream word lost or repeated across UHBR20 to UHBR13.5 and four to two lanes | none | none on the routed netlist, with a four-to-two lane fallback started by a sink failure report; peak fill 449 and 256 words in those holds | handover test (`make handover`, `runs/handover.rst`) |
| coverage, lines / branches | 90% | 99.2% / 97.9% | sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | sign-off, survivors in `runs/mutants.rst` |
| cells as placed | about 46,300 (corrected from 52,000) | 46,327 | sign-off; see below |

The shift setup row of release 1.0 gave +721.2 ps and +863.9 ps until release
1.1. Those were sign-off's recovery slacks of `lnk1_rst_n` in functional mode,
read from the wrong row of its report; its shift setup slacks are the figures
above, on the 10 ns `scan_clk`.

Sign-off also reports a clock skew figure of 98.5 ps, which its report does not
break down, and a clock latency of 318.8 ps, the mean arrival of `scan_clk` in
shift mode at SS. The specification's measures, skew outside the scheduled
offsets and insertion on `core_clk`, are the target check's.

Outline: die 206.66 x 159.84 um (33,032 um2), core 204.50 x 157.68 um
(32,245 um2), sized at 52% utilization from the first synthesis and 58.3% as
routed. The crossing FIFO depth (`CDC_FIFO_DEPTH`) is 7. The first plan put the
block at about 52,000 cells as placed. With the depth at its largest legal value
and every unit at full function it synthesizes to 33,671 cells and places to
46,327, because a FIFO entry costs about 500 cells rather than 1,300 and the
tree, hold and repair cells came to about 12,700 rather than 14,500. The
planned size in `doc/plan.rst` (Planned size) is corrected to about 46,300.
Nothing was padded or cut.

## RTL freeze

The RTL (`rtl/`, with the simulation models in `sim/`) was frozen at commit
`b4b1f12`. It changed once after that, in commit `a8009a6`, and is frozen again
there: `clock_gate` now instantiates the kit's integrated clock gate
(`ICGx2_ASAP7_75t_L`, test enable on `scan_en`) in place of a latch and an AND
gate that placement could pull apart, repair could resize and the tree builder
did not see as a gate (`runs/clock_gates_insertion.rst`). From here on an RTL
change needs a reason from a report, a review finding or a failing test.

## What is closed and what is open

Closed: the RTL at full size with its testbench (twelve runs, forced underruns
in the steps run), the protocol models (`make model`), constraints for the
functional and shift modes, the floorplan, power grid with the M7 reservation,
scan stitching of twenty chains with their pins at the chain ends, clock trees
with integrated clock gates, routing, GDS, the target check, the hand-off
views with their own checks, the handover test on the routed netlist, and the
whole sign-off run from a clean checkout, which passed for release 1.0 and for
the ECO of release 1.1. Every review finding of `doc/design_review.rst` has its
test or run. The views' functional setup at SS read 5.6 ps below sign-off's in
release 1.0 because their constraint writer read the SPEF after the SDC, and so
took its port reference register from a clock tree without wires; that is
fixed, and the 3.0 ps that remain come from the two timers and extractions
(`runs/views_setup_difference.rst`). Sign-off's figure is the one to trust.

Open, and noticed:

- Release 1.2 is not signed off: the locked testbench's three fallback runs
  fail at 909 ps because its sources run at 33 Gbps there, and coverage, mutants
  and gate simulation stand open with them (`signoff/pending`). The design passes
  those runs with the sources paced in time, which is a diagnosis beside the
  locked runs, not a replacement for them.
- Releases 1.0 and 1.1 offset no skew group; the read decision stays at 0 ps
  there, because no placed path needs it (`runs/skew_schedule.rst`). Release 1.2
  offsets one late group. A second early stage for the decision was not tried.
- The latest sink of release 1.2 is 341.1 ps against the 350 ps insertion limit.
  Between layouts that differ only in skew groups or hold repair, the tree
  builder's mean insertion moved between 261 and 333 ps, one level more or less,
  and the cause was not found (`runs/grade_1100.rst`).
- The grade's router pads endpoints that meet hold narrowly at global route, and
  put one delay cell back at an SRAM address pin on the worst path into the SRAMs
  (78 ps at SS, with 87.6 ps of slack left).
- The grade's power and IR drop come from the workload run with 33 Gbps streams,
  so they are high by up to that share of the cells' power.
- The grade's shift mode bounds the functional inputs as held pins; the block's
  shift mode still times them against `scan_clk`.
- The IR drop rests on an assumed bump feed (`doc/integration.rst`, Supply
  feed), not the chip's.
- The DRC deck judged the windows that the sign-off command draws, not the
  whole die.
- Most hold cells on scan inputs (4,376 of 5,432) sit before FIFO entry flops,
  where each hop crosses two clock gate subtrees (`runs/scan_pins.rst`). An
  order of each chain by clock gate was not tried.
- Five mutants survive (`runs/mutants.rst`), the same five in release 1.1:
  four change no output in any run, one adds a few cycles after a core reset.
- The 20 registers that release 1.1 adds are outside the scan chains, so 494
  stuck-at faults are observed only through them, and no ATPG has run on
  either release (`runs/eco_1.rst`, Scan). Release 1.2, laid out afresh, has
  them on its chains (10,750 scan flops).
- The testbench of release 1.1 cannot tell the priority of a PORT_CTRL fallback
  over a waiting failure event, because the two never wait together at the
  ports; a fault that swaps them passes. One of its sweep checks was calibrated
  after the patched sequencer had been read for a fault test
  (`runs/eco_1.rst`).
- The handover test runs cells without delays. Its three seeds move the link
  clocks' phase and the first step's start, not the traffic.
- The UHBR13.5 to UHBR10 fallback at 30 Gbps holds the stream for up to 2,060
  of the 2,060 ns budget (seeds 1 and 3 of the handover test on the netlist of
  release 1.1), with a peak fill of 486 of 512 words: met, at the limit of the
  budget but with 26 words left in the buffer.
- The hand-off constraints read back output ports up to 65.6 ps more
  pessimistic than the routed session in shift mode at SS (allowed 75.3 ps),
  and 36.0 ps in functional mode, because a resolved number cannot carry
  reconvergence credit.
- The requested change from UHBR20 x4 to UHBR10 x4 that precedes the lane
  fallback holds the stream up to 905 ns against a nominal 896 ns budget,
  within the testbench's allowance of 922 ns.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench with
coverage and mutants, the bench of release 1.1 (the patched testbench on the
patched RTL), the four-state check of the RTL with its fault cases and
the testbench fault case, synthesis and the flow through global placement and
scan stitching with its constraint and supply checks, equivalence of the
stitched netlist with the RTL, sign-off's early checks, the floorplan and chain
check with its fault cases, the scan shift simulation with its fault case, the
flow on through the clock tree and routing to the target check with its fault
cases, the hand-off views with the LEF check and the constraint read-back and
their fault cases, the handover test with its fault cases, and of the 1.1 GHz
grade its bench, its flow through stitching with the constraint checks, sign-off's
early checks and the floorplan check. It took 26 minutes on a clean checkout of commit
`83499a3` with an empty HOME (23 of 23 steps), beside a sign-off run.

`make signoff` rebuilds the block from the RTL to GDS and runs the four-state
check, the scan shift simulation, the target check and the whole sign-off,
then does the same for the ECO of release 1.1 (patched synthesis, ECO stage,
final views, then `signoff/mayenne_eco1.toml`) and for the 1.1 GHz grade
(`signoff/mayenne_1100.toml`). It took 90 minutes with `THREADS=8`.
`make views` writes the hand-off views into `build/views`: GDS, abstract LEF,
timing models and stand-alone constraints for each mode at SS and FF, netlist,
SPEF, the skew schedule with its achieved offsets and a checksum list.
`make handover` runs the two fallback runs on the routed netlist.
`make eco-views` and `make eco-handover` do the same for release 1.1, into
`build/eco/views`, and run the handover test with seeds 1, 2 and 3.
`make model` runs the protocol models (Debian package `rumur`). `make picture`
redraws `doc/layout.png` and `runs/routed_metal.png` from the routed DEF.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives their versions and the step each one runs), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and
Verilator.
