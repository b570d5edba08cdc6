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

![Placed and routed block: cells coloured by unit, the SRAM row along the north edge, the framers at the east edge](doc/layout.png)

The specification is in `doc/` (`plan.rst` for the design with its floorplan and
clocking, `interface.rst` for everything seen at the ports and registers,
`integration.rst` for chip integration, `design_review.rst` for the review
findings). Run records are in `runs/`, with the routed metal in
`runs/routed_metal.png`.

## Release 1.0

Release 1.0 is commit `930c2a1`. Its figures come from run release-1.0:
`make signoff THREADS=8` on a clean checkout of that commit, which rebuilt the
block from the RTL to GDS, ran the four-state check, the scan shift simulation
and the target check, and ended with SIGNOFF PASS, as did a run with the
release bars (`--release`) on the same checkout; `make views` and
`make handover` then ran on the same checkout. Sign-off's verdict lines, the
target check's lines, the view checksums, the LEF check, the constraint read-back
and the handover counts are in `runs/release_1_0.rst`, and sign-off's recorded
figures in `runs/signoff.csv`. The commits after it change only the records
and documents.

## Targets and results

All figures are from run release-1.0 on commit `930c2a1`. Rows marked
"target check" come from `make check-targets` (`scripts/check_targets.tcl`) in
that run, at SS unless they say otherwise. Timing into and out of the SRAMs
rests on the macro's typical-only view with a 10% derate, so those paths are
estimates. The block is one flat level, so there is no hierarchy to time across.

| target | limit | result | source |
|---|---|---|---|
| setup, func, SS / FF | met | +83.8 ps / +286.9 ps | sign-off |
| setup, shift, SS / FF | met | +721.2 ps / +863.9 ps | sign-off |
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
whole sign-off run from a clean checkout, which passed. Every review finding of
`doc/design_review.rst` has its test or run.

Open, and noticed:

- No skew group is offset. The schedule holds the read decision at 0 ps rather
  than the plan's up to 60 ps early, because no placed path needs it and a
  -30 ps trial cost setup slack and hold buffers (`runs/skew_schedule.rst`).
  The tap mechanism in `flow/cts.tcl` is therefore not exercised.
- The IR drop rests on an assumed bump feed (`doc/integration.rst`, Supply
  feed), not the chip's.
- The DRC deck judged the windows that the sign-off command draws, not the
  whole die.
- Most hold cells on scan inputs (4,376 of 5,432) sit before FIFO entry flops,
  where each hop crosses two clock gate subtrees (`runs/scan_pins.rst`). An
  order of each chain by clock gate was not tried.
- Five mutants survive (`runs/mutants.rst`): four change no output in any run,
  one adds a few cycles after a core reset.
- The handover test's fallbacks start from a sink failure report (UHBR20 to
  UHBR13.5, and UHBR10 four to two lanes) or a loss of lock (UHBR13.5 to
  UHBR10), but its runs use one seed and cells without delays.
- The UHBR13.5 to UHBR10 fallback at 30 Gbps holds the stream for 2,051 of the
  2,060 ns budget, with a peak fill of 483 of 512 words: met, with little
  margin.
- The hand-off constraints read back output ports up to 61.0 ps more
  pessimistic than the routed session in shift mode (29.0 ps in functional
  mode), because a resolved number cannot carry reconvergence credit. The
  session that writes them reads functional setup at SS as +78.2 ps, 5.6 ps
  below sign-off's +83.8 ps.
- The requested change from UHBR20 x4 to UHBR10 x4 that precedes the lane
  fallback holds the stream 905 ns against a nominal 896 ns budget, within
  the testbench's allowance of 922 ns.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench with
coverage and mutants, the four-state check of the RTL with its fault cases and
the testbench fault case, synthesis and the flow through global placement and
scan stitching with its constraint and supply checks, equivalence of the
stitched netlist with the RTL, sign-off's early checks, the floorplan and chain
check with its fault cases, the scan shift simulation with its fault case, the
flow on through the clock tree and routing to the target check with its fault
cases, the hand-off views with the LEF check and the constraint read-back and
their fault cases, and the handover test with its fault cases. It took
17 minutes on a clean checkout of commit `39f0d74`, with an empty HOME,
and 24 minutes on commit `7ff0caa` beside a sign-off run.

`make signoff` rebuilds the block from the RTL to GDS and runs the four-state
check, the scan shift simulation, the target check and the whole sign-off.
`make views` writes the hand-off views into `build/views`: GDS, abstract LEF,
timing models and stand-alone constraints for each mode at SS and FF, netlist,
SPEF, the skew schedule with its achieved offsets and a checksum list.
`make handover` runs the two fallback runs on the routed netlist.
`make model` runs the protocol models (Debian package `rumur`). `make picture`
redraws `doc/layout.png` and `runs/routed_metal.png` from the routed DEF.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives their versions and the step each one runs), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and
Verilator.
