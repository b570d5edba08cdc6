Release 1.0 from a clean checkout
=================================

Run release-1.0: ``make signoff THREADS=8`` on a clean checkout of commit
``930c2a1``, in a folder beside the project's own so that the locked limits
could be compared. It rebuilt synthesis and the flow to GDS, ran the four-state
check, the scan shift simulation and the target check, and then the whole
sign-off, and took 29 minutes. It ended with SIGNOFF PASS. ``make views`` and
``make handover`` then ran on the same checkout (1.5 minutes and 15 seconds).
A clean-checkout build of the sources one commit earlier (``39f0d74``) had
given the same figures and failed only the record check, on a recorded wire
length from release-b4b1f12; ``runs/signoff.csv`` was renewed from that build
(``signoff run --only size,placement,routing,power,constrained,slack,bench
--record``) before this run.

Sign-off
--------

Verdict lines, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 93 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  placement    4 of 4 items passed, 286 s
    PASS  grid         7 of 7 items passed, 314 s
    PASS  parasitics   3 of 3 items passed, 316 s
    PASS  electrical   13 of 13 items passed, 316 s
    PASS  slack        42 of 42 items passed, 322 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  crossings    11 of 11 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 676 s
    PASS  macros       7 of 7 items passed, 727 s
    PASS  rtl          6 of 6 items passed, 888 s
    PASS  routing      6 of 6 items passed, 974 s
    PASS  bench        18 of 18 items passed, 1045 s
    PASS  power        6 of 6 items passed, 1206 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  exceptions   3 of 3 items passed, 1307 s
    PASS  constrained  19 of 19 items passed, 1307 s
    PASS  clocks       16 of 16 items passed, 1307 s
    PASS  sdc          25 of 25 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1546 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second sign-off on the same checkout with the release bars
(``signoff run signoff/mayenne.toml --release -j 8``, beside ``make views`` and
a CI run) ended the same way::

    SIGNOFF PASS mayenne: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four-state check and the scan shift simulation of the same run::

    Four-state check: 4 runs clean, 0 not
    SCAN SHIFT PASS
    10730 scan flops in 20 chains: passed (simulator exit 0, log build/scan_sim/stitched/scan_shift_sim.log)

Target check
------------

``make check-targets``, slow corner then fast corner::

    PASS parasitic annotation: 642 drivers listed, 642 read
    PASS parasitics: 0 loaded nets without extracted parasitics (642 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS skew group decision planned at 0.0 ps (limit +/-100)
    PASS skew group decision holds 176 registers
    PASS skew group read_pointer planned at 0.0 ps (limit +/-100)
    PASS skew group read_pointer holds 40 registers
    PASS clock arrival measured at 9092 of 9092 sinks
      insertion at 9092 sinks: earliest 281.9, mean 289.9, latest 299.3 ps; latest late arrival 326.5 ps at u_channel3.u_bank_even.u_macro/clk
    PASS insertion delay 326.5 ps at the latest sink with the late derate, 299.3 ps without (limit 350)
    PASS skew outside scheduled offsets 17.5 ps, from u_pacing.u_allocator.config_rate[2][5]$_DFFE_PP_/CLK (281.9) to u_channel3.u_bank_even.u_macro/clk (299.3) (limit 80)
    PASS skew group decision built at -2.2 ps against 0.0 planned (tolerance 15): read decision: accumulator carry, stream choice and address mux into the SRAM address pins
    PASS skew group read_pointer built at 1.1 ps against 0.0 planned (tolerance 15): read address and enable, a few gates before the SRAM pins with their 50 ps hold
    PASS SRAM clock pins built at 5.7 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 8678
    PASS hold buffers 621.0 of 7403.9 um2 standard-cell area, 8.39% (limit 10%)
    PASS SLVT 1157 of 46327 cells, 2.50% (limit 35%)
      placed utilization 58.30%: 7561.6 um2 of cells and taps and 11235.8 um2 of SRAM in 32245.2 um2 of core; 46327 cells
    TARGETS PASS

    PASS parasitic annotation: 642 drivers listed, 642 read
    PASS parasitics: 0 loaded nets without extracted parasitics (642 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS skew group decision planned at 0.0 ps (limit +/-100)
    PASS skew group decision holds 176 registers
    PASS skew group read_pointer planned at 0.0 ps (limit +/-100)
    PASS skew group read_pointer holds 40 registers
    PASS clock arrival measured at 9092 of 9092 sinks
      insertion at 9092 sinks: earliest 173.3, mean 180.3, latest 187.5 ps; latest late arrival 204.4 ps at u_framer1.u_fifo.g_entry[5].entry_data[215]$_DFF_P_/CLK
    PASS insertion delay 204.4 ps at the latest sink with the late derate, 187.5 ps without (limit 350)
    PASS skew outside scheduled offsets 14.2 ps, from u_pacing.g_port[1].u_sequencer.preset_value[0][9]$_DFFE_PP_/CLK (173.3) to u_framer1.u_fifo.g_entry[5].entry_data[215]$_DFF_P_/CLK (187.5) (limit 80)
    PASS skew group decision built at -2.5 ps against 0.0 planned (tolerance 15): read decision: accumulator carry, stream choice and address mux into the SRAM address pins
    PASS skew group read_pointer built at 0.7 ps against 0.0 planned (tolerance 15): read address and enable, a few gates before the SRAM pins with their 50 ps hold
    PASS SRAM clock pins built at 3.4 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 8678
    PASS hold buffers 621.0 of 7403.9 um2 standard-cell area, 8.39% (limit 10%)
    PASS SLVT 1157 of 46327 cells, 2.50% (limit 35%)
      placed utilization 58.30%: 7561.6 um2 of cells and taps and 11235.8 um2 of SRAM in 32245.2 um2 of core; 46327 cells
    TARGETS PASS

Hand-off views
--------------

``make views`` wrote these into ``build/views`` (``SHA256SUMS``). The GDS
differs from that of the ``39f0d74`` build only in its header timestamps; the
netlist, SPEF, LEF, models and constraints are byte for byte the same::

    140d8ab54c4242b0ab03b61b5460d21a23d5f200d91f5100956bf572b52eb41e  mayenne.lef
    30f9f4300a592caf3253113da9c24833caaa8eec66dcf50b924573fe8753f7ab  mayenne.gds
    c9dcba6b81e1d1146a6f47fd9480a3bc9dffe85f7d7157ab58a0defe3d6530da  mayenne.v
    1902520c8c86061f2cfe71dcc53d158b7aafd9528aac0671de23d3f699607777  mayenne.spef
    a2e5983b67f6e0340bb3f3806dd4e9e38c2b65db04e0a33feae5f9844cafd712  mayenne_skew_schedule.rst
    3253b43f894ff26992a6d4281b1ea6eb1da602a4a5c2a4754ec0a1aabc9046fe  mayenne_func_SS.lib
    1a2dfd7ca82d83d5c22a08a7bf0bca807960a9c22ecb57a09fc583920350bc9e  mayenne_func_SS.sdc
    fac2917c00bea48018e6cb9335f3aff5a0d1495620f0955029b885d97367d43f  mayenne_func_FF.lib
    8aa9171523a3045a4187f92e03530b5ac9d18315e123454a49c70ce7bd557392  mayenne_func_FF.sdc
    3065e614ac7d97a2fc0319d354fc4bbbdc46e3740a453467e536134b7b5f9f41  mayenne_shift_SS.lib
    505d987edba9c105f78f90d77a4ee72d9b76a5ba86bb96a8352099e478c939f8  mayenne_shift_SS.sdc
    d682a1564d8388cd2d2bf343936a9ce0eb6924ea1bfa719baeb2999a08d75eec  mayenne_shift_FF.lib
    2c37d7b7b0afd11ddbf7cd4b22144a43bcc35082db53e12daeccc022b7dbc6b0  mayenne_shift_FF.sdc

The LEF check on the abstract::

    PASS one M7 track in 3 reserved by the layout settings (target one in 3)
    PASS build/views/mayenne.lef read to END LIBRARY
    PASS one macro, mayenne (1 found: mayenne)
    PASS macro size 206.658 BY 159.84 against the die, 206.658 by 159.84 um
    PASS 2152 M7 shapes in the LEF, 0 of them on a reserved track
    PASS 1077 of 1077 reserved M7 tracks (one in 3) open across the block
    PASS 19716 M7 shapes of the block under M7 obstructions of the LEF (0 uncovered)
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
    LEF PASS

The constraints of each mode and corner read back into a clean session of the
hand-off netlist and SPEF::

    Read back, mayenne_func_SS.sdc at the slow corner: setup WNS 78.2 ps against 78.2 ps in the routed session
    PASS setup: 23256 of 23290 endpoints equal within 0.10 ps, 34 output ports up to 29.0 ps more pessimistic (allowed 55.0), 0 differ
    Read back, mayenne_func_SS.sdc at the slow corner: hold WNS 34.9 ps against 34.9 ps in the routed session
    PASS hold: 23184 of 23218 endpoints equal within 0.10 ps, 34 output ports up to 29.0 ps more pessimistic (allowed 55.0), 0 differ
    SDC PASS
    Read back, mayenne_func_FF.sdc at the fast corner: setup WNS 281.5 ps against 281.5 ps in the routed session
    PASS setup: 23256 of 23290 endpoints equal within 0.10 ps, 34 output ports up to 17.2 ps more pessimistic (allowed 31.0), 0 differ
    Read back, mayenne_func_FF.sdc at the fast corner: hold WNS 12.2 ps against 12.2 ps in the routed session
    PASS hold: 23184 of 23218 endpoints equal within 0.10 ps, 34 output ports up to 17.2 ps more pessimistic (allowed 31.0), 0 differ
    SDC PASS
    Read back, mayenne_shift_SS.sdc at the slow corner: setup WNS 715.7 ps against 715.7 ps in the routed session
    PASS setup: 22706 of 23310 endpoints equal within 0.10 ps, 604 output ports up to 61.0 ps more pessimistic (allowed 78.3), 0 differ
    Read back, mayenne_shift_SS.sdc at the slow corner: hold WNS 34.9 ps against 34.9 ps in the routed session
    PASS hold: 22696 of 23300 endpoints equal within 0.10 ps, 604 output ports up to 61.0 ps more pessimistic (allowed 78.3), 0 differ
    SDC PASS
    Read back, mayenne_shift_FF.sdc at the fast corner: setup WNS 861.7 ps against 861.7 ps in the routed session
    PASS setup: 22706 of 23310 endpoints equal within 0.10 ps, 604 output ports up to 40.8 ps more pessimistic (allowed 52.2), 0 differ
    Read back, mayenne_shift_FF.sdc at the fast corner: hold WNS 12.2 ps against 12.2 ps in the routed session
    PASS hold: 22696 of 23300 endpoints equal within 0.10 ps, 604 output ports up to 40.8 ps more pessimistic (allowed 52.2), 0 differ
    SDC PASS

Against sign-off's own figures of the same run, the session that writes the
constraints reads functional setup at SS as +78.2 ps (sign-off +83.8 ps) and at
FF as +281.5 ps (+286.9 ps), functional hold as +34.9 ps (+32.8 ps) and +12.2 ps
(+10.1 ps), and shift setup as +715.7 ps (+721.2 ps) and +861.7 ps (+863.9 ps).
Setup comes out up to 5.6 ps lower and hold up to 2.1 ps higher. The
difference was not traced.

Handover test
-------------

``make handover`` on the release netlist (per-stream counts and holds in
*Handover test on the routed netlist*)::

    netlist build/flow/10_final.v sha256 c9dcba6b81e1d1146a6f47fd9480a3bc9dffe85f7d7157ab58a0defe3d6530da
    fallback_rate: stream 0: 3070 words accepted, 3070 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 1: 742 words accepted, 742 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 2: 3027 words accepted, 3027 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: stream 3: 3000 words accepted, 3000 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_rate: port 0: fallback from UHBR20 x4 to UHBR13.5 x4, hold 1900 ns (budget 1928 ns)
    fallback_rate: port 0: fallback from UHBR13.5 x4 to UHBR10 x4, hold 2051 ns (budget 2060 ns)
    fallback_lanes: stream 0: 2927 words accepted, 2927 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 1: 0 words accepted, 0 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 2: 4596 words accepted, 4596 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: stream 3: 4568 words accepted, 4568 delivered, 0 lost, 0 gaps, 0 repeated
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR20 x2, hold 1826 ns (budget 1864 ns)
    fallback_lanes: port 0: change from UHBR20 x2 to UHBR20 x1, hold 835 ns (budget 896 ns)
    fallback_lanes: port 0: change from UHBR20 x1 to UHBR20 x4, hold 1054 ns (budget 1160 ns)
    fallback_lanes: port 0: change from UHBR20 x4 to UHBR10 x4, hold 905 ns (budget 896 ns)
    fallback_lanes: port 0: fallback from UHBR10 x4 to UHBR10 x2, hold 2109 ns (budget 2128 ns)
    Handover: 2 runs clean, 0 not
