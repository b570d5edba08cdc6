Release 1.5: metal-only change
==============================

Run release-1.5 is ``make signoff THREADS=8`` on a clean checkout of commit ``8fd2681``,
which built all six levels from the RTL to GDS and signed each of them off. It took
112 minutes (6,703 s) and ended SIGNOFF PASS for ``signoff/mayenne.toml`` (29 checks),
``signoff/mayenne_eco1.toml``, ``signoff/mayenne_1100.toml``, ``signoff/mayenne_lp.toml``
and ``signoff/mayenne_compact.toml`` (30 checks each), and ``signoff/mayenne_eco2.toml``
(30 checks, its record check passing against ``runs/signoff.csv``). Between the sign-offs, make ran the four-state check, the scan shift
simulation and the target check of each level, the equivalence proofs of releases 1.1
to 1.5, and for release 1.5 also the floorplan check and the changed-path report.

What changed since release 1.4
------------------------------

* The level ``mayenne_eco2``: ``eco/status.patch`` and ``eco/status_bench.patch`` on
  copies of release 1.4's RTL and testbench, and the metal-only stage
  ``flow/eco_spares.tcl`` on release 1.4's routed database (``runs/eco_2.rst``).
* The target check counts a spare cell that drives a net as a function cell and prints
  the spare register on the tree; the floorplan check judges the spares left free,
  lists the used ones and reads a routed layout.
* ``scripts/changed_paths.tcl`` times the rewired endpoints in both modes.
* ``make signoff`` builds and signs off the level after release 1.4, and CI runs its
  patched testbench in the compact lane.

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
    build/mayenne_eco2/flow/14_final.v       70e75710...  release 1.5, as in run eco2-record
    build/mayenne_eco2/flow/14_final.def     35e09d8b...  release 1.5, as in run eco2-record

Release 1.5
-----------

Sign-off of the level::

    PASS parasitic annotation: 1840 drivers listed, 1840 read
    PASS parasitics: 0 loaded nets without extracted parasitics (637 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS skew group decision planned at 0.0 ps (limit +/-100)
    PASS skew group decision holds 176 registers
    PASS skew group read_pointer planned at 0.0 ps (limit +/-100)
    PASS skew group read_pointer holds 40 registers
    PASS clock arrival measured at 9113 of 9113 sinks
    PASS insertion delay 337.6 ps at the latest sink with the late derate, 309.1 ps without (limit 350)
    PASS skew outside scheduled offsets 19.5 ps, from u_channel0.stage_odd_data[1]$_DFF_P_/CLK (289.5) to u_pacing.g_port[1].u_repacer.first_word[32]$_DFF_P_/CLK (309.1) (limit 80)
    PASS skew group decision built at 0.0 ps against 0.0 planned (tolerance 15): read decision: accumulator carry, stream choice and address mux into the SRAM address pins
    PASS skew group read_pointer built at 5.6 ps against 0.0 planned (tolerance 15): read address and enable, a few gates before the SRAM pins with their 50 ps hold
    PASS SRAM clock pins built at 2.5 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 3689
    PASS hold buffers 310.5 of 7004.8 um2 standard-cell area, 4.43% (limit 10%)
    PASS SLVT 1792 of 40337 cells, 4.44% (limit 35%)
    PASS parasitic annotation: 1840 drivers listed, 1840 read
    PASS parasitics: 0 loaded nets without extracted parasitics (637 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS skew group decision planned at 0.0 ps (limit +/-100)
    PASS skew group decision holds 176 registers
    PASS skew group read_pointer planned at 0.0 ps (limit +/-100)
    PASS skew group read_pointer holds 40 registers
    PASS clock arrival measured at 9113 of 9113 sinks
    PASS insertion delay 214.7 ps at the latest sink with the late derate, 197.1 ps without (limit 350)
    PASS skew outside scheduled offsets 15.6 ps, from u_channel0.u_bank_even.u_macro/clk (181.5) to u_pacing.g_port[1].u_repacer.first_word[32]$_DFF_P_/CLK (197.1) (limit 80)
    PASS skew group decision built at -0.9 ps against 0.0 planned (tolerance 15): read decision: accumulator carry, stream choice and address mux into the SRAM address pins
    PASS skew group read_pointer built at 3.0 ps against 0.0 planned (tolerance 15): read address and enable, a few gates before the SRAM pins with their 50 ps hold
    PASS SRAM clock pins built at -3.1 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 3689
    PASS hold buffers 310.5 of 7004.8 um2 standard-cell area, 4.43% (limit 10%)
    PASS SLVT 1792 of 40337 cells, 4.44% (limit 35%)
    PASS signal routing ends at M7 (target M7)
    PASS power mesh on M8 M9 (target M8 M9)
    PASS one M7 track in 3 reserved (target one in 3)
    PASS core 187.27 x 144.72 um, 27102 um2, 1.294:1 wider east-west (target 1.3:1)
    PASS die 189.432 x 146.880 um, 27824 um2 (at most 28000 um2)
    PASS placed utilization 68.2%: 7258 um2 of cells and taps, 11236 um2 of SRAM (at most 70%)
    PASS 8 SRAMs in 4 channels (target 8 in 4)
    PASS u_channel0: west bank R180, east bank MX (target R180 and MX)
    PASS u_channel0: both banks flush with the core's north edge
    PASS u_channel0: channel 13.38 um wide (setting 13.38)
    PASS u_channel0: both pin edges face the channel, address pins at the bottom
    PASS u_channel1: west bank R180, east bank MX (target R180 and MX)
    PASS u_channel1: both banks flush with the core's north edge
    PASS u_channel1: channel 13.38 um wide (setting 13.38)
    PASS u_channel1: both pin edges face the channel, address pins at the bottom
    PASS u_channel1: its back abuts the pair to the west
    PASS u_channel2: west bank R180, east bank MX (target R180 and MX)
    PASS u_channel2: both banks flush with the core's north edge
    PASS u_channel2: channel 13.38 um wide (setting 13.38)
    PASS u_channel2: both pin edges face the channel, address pins at the bottom
    PASS u_channel2: its back abuts the pair to the west
    PASS u_channel3: west bank R180, east bank MX (target R180 and MX)
    PASS u_channel3: both banks flush with the core's north edge
    PASS u_channel3: channel 13.38 um wide (setting 13.38)
    PASS u_channel3: both pin edges face the channel, address pins at the bottom
    PASS u_channel3: its back abuts the pair to the west
    PASS no row or cell within 1.08 um of an SRAM (0 found)
    PASS 790 signal pins on their edges and layers
    PASS no signal metal above M7 (0 nets)
    PASS supply pins on M9 (target M9)
    PASS 987 of 2960 M7 tracks reserved by obstructions over the die (0 left open)
    PASS 14186 M7 shapes of the block clear of the reserved tracks (0 intrude)
    PASS M7 supply stacks one track wide (0 wider)
    PASS 70 M5 straps, 0 of them under a reserved M7 track
    PASS 111 spare clusters, 144.0 um2, 2.06% of 7005 um2 of function cells (target 1.5% to 2.5%)
    PASS every spare cluster holds the planned mix (0 differ)
    PASS spare cells fixed, free ones with inputs tied and outputs open (0 not)
    PASS every register within 16.0 um of a spare cluster with a free cell (farthest 12.8 um, u_channel2.stage_even_data\[91\]$_DFF_P_; 0 beyond)
    PASS 10750 scan flops, 0 flops left without their scan twin
    PASS scan enable reaches every scan flop from scan_en (0 do not)
    PASS 20 scan_in and scan_out pairs (target 20)
    PASS every chain runs from its scan_in to its scan_out (0 broken)
    PASS 10750 scan flops on the chains (0 on none)
    PASS each chain holds the flops of its own clock domain (0 elsewhere)
    PASS every chain shifts its data uninverted (0 invert)
    PASS no chain starts or ends on a synchronizer's first stage (0 do)
    PASS scheduled offsets never rise along a chain (0 rise)
    PASS core_clk chains 0 to 15 balanced within one flop (568 to 569 flops)
    PASS lnk0_clk chains 16 to 17 balanced within one flop (413 to 413 flops)
    PASS lnk1_clk chains 18 to 19 balanced within one flop (413 to 413 flops)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  frozen       5 of 5 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   13 of 13 items passed, 169 s
    PASS  slack        42 of 42 items passed, 177 s
    PASS  bench        18 of 18 items passed, 179 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  corners      11 of 11 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  crossings    11 of 11 items passed, 202 s
    PASS  macros       7 of 7 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 431 s
    PASS  constrained  19 of 19 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 474 s
    PASS  exceptions   3 of 3 items passed, 474 s
    PASS  sdc          25 of 25 items passed, 475 s
    PASS  routing      6 of 6 items passed, 487 s
    PASS  power        6 of 6 items passed, 630 s
    PASS  gatesim      24 of 24 items passed, 700 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 908 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of run eco2-record (``runs/eco_2.rst``): no cell added, removed,
resized or moved, 38 nets rerouted, power 49.64 mW against the bar of 55.0 mW, setup
+68.7 ps at SS and hold +13.3 ps at FF, static drop 1.12% on VDD and 1.33% on VSS.

The level has 40,337 cells as placed with the 18 used spare cells (7,005 um2), 1.1%
under the compact level's estimate of about 40,800, and 1,314 spare cells stay free
(144 um2).

On the same checkout, ``make eco2-handover`` passed both fallback runs with seeds 1, 2 and 3 with the read window, with no word lost or repeated, and ``make eco2-views`` wrote the views, whose LEF and constraint read-back checks passed, with an LEF byte-equal to release 1.4's.

Not run in this run: the fault cases (CI runs them), the stage's stops on bad inputs
(``make eco2-stops``, run by hand before it, ``runs/eco_2.rst``), the picture, and the
hand-off targets of the earlier releases, whose layouts are bit for bit as released.
