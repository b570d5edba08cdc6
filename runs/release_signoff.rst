Sign-off of the frozen RTL from a clean checkout
================================================

Run release-b4b1f12: ``make signoff THREADS=8`` on a clean checkout of commit
``b4b1f12``, which rebuilt synthesis, the flow to GDS, the four-state check, the
scan shift simulation and the target check, and then ran the whole sign-off. It
took 31 minutes and ended with SIGNOFF PASS. The checkout stood where the
locked limits could not be compared, so the lock check read N/A there; the
same sources' lock check was run on its own (``signoff run --only lock``) and
passed. Sign-off's verdict lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  bench        18 of 18 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  crossings    11 of 11 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  grid         7 of 7 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  macros       7 of 7 items passed, 497 s
    PASS  rtl          6 of 6 items passed, 669 s
    PASS  electrical   13 of 13 items passed, 672 s
    PASS  parasitics   3 of 3 items passed, 675 s
    PASS  corners      11 of 11 items passed, 678 s
    PASS  slack        54 of 54 items passed, 678 s
    PASS  routing      6 of 6 items passed, 1156 s
    PASS  power        6 of 6 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1353 s
    PASS  drc          3 of 3 items passed, 1521 s
    PASS  clocks       16 of 16 items passed, 1526 s
    PASS  constrained  19 of 19 items passed, 1526 s
    PASS  exceptions   3 of 3 items passed, 1527 s
    PASS  sdc          25 of 25 items passed, 1528 s
    PASS  mutants      2 of 2 items passed, 1622 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mayenne: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The target check of the same run (``make check-targets``, slow corner)::

    PASS parasitic annotation: 636 drivers listed, 636 read
    PASS parasitics: 0 loaded nets without extracted parasitics (636 drivers without a load)
    PASS SRAM clock pins among the sinks: 8 of 8
    PASS clock arrival measured at 9092 of 9092 sinks
      insertion at 9092 sinks: earliest 310.3, mean 319.4, latest 331.9 ps; latest late arrival 360.1 ps at u_pacing.g_port[1].u_repacer.owner_record[125]
    PASS insertion delay 331.9 ps at the latest sink (limit 350)
    PASS skew outside scheduled offsets 21.6 ps, from u_ingress.word_data[12]$_DFF_P_/CLK (310.3) to u_pacing.g_port[1].u_repacer.owner_record[125]$_DFFE_
    PASS skew group decision built at -2.0 ps against 0.0 planned (tolerance 15)
    PASS skew group read_pointer built at 0.8 ps against 0.0 planned (tolerance 15)
    PASS SRAM clock pins built at 7.7 ps against 0 planned (tolerance 15)
    PASS hold buffers found: 5582
    PASS hold buffers 464.8 of 7179.0 um2 standard-cell area, 6.47% (limit 10%)
    PASS SLVT 1027 of 43295 cells, 2.37% (limit 35%)
      placed utilization 57.60%: 7336.7 um2 of cells and taps and 11235.8 um2 of SRAM in 32245.2 um2 of core; 43295 cells
    TARGETS PASS

A second run on the same checkout with the release bars (``signoff run
--release -j 8``, 28 minutes) also ended with SIGNOFF PASS and the same list of
checks.

The figures behind the README's table are in ``runs/signoff.csv``, which this run
matched within sign-off's record tolerance (record: 16 of 16 items passed).
