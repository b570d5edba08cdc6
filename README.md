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

![Routed layout: the SRAM row along the north edge, signal metal M2 to M7](doc/layout.png)

The specification is in `doc/` (`plan.rst` for the design with its floorplan and
clocking, `interface.rst` for everything seen at the ports and registers,
`integration.rst` for chip integration, `design_review.rst` for the review
findings). Run records are in `runs/`.

## Targets and results

Figures come from the whole sign-off run (`make signoff THREADS=8`) on a clean
checkout of commit `b4b1f12`, run release-b4b1f12 in `runs/table.rst`, which
ended with SIGNOFF PASS, as did a run with the release bars (`--release`) on the
same checkout; sign-off's figures are in `runs/signoff.csv` and its
verdict lines in `runs/release_signoff.rst`. Rows
marked "target check" come from `make check-targets` (`scripts/check_targets.tcl`)
in the same run, at SS unless they say otherwise. Timing into and out of the
SRAMs rests on the macro's typical-only view with a 10% derate, so those paths
are estimates. The block is one flat level, so there is no hierarchy to time
across.

| target | limit | result | source |
|---|---|---|---|
| setup, func, SS / FF | met | +94.9 ps / +301.2 ps | sign-off |
| setup, shift, SS / FF | met | +811.8 ps / +906.3 ps | sign-off |
| hold, func, SS / FF | met | +34.3 ps / +11.7 ps | sign-off |
| hold, shift, SS / FF | met | +34.3 ps / +10.0 ps | sign-off |
| core_clk skew outside scheduled offsets | 80 ps | 21.6 ps at SS, 17.4 ps at FF, over all 9,092 core sinks | target check; sign-off's clock skew figure reads 62.7 ps |
| core_clk insertion delay | 350 ps | 331.9 ps at the latest sink, 319.4 ps mean (SS) | target check, midway between early and late arrival; with the 5% late derate the latest sink is clocked at 360.1 ps |
| scheduled offsets | within ±100 ps | two groups, both planned at 0 ps | `flow/skew_schedule.tcl`, `runs/skew_schedule.rst` |
| routed offsets against plan | within 15 ps | -2.0 ps (decision), +0.8 ps (read pointer), +7.7 ps (SRAM clock pins) at SS; -2.6, +2.2, +4.8 ps at FF | target check |
| hold buffers | 10% of cell area | 6.47% (5,582 buffers, 464.8 of 7,179.0 um2) | target check |
| SLVT cells | 35% of cells | 2.37% (1,027 of 43,295) | target check |
| static IR drop, VDD / VSS | 2% per rail | 1.57% / 1.76% | sign-off, with the assumed bump feed below |
| DRC, LVS | no error beyond a stock block's | 0 router violations, 0 judged DRC markers, 0 opens, 0 shorts | sign-off |
| no control output unknown after reset | none | none in the twelve runs | four-state check (`make xcheck`) |
| sustained stream throughput | at least 120 Gbps | 120 (`bench_stream_gbps`) | sign-off bench, workload run |
| no stream word lost or repeated across UHBR20 to UHBR13.5 and four to two lanes | none | none; peak fill 451 and 434 of 512 words | testbench fallback runs |
| coverage, lines / branches | 90% | 99.2% / 97.9% | sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 | sign-off |
| cells as placed | about 52,000 | 43,295 | sign-off; see below |

Outline: die 206.66 x 159.84 um (33,032 um2), core 204.50 x 157.68 um
(32,245 um2), sized at 52% utilization from the first synthesis and 57.6% as
routed (target check: cells, taps and SRAMs over the core). The crossing FIFO
depth (`CDC_FIFO_DEPTH`) is 7.

## RTL freeze

The RTL (`rtl/`, with the SRAM model in `sim/`) is frozen at commit `b4b1f12`;
it has not changed since commit `e07c522`. From here on an RTL change needs a
reason from a report, a review finding or a failing test.

## What is closed and what is open

Closed: the RTL at full size with its testbench (twelve runs), the protocol
models (`make model`), constraints for the functional and shift modes, the
floorplan, power grid with the M7 reservation, scan stitching of twenty chains,
clock trees, routing, GDS, the hand-off views (`make views`), the target check
and the whole sign-off run from a clean checkout, which passed.

Open:

- The block places 43,295 cells, 17% short of the planned 52,000, with the
  sizing parameter at its largest legal value (7). A FIFO entry costs about 500
  cells over both ports rather than the 1,300 of the plan (`runs/fifo_depth.rst`).
  Nothing was padded. It stands as a row in `signoff/pending`.
- The skew schedule's groups are planned at 0 ps, not the plan's 60 ps early
  for the read decision, because no placed path needs it and a -30 ps trial
  cost setup slack and 159 hold buffers (`runs/skew_schedule.rst`). The
  tap-nearer-the-root mechanism in `flow/cts.tcl` is therefore not exercised by
  the routed design.
- Insertion delay is held to 350 ps as the tree's own delay, midway between
  early and late arrival; with the 5% late derate the latest register is
  clocked at 360.1 ps at SS (`runs/clock_targets.rst`).
- The IR drop rests on an assumed bump plan (16 um pads, 50 um apart per rail,
  in `signoff/mayenne.toml`), not the chip's.
- The DRC deck ran on 68 of the die's 336 windows, as the sign-off command draws
  them.
- The Liberty views of `make views` are timed in the functional mode only; the
  scan ports carry no arcs in them.
- Review finding R2 asks for a testbench run with forced crossing-FIFO
  underruns in four-lane data mode. That run is not written yet; the four-lane
  fallback runs and the pipeline model cover the rest of R2
  (`doc/design_review.rst`).
- The UHBR13.5 to UHBR10 fallback at 30 Gbps holds the stream for 2,049 of the
  2,060 ns budget, with a peak fill of 480 of 512 words: met, with little
  margin.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench with
coverage and mutants, the four-state check of the RTL, synthesis and the flow
through global placement and scan stitching with its constraint and supply
checks, equivalence of the stitched netlist with the RTL, sign-off's early
checks, the floorplan and chain check with its fault cases, the scan shift
simulation with its fault case, and the flow on through the clock tree and
routing to the target check with its fault cases. It took 17 minutes on a clean
checkout of commit `b4b1f12`.

`make signoff` rebuilds the block from the RTL to GDS and runs the four-state
check, the scan shift simulation, the target check and the whole sign-off.
`make views` writes the hand-off views into `build/views`: GDS, abstract LEF,
Liberty at SS and FF, netlist, SPEF, the constraints of both modes and the skew
schedule with its achieved offsets. `make model` runs the
protocol models (Debian package `rumur`). `make picture` redraws
`doc/layout.png` from the routed DEF.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives their versions and the step each one runs), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and
Verilator.
