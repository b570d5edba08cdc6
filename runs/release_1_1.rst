Release 1.1 from a clean checkout
=================================

Run release-1.1: ``make signoff THREADS=8`` on a clean checkout of commit
``b911238``, in a folder beside the project's own so that the locked limits
could be compared. It rebuilt release 1.0 from the RTL to GDS and signed it off,
then applied the two patches of ``eco/``, synthesized the patched RTL, ran the
ECO stage and the final views on the release database, and signed off the
ECO database. It took 60 minutes, and both sign-offs ended with SIGNOFF PASS.
The routed DEF and netlist of release 1.0 came out bit for bit equal to those
of run release-1.0. ``make eco-views``, ``make eco-handover`` and
``make eco-equivalence`` then ran on the same checkout; the proof of the
patched netlist against the patched RTL ended "Verdict: EQUIVALENT (exit 0)"
in 18 s, and ``make signoff`` runs it from the next commit on. The ECO itself is described in
``runs/eco_1.rst``.

An earlier clean run on commit ``3cb1984`` (release-1.1-a in the table of
runs) had passed in the same way. The only change since is in the testbench
patch, which gives the handover test's seeds something to vary and leaves
every run without ``+seed`` as it was.

Sign-off of release 1.0
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 296 s
    PASS  slack        42 of 42 items passed, 302 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  crossings    11 of 11 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  placement    4 of 4 items passed, 444 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  grid         7 of 7 items passed, 491 s
    PASS  coverage     3 of 3 items passed, 570 s
    PASS  bench        18 of 18 items passed, 977 s
    PASS  exceptions   3 of 3 items passed, 1056 s
    PASS  clocks       16 of 16 items passed, 1057 s
    PASS  constrained  19 of 19 items passed, 1057 s
    PASS  sdc          25 of 25 items passed, 1058 s
    PASS  routing      6 of 6 items passed, 1081 s
    PASS  macros       7 of 7 items passed, 1097 s
    PASS  power        6 of 6 items passed, 1244 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1535 s
    PASS  drc          3 of 3 items passed, 1649 s
    PASS  mutants      2 of 2 items passed, 1724 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the ECO database
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 114 s
    PASS  placement    4 of 4 items passed, 187 s
    PASS  design       14 of 14 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 310 s
    PASS  slack        42 of 42 items passed, 318 s
    PASS  grid         7 of 7 items passed, 318 s
    PASS  bench        18 of 18 items passed, 319 s
    PASS  frozen       7 of 7 items passed, 326 s
    PASS  corners      11 of 11 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  crossings    11 of 11 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  macros       7 of 7 items passed, 960 s
    PASS  rtl          6 of 6 items passed, 1045 s
    PASS  constrained  19 of 19 items passed, 1062 s
    PASS  clocks       16 of 16 items passed, 1062 s
    PASS  exceptions   3 of 3 items passed, 1062 s
    PASS  sdc          25 of 25 items passed, 1064 s
    PASS  power        6 of 6 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1248 s
    PASS  ir           2 of 2 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 1517 s
    PASS  mutants      2 of 2 items passed, 1585 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check and the goals on its figures::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes (frozen.except allows 20, the new registers)
    pass placement: 0 changes (frozen.except allows 64, the swept gates)
    goals: cells_moved 0 (at most 0), cells_added 277 (at most 277),
           cells_removed 64 (at most 116), nets_rerouted 576 (at most 714)

The four-state check and the scan shift simulation, release then ECO::

    Four-state check: 4 runs clean, 0 not
    SCAN SHIFT PASS
    10730 scan flops in 20 chains: passed (simulator exit 0, log build/scan_sim/stitched/scan_shift_sim.log)
    Four-state check: 4 runs clean, 0 not
    SCAN SHIFT PASS
    10730 scan flops in 20 chains: passed (simulator exit 0, log build/scan_sim/eco/scan_shift_sim.log)

Target check of the ECO database
--------------------------------

``make eco-check-targets``, slow corner then fast corner::

    PASS parasitic annotation: 642 drivers listed, 642 read
    PASS parasitics: 0 loaded nets without extracted parasitics (642 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS skew group decision planned at 0.0 ps (limit +/-100)
    PASS skew group decision holds 176 registers
    PASS skew group read_pointer planned at 0.0 ps (limit +/-100)
    PASS skew group read_pointer holds 40 registers
    PASS clock arrival measured at 9112 of 9112 sinks
      insertion at 9112 sinks: earliest 281.9, mean 290.0, latest 299.4 ps; latest late arrival 326.6 ps at u_channel3.u_bank_even.u_macro/clk
    PASS insertion delay 326.6 ps at the latest sink with the late derate, 299.4 ps without (limit 350)
    PASS skew outside scheduled offsets 17.5 ps, from u_pacing.u_allocator.config_rate[2][5]$_DFFE_PP_/CLK (281.9) to u_channel3.u_bank_even.u_macro/clk (299.4) (limit 80)
    PASS skew group decision built at -2.3 ps against 0.0 planned (tolerance 15): read decision: accumulator carry, stream choice and address mux into the SRAM address pins
    PASS skew group read_pointer built at 1.1 ps against 0.0 planned (tolerance 15): read address and enable, a few gates before the SRAM pins with their 50 ps hold
    PASS SRAM clock pins built at 5.6 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 8678
    PASS hold buffers 621.0 of 7424.7 um2 standard-cell area, 8.36% (limit 10%)
    PASS SLVT 1165 of 46540 cells, 2.50% (limit 35%)
      placed utilization 58.36%: 7582.4 um2 of cells and taps and 11235.8 um2 of SRAM in 32245.2 um2 of core; 46540 cells
    TARGETS PASS

    PASS parasitic annotation: 642 drivers listed, 642 read
    PASS parasitics: 0 loaded nets without extracted parasitics (642 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS skew group decision planned at 0.0 ps (limit +/-100)
    PASS skew group decision holds 176 registers
    PASS skew group read_pointer planned at 0.0 ps (limit +/-100)
    PASS skew group read_pointer holds 40 registers
    PASS clock arrival measured at 9112 of 9112 sinks
      insertion at 9112 sinks: earliest 173.5, mean 180.4, latest 187.5 ps; latest late arrival 204.4 ps at u_framer1.u_fifo.g_entry[5].entry_data[215]$_DFF_P_/CLK
    PASS insertion delay 204.4 ps at the latest sink with the late derate, 187.5 ps without (limit 350)
    PASS skew outside scheduled offsets 13.9 ps, from u_pacing.g_port[1].u_sequencer.preset_value[0][9]$_DFFE_PP_/CLK (173.5) to u_framer1.u_fifo.g_entry[5].entry_data[215]$_DFF_P_/CLK (187.5) (limit 80)
    PASS skew group decision built at -2.5 ps against 0.0 planned (tolerance 15): read decision: accumulator carry, stream choice and address mux into the SRAM address pins
    PASS skew group read_pointer built at 0.7 ps against 0.0 planned (tolerance 15): read address and enable, a few gates before the SRAM pins with their 50 ps hold
    PASS SRAM clock pins built at 3.4 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 8678
    PASS hold buffers 621.0 of 7424.7 um2 standard-cell area, 8.36% (limit 10%)
    PASS SLVT 1165 of 46540 cells, 2.50% (limit 35%)
      placed utilization 58.36%: 7582.4 um2 of cells and taps and 11235.8 um2 of SRAM in 32245.2 um2 of core; 46540 cells
    TARGETS PASS

Hand-off views of release 1.1
-----------------------------

``make eco-views`` wrote these into ``build/eco/views`` (``SHA256SUMS``). The
LEF is byte for byte the release's, because the ECO changed no pin, no
outline and no free M7 track, and the abstract blocks every other layer whole::

    140d8ab54c4242b0ab03b61b5460d21a23d5f200d91f5100956bf572b52eb41e  mayenne.lef
    528d46169deab4813011af79d1a8c4d1b7ac8cfab73e37a094a136b41ad72219  mayenne.gds
    03746d2f0805d3e61cd3e11397912d8623d1cc09867aba27936a8cea7fe8c27d  mayenne.v
    3a61d0b8844dc3c538b1de9ba89317f86066f3e846c47629699ca43284b1462a  mayenne.spef
    2bcbf5703d550d9be0044146cd008002ecf884803b7597168755e65df9883b98  mayenne_skew_schedule.rst
    cece6995ecdf92c5915eb8982ba3d42e2ea47c101dc5dc5769f4e97b323a5724  mayenne_func_SS.lib
    e32e61dda94b1578ef46a3277c323a17907ca7736018cf1724bc5a5e4dd64e58  mayenne_func_SS.sdc
    d81944c01c5480a712ad3d6d4bc4c59aad8fc3a708d6a5b7b6699ca8d8b70fc9  mayenne_func_FF.lib
    db358067e548b5d7ca3ba18e84205906ec6337b53ad972112542f3fdb1216da8  mayenne_func_FF.sdc
    1b0771e13a7c8ee7e0985e2ac31d0c85c7b4c953b817d0755767871ce40fcc5b  mayenne_shift_SS.lib
    d472295e80e3bcd5797b392a6a6184d8b5b59d76a429bc1206e102f502e6764e  mayenne_shift_SS.sdc
    9dc8840515e1e7b4c3ee3e0d9359437ea9a17761d6d7f3dcad71876d160b86c3  mayenne_shift_FF.lib
    d410d301f5e6448d1e2cb5c2355190f7f22925baf36137a9c0b91d4860987dd2  mayenne_shift_FF.sdc

The LEF check and the constraint read-back::

    PASS one M7 track in 3 reserved by the layout settings (target one in 3)
    PASS build/eco/views/mayenne.lef read to END LIBRARY
    PASS one macro, mayenne (1 found: mayenne)
    PASS macro size 206.658 BY 159.84 against the die, 206.658 by 159.84 um
    PASS 2152 M7 shapes in the LEF, 0 of them on a reserved track
    PASS 1077 of 1077 reserved M7 tracks (one in 3) open across the block
    PASS 19711 M7 shapes of the block under M7 obstructions of the LEF (0 uncovered)
    PASS M1 blocked over the die
    PASS M2 blocked over the die
    PASS M3 blocked over the die
    PASS M4 blocked over the die
    PASS M5 blocked over the die
    PASS M6 blocked over the die
    PASS M8 blocked over the die
    PASS M9 blocked over the die
    PASS 792 pins in the LEF for 792 ports of the block (0 missing)
    PASS VDD pin with USE POWER (expected POWER), 19 shapes against 19 in the database on M9
    PASS VSS pin with USE GROUND (expected GROUND), 19 shapes against 19 in the database on M9
    PASS build/eco/views/mayenne_func_SS.sdc sources no other file
    PASS build/eco/views/mayenne_func_SS.sdc names no reference pin
    PASS build/eco/views/mayenne_func_FF.sdc sources no other file
    PASS build/eco/views/mayenne_func_FF.sdc names no reference pin
    PASS build/eco/views/mayenne_shift_SS.sdc sources no other file
    PASS build/eco/views/mayenne_shift_SS.sdc names no reference pin
    PASS build/eco/views/mayenne_shift_FF.sdc sources no other file
    PASS build/eco/views/mayenne_shift_FF.sdc names no reference pin
    M7: 2152 free tracks blocked, 1077 reserved tracks open
    M7: 2152 free tracks blocked, 1077 reserved tracks open
    LEF PASS
    Routed session, func mode at the slow corner: setup WNS 79.8 ps at 23310 endpoints
    Routed session, func mode at the slow corner: hold WNS 34.9 ps at 23238 endpoints
    Read back, mayenne_func_SS.sdc at the slow corner: setup WNS 79.8 ps against 79.8 ps in the routed session
    PASS setup: 23276 of 23310 endpoints equal within 0.10 ps, 34 output ports up to 36.0 ps more pessimistic (allowed 54.9), 0 differ
    Read back, mayenne_func_SS.sdc at the slow corner: hold WNS 34.9 ps against 34.9 ps in the routed session
    PASS hold: 23204 of 23238 endpoints equal within 0.10 ps, 34 output ports up to 29.0 ps more pessimistic (allowed 54.9), 0 differ
    SDC PASS
    Routed session, func mode at the fast corner: setup WNS 281.4 ps at 23310 endpoints
    Routed session, func mode at the fast corner: hold WNS 12.2 ps at 23238 endpoints
    Read back, mayenne_func_FF.sdc at the fast corner: setup WNS 281.4 ps against 281.4 ps in the routed session
    PASS setup: 23276 of 23310 endpoints equal within 0.10 ps, 34 output ports up to 17.2 ps more pessimistic (allowed 32.3), 0 differ
    Read back, mayenne_func_FF.sdc at the fast corner: hold WNS 12.2 ps against 12.2 ps in the routed session
    PASS hold: 23204 of 23238 endpoints equal within 0.10 ps, 34 output ports up to 17.2 ps more pessimistic (allowed 32.3), 0 differ
    SDC PASS
    Routed session, shift mode at the slow corner: setup WNS 715.7 ps at 23330 endpoints
    Routed session, shift mode at the slow corner: hold WNS 34.9 ps at 23320 endpoints
    Read back, mayenne_shift_SS.sdc at the slow corner: setup WNS 715.7 ps against 715.7 ps in the routed session
    PASS setup: 22726 of 23330 endpoints equal within 0.10 ps, 604 output ports up to 65.6 ps more pessimistic (allowed 75.3), 0 differ
    Read back, mayenne_shift_SS.sdc at the slow corner: hold WNS 34.9 ps against 34.9 ps in the routed session
    PASS hold: 22716 of 23320 endpoints equal within 0.10 ps, 604 output ports up to 65.6 ps more pessimistic (allowed 75.3), 0 differ
    SDC PASS
    Routed session, shift mode at the fast corner: setup WNS 861.8 ps at 23330 endpoints
    Routed session, shift mode at the fast corner: hold WNS 12.2 ps at 23320 endpoints
    Read back, mayenne_shift_FF.sdc at the fast corner: setup WNS 861.8 ps against 861.8 ps in the routed session
    PASS setup: 22726 of 23330 endpoints equal within 0.10 ps, 604 output ports up to 44.7 ps more pessimistic (allowed 50.7), 0 differ
    Read back, mayenne_shift_FF.sdc at the fast corner: hold WNS 12.2 ps against 12.2 ps in the routed session
    PASS hold: 22716 of 23320 endpoints equal within 0.10 ps, 604 output ports up to 44.7 ps more pessimistic (allowed 50.7), 0 differ
    SDC PASS
    LEF: equal to the release's

In shift mode the read-back puts output ports up to 65.6 ps more pessimistic than the
routed session at SS, and in functional mode up to 36.0 ps, because a resolved number
cannot carry reconvergence credit.

The 46,540 cells as placed take 7,425 um2, 0.5% over the planned 46,300.

Handover test, three seeds
--------------------------

``make eco-handover`` ran both fallback runs with seeds 1, 2 and 3 on the ECO
netlist::

    netlist build/eco/flow/12_final.v sha256 03746d2f0805d3e61cd3e11397912d8623d1cc09867aba27936a8cea7fe8c27d
    testbench seed 1
    fallback_rate: stream 0: 3079 words accepted, 3079 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 1: 744 words accepted, 744 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 2: 3036 words accepted, 3036 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 3: 3009 words accepted, 3009 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: port 0: fallback from UHBR20 x4 to UHBR13.5 x4, hold 1901 ns (budget 1928 ns)
    fallback_rate:   stream 0: peak fill 451 words in the hold (start 15, bound 480)
    fallback_rate:   stream 1: peak fill 153 words in the hold (start 6, bound 170)
    fallback_rate: port 0: fallback from UHBR13.5 x4 to UHBR10 x4, hold 2060 ns (budget 2060 ns)
    fallback_rate:   stream 0: peak fill 486 words in the hold (start 18, bound 512)
    fallback_rate:   stream 1: peak fill 95 words in the hold (start 18, bound 111)
    fallback_rate: passed (BENCH PASS, simulator exit 0, 6 s, log build/handover/eco_seed1/fallback_rate.log)
    fallback_lanes: stream 0: 2929 words accepted, 2929 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 1: 0 words accepted, 0 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 2: 4588 words accepted, 4588 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 3: 4573 words accepted, 4573 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR20 x2, hold 1825 ns (budget 1864 ns)
    fallback_lanes:   stream 0: peak fill 434 words in the hold (start 13, bound 463)
    fallback_lanes: port 0: change from UHBR20 x2 to UHBR20 x1, hold 836 ns (budget 896 ns)
    fallback_lanes:   stream 0: peak fill 125 words in the hold (start 37, bound 155)
    fallback_lanes: port 0: change from UHBR20 x1 to UHBR20 x4, hold 1053 ns (budget 1160 ns)
    fallback_lanes:   stream 0: peak fill 148 words in the hold (start 40, bound 189)
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR10 x4, hold 905 ns (budget 896 ns)
    fallback_lanes:   stream 0: peak fill 114 words in the hold (start 16, bound 134)
    fallback_lanes: port 0: fallback from UHBR10 x4 to UHBR10 x2, hold 2108 ns (budget 2128 ns)
    fallback_lanes:   stream 0: peak fill 256 words in the hold (start 16, bound 278)
    fallback_lanes: passed (BENCH PASS, simulator exit 0, 6 s, log build/handover/eco_seed1/fallback_lanes.log)
    Handover: 2 runs clean, 0 not
    netlist build/eco/flow/12_final.v sha256 03746d2f0805d3e61cd3e11397912d8623d1cc09867aba27936a8cea7fe8c27d
    testbench seed 2
    fallback_rate: stream 0: 3075 words accepted, 3075 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 1: 743 words accepted, 743 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 2: 3032 words accepted, 3032 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 3: 3005 words accepted, 3005 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: port 0: fallback from UHBR20 x4 to UHBR13.5 x4, hold 1900 ns (budget 1928 ns)
    fallback_rate:   stream 0: peak fill 449 words in the hold (start 16, bound 481)
    fallback_rate:   stream 1: peak fill 153 words in the hold (start 6, bound 170)
    fallback_rate: port 0: fallback from UHBR13.5 x4 to UHBR10 x4, hold 2050 ns (budget 2060 ns)
    fallback_rate:   stream 0: peak fill 482 words in the hold (start 18, bound 512)
    fallback_rate:   stream 1: peak fill 95 words in the hold (start 17, bound 110)
    fallback_rate: passed (BENCH PASS, simulator exit 0, 6 s, log build/handover/eco_seed2/fallback_rate.log)
    fallback_lanes: stream 0: 2941 words accepted, 2941 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 1: 0 words accepted, 0 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 2: 4611 words accepted, 4611 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 3: 4596 words accepted, 4596 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR20 x2, hold 1826 ns (budget 1864 ns)
    fallback_lanes:   stream 0: peak fill 434 words in the hold (start 13, bound 463)
    fallback_lanes: port 0: change from UHBR20 x2 to UHBR20 x1, hold 836 ns (budget 896 ns)
    fallback_lanes:   stream 0: peak fill 125 words in the hold (start 37, bound 155)
    fallback_lanes: port 0: change from UHBR20 x1 to UHBR20 x4, hold 1054 ns (budget 1160 ns)
    fallback_lanes:   stream 0: peak fill 148 words in the hold (start 40, bound 189)
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR10 x4, hold 893 ns (budget 896 ns)
    fallback_lanes:   stream 0: peak fill 113 words in the hold (start 16, bound 134)
    fallback_lanes: port 0: fallback from UHBR10 x4 to UHBR10 x2, hold 2108 ns (budget 2128 ns)
    fallback_lanes:   stream 0: peak fill 255 words in the hold (start 16, bound 278)
    fallback_lanes: passed (BENCH PASS, simulator exit 0, 6 s, log build/handover/eco_seed2/fallback_lanes.log)
    Handover: 2 runs clean, 0 not
    netlist build/eco/flow/12_final.v sha256 03746d2f0805d3e61cd3e11397912d8623d1cc09867aba27936a8cea7fe8c27d
    testbench seed 3
    fallback_rate: stream 0: 3079 words accepted, 3079 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 1: 743 words accepted, 743 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 2: 3036 words accepted, 3036 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 3: 3008 words accepted, 3008 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: port 0: fallback from UHBR20 x4 to UHBR13.5 x4, hold 1901 ns (budget 1928 ns)
    fallback_rate:   stream 0: peak fill 450 words in the hold (start 16, bound 481)
    fallback_rate:   stream 1: peak fill 152 words in the hold (start 6, bound 170)
    fallback_rate: port 0: fallback from UHBR13.5 x4 to UHBR10 x4, hold 2060 ns (budget 2060 ns)
    fallback_rate:   stream 0: peak fill 486 words in the hold (start 18, bound 512)
    fallback_rate:   stream 1: peak fill 95 words in the hold (start 18, bound 111)
    fallback_rate: passed (BENCH PASS, simulator exit 0, 6 s, log build/handover/eco_seed3/fallback_rate.log)
    fallback_lanes: stream 0: 2929 words accepted, 2929 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 1: 0 words accepted, 0 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 2: 4600 words accepted, 4600 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 3: 4572 words accepted, 4572 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR20 x2, hold 1825 ns (budget 1864 ns)
    fallback_lanes:   stream 0: peak fill 433 words in the hold (start 13, bound 463)
    fallback_lanes: port 0: change from UHBR20 x2 to UHBR20 x1, hold 836 ns (budget 896 ns)
    fallback_lanes:   stream 0: peak fill 124 words in the hold (start 37, bound 155)
    fallback_lanes: port 0: change from UHBR20 x1 to UHBR20 x4, hold 1053 ns (budget 1160 ns)
    fallback_lanes:   stream 0: peak fill 147 words in the hold (start 39, bound 188)
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR10 x4, hold 905 ns (budget 896 ns)
    fallback_lanes:   stream 0: peak fill 112 words in the hold (start 17, bound 135)
    fallback_lanes: port 0: fallback from UHBR10 x4 to UHBR10 x2, hold 2108 ns (budget 2128 ns)
    fallback_lanes:   stream 0: peak fill 256 words in the hold (start 16, bound 278)
    fallback_lanes: passed (BENCH PASS, simulator exit 0, 7 s, log build/handover/eco_seed3/fallback_lanes.log)
    Handover: 2 runs clean, 0 not
