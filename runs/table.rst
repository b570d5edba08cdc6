Runs
====

Every run of the block has a row here, and a run that decided something also has
its own record in this folder. Timing is setup at the slow corner in ps, for the
worst clock (``core_clk`` in every run so far). Placed runs are timed with ideal
clocks and estimated parasitics, and overflow is then the final density overflow
of global placement. Hold is first timed after the clock tree and DRC after
routing, so those columns read n/a before. Area is the design area in um2 with
the eight SRAMs, and cells are standard cells without the SRAMs and tap cells.
The rows up to the core sweeps were made at commit ``746ff10``, and the back-end
rows after them on the uncommitted working tree that followed it (``746ff10+``).
The last row is a clean checkout of its commit, built and signed off by
``make signoff``. Rows from eco1-first on time the ECO database of release
1.1, whose cells include the release's. Rows from grade-base on are layouts of the
1.1 GHz grade at 909 ps, with WNS from the flow's extraction and sign-off's in the
notes where it ran. Their overflow is the tracks over capacity that global routing left
on its last pass, which the detailed router cleared (DRC 0). Release 1.1's layout left
20 such tracks, which the rows above give as 0.
From the clock tree on, timing has propagated clocks, hold is the worst over both
corners and modes, and overflow is that of global routing. Routed rows give
timing from extracted parasitics, unless the notes say otherwise, and the router's
violations as DRC.

=================  ========  =============  ====  ===  ====  ========  ===  ======  ======  ====================================================================================================================================
run                commit    stage          WNS   TNS  hold  overflow  DRC  area    cells   notes
=================  ========  =============  ====  ===  ====  ========  ===  ======  ======  ====================================================================================================================================
first-place        746ff10   placed         25.4  0.0  n/a   0.0986    n/a  18,004  37,125  depth 7, main checkout (First placement)
depth5-bench       746ff10   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     stream_gbps 100, 6 of 10 runs pass (Crossing FIFO depth)
depth5-place       746ff10   placed         32.6  0.0  n/a   0.0998    n/a  17,572  35,698  depth 5
depth6-bench       746ff10   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     stream_gbps 120, 8 of 10 runs pass, both fails pending
depth6-place       746ff10   placed         14.5  0.0  n/a   0.0995    n/a  17,824  36,683  depth 6
depth7-bench       746ff10   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     stream_gbps 120, 8 of 10 runs pass, both fails pending
depth7-place       746ff10   placed         25.4  0.0  n/a   0.0986    n/a  18,004  37,125  depth 7, same results as first-place
depth6-core-sweep  746ff10   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     workload at core 1.05 to 1.3 ns, idle blocks from 1.25 ns
depth7-core-sweep  746ff10   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     workload at core 1.05 to 1.6 ns, no idle block
cts-leaf           746ff10+  clock tree     18.3  0.0  13.5  n/a       n/a  18,440  41,607  SRAM clocks on leaf nets, 3,857 hold buffers
cts-sram           746ff10+  clock tree     11.6  0.0  13.3  n/a       n/a  18,399  41,088  SRAM clocks on own buffers (SRAM clocks on the register tree)
skew-trial         746ff10+  clock tree     1.6   0.0  14.5  n/a       n/a  18,409  41,248  decision group at -30 ps (Skew schedule of the read decision)
route-func         746ff10+  routed         82.0  0.0  18.8  0         0    18,517  42,305  func mode only, timing at global route
route-modes        746ff10+  routed         73.3  0.0  20.1  0         0    18,635  43,777  both modes repaired, timing at global route
route-stitched     746ff10+  signed off     96.9  0.0  12.5  0         0    18,599  43,708  chains stitched, sign-off FAIL (First routed design)
route-scanclk      746ff10+  signed off     94.9  0.0  10.0  0         0    18,573  43,295  scan_clk port buffered, SIGNOFF PASS
targets-check      e28cb42   target check   n/a   n/a  n/a   n/a       n/a  18,573  43,295  route-scanclk's build, skew 21.6 ps, insertion 331.9 ps (Clock and cell-mix targets)
release-b4b1f12    b4b1f12   signed off     94.9  0.0  10.0  0         0    18,573  43,295  clean checkout, THREADS=8, SIGNOFF PASS, target check PASS
icg-rootnets       d431038+  clock tree     n/a   n/a  n/a   n/a       n/a  n/a     n/a     trees on the mux outputs only, gated nets left bare, latest gated sink 556.5 ps (Clock gates and insertion delay)
icg-mux-centre     d431038+  routed         54.1  0.0  11.9  0         0    18,951  47,045  integrated clock gates copied to leaves, insertion 377.2 ps late-derated, hold cells 10.02%
icg-hb             d431038+  routed         73.0  0.0  11.6  0         0    18,643  44,531  as icg-mux-centre with delay cells for hold, hold cells 6.19% (Delay cells for hold repair)
icg-muxes-at-pins  d431038+  routed         18.4  0.0  12.5  0         0    18,736  45,852  all three clock muxes beside their pins, insertion 334.1 ps, hold cells 8.31%
scan-pins-old      d431038+  routed         56.6  0.0  9.9   0         0    18,833  46,381  as icg-core-mux with the old scan pins, 5,579 hold cells on scan inputs (Scan pins at the chain ends)
icg-core-mux       d431038+  routed         65.5  0.0  9.6   0         0    18,750  46,282  core mux beside its pin, insertion 334.9 ps, hold cells 8.55%, kept
sram-buffer        968af8f   routed         85.1  0.0  12.5  0         0    18,794  46,282  BUFx12f at the SRAM clock pins, insertion 326.5 ps, skew 17.5 ps; electrical fails on the scan enable (Slew on the scan enable tree)
scan-en-slew       39f0d74   routed         83.7  0.0  12.2  0         0    18,797  46,327  repair_design with scan_en let go, electrical passes
release-39f0d74    39f0d74   signed off     83.8  0.0  10.1  0         0    18,797  46,327  clean checkout, THREADS=8, SIGNOFF FAIL on the record check alone (recorded wire length), signoff.csv renewed from it
release-1.0        930c2a1   signed off     83.8  0.0  10.1  0         0    18,797  46,327  clean checkout, THREADS=8, SIGNOFF PASS, target check, views and handover PASS (Release 1.0 from a clean checkout)
eco1-first         9e878c9+  ECO, routed    82.9  0.0  10.1  0         0    18,818  46,540  development build of the ECO, SIGNOFF FAIL on parasitics, power and IR: new registers named without escaped brackets (First functional ECO)
eco1-names         b551ad8   ECO, routed    82.8  0.0  10.1  0         0    18,818  46,540  escaped names, parasitics, power, IR, frozen and slack PASS, ECO figures recorded in signoff.csv
release-1.1-a      3cb1984   signed off     82.8  0.0  10.1  0         0    18,818  46,540  clean checkout, THREADS=8, SIGNOFF PASS for both configurations; handover seeds gave one case three times
release-1.1        b911238   signed off     82.8  0.0  10.1  0         0    18,818  46,540  clean checkout, THREADS=8, SIGNOFF PASS for the block and the ECO, target check, ECO views and three-seed handover PASS (Release 1.1 from a clean checkout)
grade-base         9b5add2   routed         15.4  0.0  14.0  n/a       0    n/a     47,572  1.1 GHz grade, synthesis at 909 ps and the block's flow; sign-off timing +21.4 ps (1.1 GHz speed grade)
shift-held         45aadde+  routed         46.9  0.0  13.4  10        0    18,863  47,206  functional inputs held in shift mode, insertion 374.5 ps late-derated
short-branch       45aadde+  routed         42.0  0.0  13.8  15        0    18,872  47,334  SRAM hold on the short branches, 133 short-branch cells
late-20            45aadde+  routed         35.1  0.0  12.8  11        0    18,834  46,881  late group +20 ps, 46 short-branch cells, insertion 353.6 ps
early-15           45aadde+  routed         78.8  0.0  12.5  8         0    18,849  46,930  decision group -15 ps, insertion 361.6 ps
pointer-only       45aadde+  routed         73.0  0.0  13.2  14        0    18,907  47,328  late group on the read pointer alone, insertion 391.0 ps
pin-direct         45aadde+  routed         50.5  0.0  12.4  21        0    18,837  46,820  core clock pin straight to its mux, insertion 316.4 ps
no-decision        45aadde+  signed off     71.4  0.0  12.2  16        0    18,791  45,364  decision group at 0; sign-off +79.5 ps, FAIL on pins and the clock pin's buffer
no-late            45aadde+  routed         17.0  0.0  13.0  16        0    18,860  47,235  late group at 0, 125 short-branch cells
no-groups          107d368   routed         28.7  0.0  13.0  9         0    18,865  47,222  both groups at 0, 127 short-branch cells
pins-copied        107d368+  routed         66.4  0.0  12.0  22        0    18,691  44,890  release pins, BUFx4 at the clock pin, insertion 359.3 ps
release-1.2-dev    d11ab8b   signed off     69.6  0.0  8.8   24        0    18,661  44,589  BUFx16f and BUFx24 in the tree, insertion 341.1 ps; SIGNOFF OPEN on the locked fallback runs (sign-off +76.0 ps)
release-1.2        83499a3   signed off     69.6  0.0  8.8   24        0    18,661  44,589  clean checkout, THREADS=8, SIGNOFF OPEN on the locked fallback runs (sign-off +76.0 ps), releases 1.0 and 1.1 PASS and bit for bit, target check, views and paced handover PASS
paced-off-nominal  d86c31c   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     bench-paced-compare with a copy of the pacing correction whose sources run 1% fast: 22 of 24 logs differ, as they must (Testbench source pacing)
paced-compare      fdbb91c   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     pacing correction at 1.0 ns on releases 1.0 and 1.1: 24 of 24 logs the same as under the locked testbench (Testbench source pacing)
grade-paced-bench  fdbb91c   RTL testbench  n/a   n/a  n/a   n/a       n/a  n/a     n/a     grade at 909 ps under the pacing correction: 12 of 12 runs, stream_gbps 120 (119.675), lines 99.58%, branches 98.28%, mutants 27 of 30 and 18 of 20
grade-paced-hand   fdbb91c   handover test  n/a   n/a  n/a   n/a       n/a  n/a     n/a     grade's routed netlist under the pacing correction, seeds 1, 2 and 3: both fallback runs pass, no word lost or repeated
insertion-spread   57c635e   clock tree     n/a   n/a  n/a   n/a       n/a  n/a     n/a     tree builder re-run on the grade trials' stitched databases: a 0.1 um move of one sink flips 10 and 11 levels (latest 361.6 against 391.0 ps); best of three builds proposed (Clock insertion spread of the 1.1 GHz grade)
tree-rel12         922026f   clock tree     n/a   n/a  n/a   n/a       n/a  n/a     n/a     grade's tree stage on release 1.2's placement: own 362.7 (9 levels), 40 366.8, 64 370.4 ps; own kept, DEF after the stage and routed DEF equal to release 1.2's (Grade tree stage)
tree-nudged        922026f   clock tree     n/a   n/a  n/a   n/a       n/a  n/a     n/a     one register moved two sites: own 372.9 ps (10 levels), 40-sink tree kept at 366.8 ps within the 371.6 ps budget; survey of eight registers, one flip (Grade tree stage)
tree-budget-fault  922026f   clock tree     n/a   n/a  n/a   n/a       n/a  n/a     n/a     budget at 350 ps: the stage stops after its three trials, 362.7 ps passes the budget (Grade tree stage)
targets-netless    7cc1853   target check   n/a   n/a  n/a   n/a       n/a  n/a     n/a     no-groups' routed DEF: one adder output without a net counted and passed over, verdict TARGETS FAIL on the planned group it lacks; the new fault case fails with its verdict, the earlier check stopped on a Tcl error
grade-record       7cc1853   signed off     69.6  0.0  8.8   24        0    18,661  44,589  grade's release layout under the renewed testbench, signoff --record: SIGNOFF PASS, 29 checks, 120 Gbps, 71.48 mW, signoff.csv renewed
release-1.2.1      317eff4   signed off     69.6  0.0  8.8   24        0    18,661  44,589  clean checkout, THREADS=8, 93 minutes: SIGNOFF PASS on all three levels, every routed DEF and netlist bit for bit, grade 12 of 12 runs at 909 ps, 120 Gbps, handover seeds 1 to 3 clean, views and LEF equal to 1.1 (Release 1.2.1)
lp-trial-a         317eff4+  clock tree     7.0   0.0  n/a   n/a       n/a  n/a     n/a     power recovery trial, SRAM clocks gated by ce, ICGx8DC, grade tree, four threads: gate enables +93.1 ps at SS, SRAM pins +17.1 ps, latest sink 362 to 365 ps after the tree; est. 50.9 mW (Power recovery)
lp-trial-b         317eff4+  clock tree     2.3   0.0  n/a   n/a       n/a  n/a     n/a     the same with an enable a cycle early from registers: enables +417.4 ps, SRAM pins +12.6 ps, duty 0.228, est. 52.1 mW; option A kept (Power recovery)
lp-cts-8           7f27b17+  clock tree     7.0   0.0  12.2  n/a       n/a  n/a     44,869  power recovery level, option A with the grade's tree settings, clean checkout at eight threads: enables +93.1 ps at SS, SRAM pins +17.1 ps, latest sink 368.0 ps after the tree, 7.1% hold buffers (Power recovery)
lp-route-8         4584031+  routed         71.8  0.0  11.2  n/a       0    n/a     46,835  power recovery level routed at eight threads: target check PASS, latest sink 345.5 ps, SRAM pins +14.3 ps, gate setup +113.3 ps, hold buffers 8.49%; not signed off (Power recovery)
lp-tree-upper      5277ff0+  clock tree     4.0   0.0  12.3  n/a       n/a  n/a     n/a     SRAM gate (ICGx8DC) fed one tree level up: SRAM pins -12.5 ps at SS and -9.5 ps at FF after the tree, against +17.1 and +8.9 beside the leaf (Power recovery)
lp-tree-4dc        5277ff0+  clock tree     4.0   0.0  12.2  n/a       n/a  n/a     n/a     the same with an ICGx4DC: +2.4 and -3.6 ps; ICGx5p33DC gave -5.7 and -7.1, an RVT ICGx8DC -0.6 and -5.5 with its enables 31 ps worse (Power recovery)
lp-route-4dc       5277ff0   routed         75.0  0.0  11.4  n/a       0    18,728  46,510  ICGx4DC one level up, routed: SRAM pins +0.1 and -5.2 ps, latest sink 341.5 ps, hold buffers 8.09%, gate setup +83.3 ps (Power recovery)
lp-signoff-1       b70614c   signed off     75.0  0.0  11.4  n/a       0    18,728  46,510  lp-route-4dc under sign-off: FAIL electrical only, 28 pins on the scan enable tree over the 0.32 ns slew limit (worst 0.480 ns); 51.55 mW (Power recovery)
lp-repair          afc8870   routed         65.6  0.0  14.1  n/a       0    n/a     n/a     ECO stage on lp-route-4dc with the scan enable and test mode lifted: 3 cells changed, 5 nets rerouted; sign-off electrical 13 of 13 (Power recovery)
lp-stage           2d79725+  routed         52.8  0.0  12.2  n/a       0    18,518  45,546  write stages clocked by their loads: 49.40 mW against 51.55 mW, gate setup +65.4 ps, ECO stage found nothing to change (Power recovery)
lp-record          1272251   signed off     52.8  0.0  12.2  n/a       0    18,518  45,546  the level's layout, signoff --record: SIGNOFF PASS, 29 checks, 49.40 mW (macro 36.81, clock 3.19), IR 1.30%, 120 Gbps, SRAM pins +0.2 ps, latest sink 330.2 ps (Power recovery)
release-1.3        5d39b13   signed off     52.8  0.0  12.2  n/a       0    18,518  45,546  clean checkout, THREADS=8, 65 minutes: SIGNOFF PASS on all four levels, releases 1.0 to 1.2 bit for bit, release 1.3 as lp-record: 49.40 mW, LEF equal to 1.1's, handover seeds 1 to 3 clean with the read window (Release 1.3)
compact-a          571ec05+  routed         70.0  0.0  12.4  60        0    18,678  n/a     trial A at four threads: north row, four 13.378 um channels flush at both ends; placed WNS +19.6 ps, first route overflow 15,966 tracks (Compact derivative)
compact-b          571ec05+  routed         63.5  0.0  -3.0  111       0    18,619  n/a     trial B: four 10.0 um channels without rows, row flush west; placed WNS -62.8 ps, 548,985 um of wire, three FF hold violations (Compact derivative)
compact-c          571ec05+  routed         49.1  0.0  15.2  4         0    18,704  n/a     trial C: row at mid-height, channels open at both ends; placed WNS +19.9 ps, first route overflow 3,211 tracks, port 1 framer above the row (Compact derivative)
compact-by-place   264a0dc+  routed         42.6  0.0  13.6  n/a       0    18,737  44,848  trial A at eight threads with chains by place: 8,398 hold buffers (8.11%), scan wire 19,872 um (Compact derivative)
compact-record     7fe7593   signed off     57.2  0.0  13.7  n/a       0    18,494  40,319  chains by clock gate: 3,689 hold buffers (4.43%), 1,332 spare cells besides; signoff --record: SIGNOFF PASS, 49.64 mW, IR 1.33%, setup +68.1 ps, die 27,824 um2 (Compact derivative)
release-1.4        3cfb425   signed off     57.2  0.0  13.7  n/a       0    18,494  40,319  clean checkout, THREADS=8, 94 minutes: SIGNOFF PASS on all five levels, releases 1.0 to 1.3 bit for bit, release 1.4 as compact-record: 49.64 mW, die 27,824 um2, handover seeds 1 to 3 clean with the read window (Release 1.4)
eco2-dont-touch    8d27115+  stopped        n/a   n/a  n/a   n/a       n/a  n/a     n/a     first metal-only stage on release 1.4: ODB-0370 at the first cut, the spares being do-not-touch; the stage now lifts the flag for the edit (Metal-only change)
eco2-stage         8d27115+  routed         57.2  0.0  13.7  n/a       0    18,494  40,337  18 spares in six clusters, 35 nets rerouted in 1.1 s, +325 um of wire, no cell changed; sign-off equiv and frozen PASS (Metal-only change)
eco2-record        19bee67   signed off     57.2  0.0  13.7  n/a       0    18,494  40,337  signoff --record: SIGNOFF PASS, 29 checks, 49.64 mW, setup +68.7 ps, hold +13.3 ps, 0 cells added, removed, resized or moved, 38 nets rerouted (Metal-only change)
release-1.5        8fd2681   signed off     57.2  0.0  13.7  n/a       0    18,494  40,337  clean checkout, THREADS=8, 112 minutes: SIGNOFF PASS on all six levels, releases 1.0 to 1.4 bit for bit, release 1.5 as eco2-record, LEF equal to 1.4's, handover seeds 1 to 3 clean (Release 1.5)
wide-trial-a       cc21bb3+  global route   7.6   0.0  9.8   0         n/a  n/a     41,893  row of four MX macros, 13.6 um channel each, four threads: 788 nets leave channel 3 against 793 tracks, read decision +7.6 ps, 492,137 um (Wide-memory derivative)
wide-trial-b       cc21bb3+  global route   35.0  0.0  10.8  1         n/a  n/a     41,316  two facing pairs, 27.1 um shared channels, four threads: 651 and 640 nets against 1,590 tracks, read decision +49.1 ps, 459,529 um; chosen (Wide-memory derivative)
wide-route         cc21bb3+  routed         112   0.0  14.8  0         0    18,710  42,872  trial B at eight threads, WNS +112.3 ps: no router violation, repair stage changed nothing; sign-off PASS but frozen (config) and record, 48.00 mW, IR 1.34% (Wide-memory derivative)
wide-record        6d0e81c   signed off     112   0.0  14.8  0         0    18,710  42,872  signoff --record: SIGNOFF PASS, 29 checks, 48.00 mW, setup +122.3 ps, hold +14.4 ps, LEF equal to 1.5's, handover seeds 1 to 3 clean (Wide-memory derivative)
release-1.6        7fd1e50   signed off     112   0.0  14.8  0         0    18,710  42,872  clean checkout, THREADS=8, 129 minutes with a disk-full restart after the block's sign-off: SIGNOFF PASS on all seven levels, releases 1.0 to 1.5 bit for bit, release 1.6 as wide-record, LEF equal to 1.5's, handover seeds 1 to 3 clean (Release 1.6)
wide-grade-1       d667c1a+  routed         36.2  0.0  15.4  0         0    18,722  43,319  release 1.6 at 909 ps with the SRAM hold pass at 10 ps and four rounds: a hold cell on the read decision's last net, decision +74.2 ps (1.1 GHz grade of the wide-memory level)
wide-grade-2       d667c1a+  routed         55.7  0.0  15.4  0         0    18,732  43,504  the pass at 40 ps and twelve rounds, 315 delay cells on the short branches: decision +120.0 ps; sign-off PASS but bench and gate-level (testbench race, R51) (1.1 GHz grade)
wide-grade-record  1f9c7b6   signed off     55.7  0.0  15.4  0         0    18,732  43,504  signoff --record with the grade's testbench: SIGNOFF PASS, 29 checks, 48.53 mW, setup +61.5 ps, hold +15.0 ps, IR 1.28% (1.1 GHz grade of the wide-memory level)
release-1.7        d0f62bb   signed off     55.7  0.0  15.4  0         0    18,732  43,504  clean checkout, THREADS=8, 137 minutes, build folder 24,979 MiB: SIGNOFF PASS on all eight levels, releases 1.0 to 1.6 bit for bit, release 1.7 as wide-grade-record, LEF equal to 1.6's, handover seeds 1 to 3 clean
eco3-1             defffc3+  routed         40.6  0.0  16.5  0         0    18,704  44,143  repaired RTL on release 1.7's line and settings, eight threads: no router violation, 187 SRAM hold cells (Release 1.8)
eco3-record        76de1f6   signed off     40.6  0.0  16.5  0         0    18,704  44,143  signoff --record: SIGNOFF PASS, 29 checks, 48.58 mW, setup +42.7 ps, hold +16.3 ps, IR 1.28%, LEF equal to 1.7's (Release 1.8)
release-1.8-try    7bd26b5   stopped        n/a   n/a  n/a   n/a       n/a  n/a     n/a     clean checkout, THREADS=8: nine levels rebuilt bit for bit; SIGNOFF PASS on 1.0 to 1.5, about 30 min each; stopped in 1.6's sign-off
release-1.8        ecf2ace   signed off     40.6  0.0  16.5  0         0    18,704  44,143  clean checkout, THREADS=14, 236 minutes, build folder 28,358 MiB: SIGNOFF PASS on all nine levels, releases 1.0 to 1.7 bit for bit, release 1.8 as eco3-record, LEF equal to 1.7's, handover seeds 1 to 3 clean
eco4-1             337e5e8+  routed         65.1  0.0  13.2  0         0    18,444  41,466  repaired RTL on release 1.5's line, release 1.4's settings, eight threads: no router violation, 1,895 hold buffers padded on global routes (Release 1.9)
eco4-record        bf5a823+  signed off     65.1  0.0  13.2  0         0    18,444  41,466  signoff --record: SIGNOFF PASS, 29 checks, 49.49 mW, setup +74.8 ps, hold +12.9 ps, IR 1.26%, LEF equal to 1.5's (Release 1.9)
release-1.9        2edabf5   signed off     65.1  0.0  13.2  0         0    18,444  41,466  clean checkout, THREADS=8 to release 1.0's sign-off, then the recipe's steps in two lanes at seven jobs, 226 minutes, build folder 32,122 MiB: SIGNOFF PASS on all ten levels, releases 1.0 to 1.8 bit for bit, release 1.9 as eco4-1, LEF equal to 1.5's, handover seeds 1 to 3 clean
=================  ========  =============  ====  ===  ====  ========  ===  ======  ======  ====================================================================================================================================
