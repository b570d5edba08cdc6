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

Figures come from the whole sign-off run on the sources of commit `e28cb42`
(its testbench differs from that commit by one comment line), recorded in
`runs/signoff.csv`, unless the row says otherwise. That run ended with
SIGNOFF PASS. Timing into and out of the SRAMs rests on the macro's typical-only
view with a 10% derate, so those paths are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup, func, SS / FF | met | +94.9 ps / +301.2 ps | sign-off |
| setup, shift, SS / FF | met | +811.8 ps / +906.3 ps | sign-off |
| hold, func, SS / FF | met | +34.3 ps / +11.7 ps | sign-off |
| hold, shift, SS / FF | met | +34.3 ps / +10.0 ps | sign-off |
| core_clk skew outside scheduled offsets | 80 ps | 62.7 ps by sign-off's clock skew figure, but 191.4 ps between the earliest and latest core sink in the flow's latency report (run route-scanclk) | open: the measure that the limit means is not settled |
| core_clk insertion delay | 350 ps | 313.8 ps mean at SS | sign-off; latest register about 361 ps with the 5% late derate (run route-scanclk), see below |
| scheduled offsets | within ±100 ps | one group, planned at 0 ps | `flow/skew_schedule.tcl`, `runs/skew_schedule.rst` |
| routed offsets against plan | within 15 ps | -0.6 ps (decision), +2.6 ps (read pointer), +9.1 ps (SRAM clocks) at SS | flow report of run route-scanclk |
| hold buffers | 10% of cell area | 6.5% (5,582 buffers, 464.8 um2) | flow count, run route-scanclk |
| SLVT cells | 35% of cells | 2.4% | flow count, run route-scanclk |
| static IR drop, VDD / VSS | 2% per rail | 1.57% / 1.76% | sign-off, with the assumed bump feed below |
| DRC, LVS | no error beyond a stock block's | 0 router violations, 0 judged DRC markers, 0 opens, 0 shorts | sign-off |
| sustained stream throughput | at least 120 Gbps | 120 (`FIGURE stream_gbps`) | testbench workload run |
| no stream word lost or repeated across UHBR20 to UHBR13.5 and four to two lanes | none | none; peak fill 451 and 434 of 512 words | testbench fallback runs |
| coverage, lines / branches | 90% | 99.1% / 97.8% | sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 | sign-off |
| cells as placed | about 52,000 | 43,708 | sign-off; see below |

Outline: die 206.66 x 159.84 um (33,032 um2), core 204.50 x 157.68 um
(32,245 um2), sized at 52% utilization from the first synthesis and 57.7% as
routed. The crossing FIFO depth (`CDC_FIFO_DEPTH`) is 7.

## What is closed and what is open

Closed: the RTL at full size with its testbench (twelve runs), the protocol
models (`make model`), constraints for the functional and shift modes, the
floorplan, power grid with the M7 reservation, scan stitching of twenty chains,
clock trees, routing, GDS and the whole sign-off run, which passed.

Open:

- The block places 43,708 cells, 16% short of the planned 52,000, with the
  sizing parameter at its largest legal value (7). A FIFO entry costs about 500
  cells over both ports rather than the 1,300 of the plan (`runs/fifo_depth.rst`).
  Nothing was padded.
- The skew schedule's one group (pacing accumulators and share registers) is
  planned at 0 ps, not the plan's 60 ps early, because no placed path needs it
  and a -30 ps trial cost setup slack and 159 hold buffers
  (`runs/skew_schedule.rst`).
- Skew: sign-off's clock skew figure (62.7 ps) is within 80 ps, but the
  flow's latency report of the routed tree spans 168.8 to 360.1 ps over all
  core sinks (the earliest a read capture register, the latest a re-pacer
  register), 191.4 ps. Until the project's own check settles which measure the
  limit means, the skew target is open.
- Insertion delay: the mean at SS is 313.8 ps; the latest register with the 5%
  late derate reaches about 361 ps and the SRAM clock pins about 390 ps in the
  tree report. Which of these the 350 ps target means is not settled in the
  specification, so the target is listed as met only for the mean.
- The IR drop rests on an assumed bump plan (16 um pads, 50 um apart per rail,
  in `signoff/mayenne.toml`), not the chip's.
- The DRC deck ran on 68 of the die's 336 windows, as the sign-off command draws
  them.
- Skew outside the offsets, offsets against plan, hold-buffer area and SLVT
  share are counted in the flow's own reports of run route-scanclk; the
  project's script that holds them to their limits is not written yet.
- A `make signoff` from a clean checkout has not been repeated on the last
  commit; the passing run was made on the build folder of the same sources.

The block is therefore not yet signed off from a clean checkout.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench with
coverage and mutants, the four-state check of the RTL, synthesis and the flow
through global placement and scan stitching with its constraint and supply
checks, equivalence of the stitched netlist with the RTL, sign-off's early
checks, the floorplan and chain check with its fault cases, and the scan shift
simulation with its fault case. It takes about 20 minutes.

`make signoff` rebuilds the block from the RTL to GDS and runs the whole
sign-off, the X check and the scan shift simulation. `make model` runs the
protocol models (Debian package `rumur`). `make picture` redraws
`doc/layout.png` from the routed DEF.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives their versions and the step each one runs), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and
Verilator.
