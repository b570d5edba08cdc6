# Mayenne-LTC

Mayenne-LTC is the downstream link-training, rate-fallback and stream re-pacing block of a
DisplayPort 2.1 MST hub. It takes up to four 30 Gbps streams from the hub's MST demux as 128-bit
words, buffers each in SRAM and re-paces them into the 64-slot transport packets of two ports. Each
port drives four 66-bit 128b/132b lanes on its own link clock, trains at UHBR10 to UHBR20, and falls
back in rate or lane count without losing or repeating a stream word. The block is one flat level in
ASAP7 at 1.0 GHz, with two asynchronous link clocks and a scan shift mode.

A new chip takes release 1.9 (`mayenne_eco4`) for eight 256x128 SRAMs at 1.0 GHz, and release 1.8
(`mayenne_eco3`) for four 256x256 SRAMs, signed off at 1.1 GHz. Release 1.9 is release 1.5
(`mayenne_eco2`) and release 1.8 is release 1.7 (`mayenne_wide_1100`), each with the same two faults
of the RTL repaired. Releases 1.0 to 1.7 carry both faults and are kept only so that they rebuild,
not for a new chip, and no release with the repairs runs eight 256x128 SRAMs at 1.1 GHz. Releases
1.0 to 1.9 are signed off by their release runs, the newest on commit `2edabf5`. The specification
is in `doc/` and the run records in `runs/`.

![Placed and routed block: cells coloured by unit, the SRAM row along the north edge, the framers at the east edge](doc/layout.png)

## Targets and results

| target | limit | 1.0, 1000 ps, `930c2a1` | 1.1, 1000 ps, `b911238` | 1.2.1, 909 ps, `317eff4` | 1.3, 1000 ps, `5d39b13` | 1.4, 1000 ps, `3cfb425` | 1.5, 1000 ps, `8fd2681` | 1.6, 1000 ps, `7fd1e50` | 1.7, 909 ps, `d0f62bb` | 1.8, 909 ps, `ecf2ace` | 1.9, 1000 ps, `2edabf5` |
|---|---|---|---|---|---|---|---|---|---|---|---|
| setup, func, SS / FF, ps | met | +83.8 / +286.9 | +82.8 / +286.5 | +76.0 / +226.2 | +64.2 / +279.5 | +68.1 / +281.0 | +68.7 / +280.9 | +122.3 / +303.8 | +61.5 / +230.4 | +42.7 / +214.4 | +74.8 / +291.0 |
| setup, shift, SS / FF, ps | met | +7125.3 / +7606.5 | +7125.3 / +7606.5 | +604.4 / +736.0 | +7096.2 / +7596.6 | +7172.3 / +7624.1 | +7172.3 / +7624.1 | +7223.8 / +7535.3 | +7259.7 / +7658.5 | +7287.4 / +7666.5 | +7256.7 / +7660.8 |
| hold, func and shift, SS / FF, ps | met | +32.8 / +10.1 | +32.8 / +10.1 | +26.4 / +9.2 | +35.2 / +12.3 | +38.2 / +13.3 | +38.2 / +13.3 | +45.6 / +14.4 | +47.3 / +15.0 | +45.3 / +16.3 | +43.5 / +12.9 |
| `core_clk` skew outside offsets, SS / FF, ps | 80 | 17.5 / 14.2 | 17.5 / 13.9 | 15.4 / 15.2 | 19.2 / 19.3 | 19.5 / 15.6 | 19.5 / 15.6 | 19.2 / 13.7 | 13.9 / 13.6 | 17.4 / 16.1 | 22.8 / 21.9 |
| `core_clk` insertion, SS, with / without 5% late derate, ps | 350 | 326.5 / 299.3 | 326.6 / 299.4 | 341.1 / 313.1 | 330.2 / 300.9 | 337.6 / 309.1 | 337.6 / 309.1 | 308.2 / 281.5 | 308.3 / 280.0 | 311.1 / 282.5 | 331.0 / 301.2 |
| scheduled offsets, ps | ±100 | 0 | 0 | +20 / +11 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| routed offset, decision group, SS / FF, ps | plan ±15 | -2.2 / -2.5 | -2.3 / -2.5 | -1.6 / -3.8 | +1.4 / -1.4 | +0.0 / -0.9 | +0.0 / -0.9 | +0.8 / -0.7 | +0.5 / -0.1 | +0.8 / -1.8 | +0.7 / +0.4 |
| routed offset, read pointer or late group, SS / FF, ps | plan ±15 | +1.1 / +0.7 | +1.1 / +0.7 | +21.0 / +9.6 | +5.6 / +4.1 | +5.6 / +3.0 | +5.6 / +3.0 | +0.4 / -1.5 | +1.6 / -0.7 | -1.3 / -1.7 | -0.5 / -0.6 |
| routed offset, SRAM clock pins, SS / FF, ps | plan ±15 | +5.7 / +3.4 | +5.6 / +3.4 | +4.3 / +0.9 | +0.2 / -3.9 | +2.5 / -3.1 | +2.5 / -3.1 | +4.5 / -3.4 | -2.6 / -6.6 | -1.1 / -6.2 | -0.5 / -4.8 |
| hold buffers, share of cell area | 10% | 8.39% | 8.36% | 7.12% | 8.59% | 4.43% | 4.43% | 4.27% | 4.76% | 4.10% | 5.48% |
| SLVT cells | 35% | 2.50% | 2.50% | 2.70% | 3.05% | 4.44% | 4.44% | 4.15% | 2.26% | 3.73% | 2.07% |
| static IR drop, VDD / VSS | 2% per rail | 1.46% / 1.76% | 1.46% / 1.76% | 1.53% / 1.72% | 1.24% / 1.30% | 1.12% / 1.33% | 1.12% / 1.33% | 1.18% / 1.34% | 1.18% / 1.28% | 1.18% / 1.28% | 1.12% / 1.26% |
| power on the workload, TT, mW | 55.0 from 1.3 | n/a | 68.9 | 71.5 | 49.4 | 49.6 | 49.6 | 48.0 | 48.5 | 48.6 | 49.5 |
| router violations / DRC markers / LVS | as a stock block | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean | 0 / 0 / clean |
| die area, um2 | 33,033, 28,000 from 1.4 | 33,032 | 33,032 | 33,032 | 33,032 | 27,824 | 27,824 | 27,824 | 27,824 | 27,824 | 27,824 |
| LEF byte-equal to | the release replaced | n/a | n/a | 1.1 | 1.1 | none | 1.4 | 1.5 | 1.6 | 1.7 | 1.5 |
| control outputs unknown after reset | none | none | none | none | none | none | none | none | none | none | none |
| sustained stream throughput, Gbps | 120 | 120 | 120 | 120 | 120 | 120 | 120 | 120 | 120 | 120 | 120 |
| testbench runs at the release's period | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| stream words lost or repeated in fallbacks | none | none | none | none | none | none | none | none | none | none | none |
| coverage, lines / branches | 90% | 99.2% / 97.9% | 99.4% / 98.1% | 99.6% / 98.3% | 99.4% / 98.1% | 99.4% / 98.1% | 99.4% / 98.1% | 99.5% / 98.2% | 99.5% / 98.2% | 99.5% / 98.2% | 99.4% / 98.1% |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 17 of 20 | 26 of 30 / 17 of 20 | 26 of 30 / 18 of 20 | 27 of 30 / 18 of 20 |
| cells as placed | about 46,300, 40,800 from 1.4, 43,100 in 1.6 | 46,327 | 46,540 | 44,589 | 45,546 | 40,319 | 40,337 | 42,872 | 43,504 | 44,143 | 41,466 |
| cells added / removed / resized / moved | none in metal alone | n/a | 277 / 64 / 0 / 0 | n/a | n/a | n/a | 0 / 0 / 0 / 0 | n/a | n/a | n/a | n/a |
| nets rerouted on the routed release |  | n/a | 576 | n/a | n/a | n/a | 38 | n/a | n/a | n/a | n/a |

Each column is run release-N, `make signoff` on a clean checkout of the commit in its header
(`runs/release_1_0.rst` to `runs/release_1_9.rst`), at `THREADS=8` up to 1.7 and `THREADS=14` for 1.8.
Run release-1.9 signed off release 1.0 in the recipe at `THREADS=8` and the other nine levels with
the recipe's own commands in two lanes at seven jobs. The layouts of 1.8 and 1.9 are bit for bit
those of runs eco3-record and eco4-record (`runs/eco3.rst`, `runs/eco4.rst`). Clock and cell rows come
from `make check-targets` at SS unless marked, the rest from sign-off, the four-state check and the handover
test. An n/a is a figure that the release's own table did not give. Release 1.2.1 schedules its short
paths into the SRAM pins late, and its shift setup is that of the functional inputs against their 909
ps bound. Release 1.7 runs release 1.6's testbench with one stimulus race mended (review R51), and
releases 1.8 and 1.9 add phases for their two repairs to two of their runs. From release 1.8 the target check
counts the SRAM hold pass's delay cells as hold buffers. The row gives releases 1.2.1 and 1.7 by that
count, on their layouts rebuilt bit for bit in run release-1.8 (they had reported 7.11% and 4.51%, with
15 and 315 such cells). From release 1.4 the cell figures leave out the spare cells that are not used.
SRAM paths rest on a typical-only model with a 10% derate, so they are estimates.

## Building and signing off

| release | level | target prefix | sign-off | for a new chip |
|---|---|---|---|---|
| 1.0 | `mayenne` | none | `signoff run signoff/mayenne.toml` | no: carries both faults, kept to rebuild |
| 1.1 (ECO) | `mayenne` | `eco-` | `signoff run signoff/mayenne_eco1.toml` | no: carries both faults, kept to rebuild |
| 1.2.1 (grade) | `mayenne_1100` | `grade-` | `signoff run signoff/mayenne_1100.toml` | no: carries both faults, kept to rebuild |
| 1.3 (power recovery) | `mayenne_lp` | `lp-` | `signoff run signoff/mayenne_lp.toml` | no: carries both faults, kept to rebuild |
| 1.4 (compact) | `mayenne_compact` | `compact-` | `signoff run signoff/mayenne_compact.toml` | no: carries both faults, kept to rebuild |
| 1.5 (metal-only change) | `mayenne_eco2` | `eco2-` | `signoff run signoff/mayenne_eco2.toml` | no: carries both faults, kept to rebuild |
| 1.6 (256x256 SRAMs) | `mayenne_wide` | `wide-` | `signoff run signoff/mayenne_wide.toml` | no: carries both faults, kept to rebuild |
| 1.7 (grade of 1.6) | `mayenne_wide_1100` | `wide-grade-` | `signoff run signoff/mayenne_wide_1100.toml` | no: carries both faults, kept to rebuild |
| 1.8 (RTL repairs on 1.7) | `mayenne_eco3` | `eco3-` | `signoff run signoff/mayenne_eco3.toml` | yes, for four 256x256 SRAMs (signed off at 1.1 GHz) |
| 1.9 (RTL repairs on 1.5) | `mayenne_eco4` | `eco4-` | `signoff run signoff/mayenne_eco4.toml` | yes, for eight 256x128 SRAMs at 1.0 GHz |

A level's make targets are its prefix followed by `bench`, `flow`, `xcheck`, `equivalence`,
`scan-sim`, `check-targets`, `views` and `handover` (for example `make wide-grade-flow`). The block
is built by `make build/flow/10_final.odb`, and releases 1.5 to 1.9 add `check-floorplan`.

`make signoff` builds every level from a clean checkout to GDS and signs each of them off, with
their checks. It needs about 32 GB of free disk (run release-1.9 grew its build folder to 32,122 MiB
with all ten levels and the views and handover test of release 1.9), and it stops at its start when
less than 38 GB is free (`make disk-check`). The layout stages always run at eight threads, and
`THREADS` sets the jobs of sign-off and the simulator. In run release-1.9, building all ten levels
to GDS took 41 minutes, release 1.0's checks and sign-off at `THREADS=8` 27 minutes, and each other
level's, two at a time at seven jobs, 28 to 40 minutes. The build notes of each release, its fault
cases and its pictures are in `doc/release_notes.rst`.

## Continuous integration

The test command is `bash .ci/run`, which runs `make ci`. It took 15 minutes (890 s) on a clean
checkout of commit `c0aca1f` with an empty HOME, with the machine otherwise idle, 59 of 59 steps
passing. Its lanes run side by side: the benches with coverage and mutants, the four-state
check, the mutant proofs, the disk check's fault case, release 1.8's runs on release 1.7's RTL and
release 1.9's on release 1.5's, and every level's synthesis and flow through placement with
sign-off's early checks and the constraint, floorplan and scan checks, each check with its fault
cases. Only the block is routed,
for its target check, views and handover test. The rest runs in `make signoff` or by hand.

## Open, and noticed

What the releases closed is in `doc/release_notes.rst`. Still open:

- Run release-1.9 stopped `make signoff` after release 1.0's sign-off and ran the recipe's remaining steps, with its commands, in two lanes, since one level at a time would have taken about four and a half hours (`runs/release_1_9.rst`). The recipe itself has not run to its end in one piece with ten levels.
- Releases 1.0 to 1.7 carry the two faults that releases 1.8 and 1.9 repair: a short port or core reset can skip the recovery CDS burst, and a lock lost between the resume and data mode is dropped (R52, R53). Their FIFO pointer assertions also fail on a link reset of two edges (`runs/eco3.rst`, `runs/eco4.rst`). They are kept only so that they rebuild, and no repaired release runs eight 256x128 SRAMs at 1.1 GHz.
- Release 1.9 pads 1,895 hold buffers on global routes against release 1.4's 622, for a share of 5.48% against 4.43% (`runs/eco4.rst`).
- Release 1.8's path into one SRAM address pin has a hold cell at the pin again, at +96.8 ps against release 1.7's +48.3 ps budget (`runs/eco3.rst`).
- Releases 1.6 to 1.8 write a slow stream's even words alone before their pair, one SRAM write per word. Writing only for a caught-up reader was not tried, as power is within its bar (`runs/wide.rst`).
- Releases 1.7 and 1.8 run release 1.6's testbench with a stimulus race mended (R51). Release 1.6 keeps its own, where the race did not show at 1.0 GHz (`doc/design_review.rst`).
- The worst setup path of releases 1.7 and 1.8 is an input through hold cells that shift mode asks for, as they keep release 1.6's shift constraints (`runs/wide_grade.rst`, `runs/eco3.rst`).
- Release 1.6's sign-off bench uses sign-off's model of the macro, and only the other runs use the project's stricter one (`doc/release_notes.rst`).
- Sign-off's mutants keep the owed flag's reset value alive on releases 1.6 to 1.8. `make wide-mutants` kills it, and of its four survivors three are proved equal at the channel's outputs, with that one shown invisible there. Where `rd_data` goes was read, not proved. `make eco2-mutants` keeps three (`runs/mutants.rst`).
- Release 1.6's floorplan trials stopped at global route (`runs/wide.rst`).
- Power is judged on the workload alone, not in fallbacks or with streams stopped (`runs/power_recovery.rst`).
- Release 1.4 doubled its scan wire, and 526 scan hops still cross two gates' branches (`runs/compact.rst`, `runs/shift_hold_gates.rst`).
- The ECO stages of releases 1.3 and 1.4 changed nothing (`runs/power_recovery.rst`). Releases 1.0 to 1.3 have no spare cells.
- Release 1.5's new register is off the chains (44 faults, no ATPG) (`runs/eco_2.rst`).
- Release 1.5's equivalence is proved in two steps (`runs/eco_2.rst`).
- Release 1.5's new sink moved a port budget's reference register (`runs/eco_2.rst`).
- Release 1.4's floorplan trials were judged without sign-off, and some channel 2 nets cross the SRAMs (`runs/compact.rst`, R30).
- Release 1.3's early enable option is no longer at hand (`runs/power_recovery.rst`).
- Only release 1.2.1 offsets a skew group, and a second early stage was not tried (`runs/grade_1100.rst`).
- In release 1.2.1 a tree within the stage's budget can still miss 350 ps (`runs/grade_tree_stage.rst`).
- Release 1.2.1's worst path into the SRAMs keeps a delay cell at an address pin (`doc/plan.rst`).
- Sign-off adds 4 mW to each SRAM but charges nothing on its address and data pins (`runs/power_recovery.rst`).
- Sign-off judges the drop at 0.7 V. At the SS supply of 0.63 V the worst rails are 1.91% (1.2.1), 1.47% (1.4), 1.49% (1.6) and 1.42% (1.7 and 1.8) (`runs/release_1_2_1.rst`, `runs/wide_grade.rst`).
- Release 1.2.1's shift mode bounds the functional inputs as held pins, but the block's still times them against `scan_clk` (`doc/release_notes.rst`).
- The drop rests on an assumed bump feed (`doc/integration.rst`).
- The DRC deck judged sign-off's windows, not the whole die (`runs/first_route.rst`).
- Most scan hold cells of releases 1.0 to 1.3 sit before FIFO entry flops (`runs/scan_pins.rst`).
- Five mutants survive in releases 1.0 and 1.1, and four of them change no output (`runs/mutants.rst`).
- Release 1.1's 20 new registers are off the chains (494 faults), and no ATPG has run (`runs/eco_1.rst`).
- Release 1.1's testbench cannot see a PORT_CTRL fallback's priority over a waiting failure event (`runs/eco_1.rst`).
- The handover test runs without delays, and its seeds do not vary the traffic (`runs/handover.rst`).
- The UHBR13.5 to UHBR10 fallback uses its whole 2,060 ns budget (2,051 ns at most in releases 1.7 and 1.8) (`runs/handover.rst`).
- The change to UHBR10 x4 holds 905 ns against 896 ns, within the 922 ns allowance (`runs/handover.rst`).
- The hand-off constraints read back up to 65.6 ps more pessimistic at output ports (`runs/release_1_1.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools named in `tools/`, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout and Verilator. `tools/README.rst` gives their versions and the step
each one runs.
