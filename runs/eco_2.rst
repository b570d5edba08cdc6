Metal-only change: STATUS stop bits from spare cells
====================================================

Release 1.5 adds three bits to the global STATUS register: the stopped bit of each
port ([5:4]) and a sticky stop flag ([6]) that a write to STATUS clears (*Mayenne-LTC
interface*, Register map). It is the first change made with release 1.4's spare
cells, as it would be made once the base layers of release 1.4 were committed: every
cell keeps its master and place, fill included, and only wires and vias change.

The RTL change is ``eco/status.patch`` on release 1.4's RTL (release 1.1's RTL with
``eco/rtl.patch`` and ``eco/lp.patch``), and the testbench change is
``eco/status_bench.patch`` on release 1.1's patched testbench, written from the
interface document alone, without the RTL patch. ``make`` applies both to
a copy in ``build/mayenne_eco2/src``. The patched RTL is synthesized afresh with the
compact level's settings (32,496 cells, 10,761 registers) and proved equal to the
patched RTL (``make eco2-equivalence``, EQUIVALENT). Sign-off's equivalence then proves
the changed layout against that netlist.

How the stage works
-------------------

``flow/eco_spares.tcl`` reads release 1.4's routed database
(``build/mayenne_compact/flow/12_final.odb``) with its extracted parasitics and:

#. finds the registers it needs by the names that synthesis gave them, and the nets
   between them by function: it evaluates the cells' Liberty functions forward from a
   few register outputs over all their input patterns and keeps the nets whose truth
   table is the one wanted;
#. maps the patched logic onto 18 spare cells (the plan gives the mapping), each the
   nearest free spare of its kind to the mean of the cells that its nets join, within
   30 um;
#. takes the new register's clock from the leaf of the nearest register on the
   ungated core tree, and its reset from the nearest copy of the core reset;
#. lifts the spares' do-not-touch flag for the edit, cuts their inputs off the
   cluster's tie-low net, connects them, and checks that every tie-low net keeps its
   tie cell;
#. destroys the wires of the 35 nets whose pins changed and routes them again with
   the incremental global router and the detailed router, on the released routes of
   all other nets;
#. checks that every cell keeps its master, place and orientation, and writes the
   database, which ``flow/final.tcl`` turns into the final views as for every level
   (``build/mayenne_eco2/flow/14_final.*``).

The stage takes 13 s and the final views 24 s at eight threads. Its log::

    Found the global region decode (inverted): _14507_
    Found the STATUS offset decode (inverted): _14509_
    Found port 0 stopped (true): _14729_
    Found port 1 stopped (true): _14730_
    Found the core reset (true): net2107, net2104, net2095, net2091, net2105, net2514, net2096, net2512, net2114, net2896
    Free spares: 222 nand2, 222 nor2, 222 inv, 111 buf, 111 aoi21, 111 oai21, 111 xor2, 111 flop
    Gate status_address   nor2   on spare_r01_c03_nor2_1     at (  43.6,   20.9),  10.4 um from its mean
    ...
    Gate select6          inv    on spare_r01_c04_inv_0      at (  56.3,   20.9),   6.7 um from its mean
    Clock of spare_r02_c04_flop_0 from leaf clknet_leaf_135__13523_, 0.8 um from u_pacing.u_allocator.stream_request_value\[0\]\[7\]$_DFFE_PP_
    Core reset from net2512, 7.9 um from the new register
    Wire of the changed nets: 145.9 um as released, 470.9 um now (+325.0 um)
    Cells unchanged: 315060, masters, places and orientations as released
    Spare cells used: 18 in clusters r01_c03, r01_c04, r01_c05, r02_c04, r02_c05, r02_c06

The detailed router finished the changed nets in 1.1 s with no violation. The first
run of the stage stopped at the first cut with ODB-0370, since the spares are
do-not-touch against repairs and that also bars disconnecting them; the stage now
lifts the flag on the used spares and their tie nets for the edit and sets it again.

A first query took each register's QN net as its value and found a decode of
``state == 8`` for each port. Release 1.4's ``cfg_addr`` flops showed that the QN nets
carry the inverted value (their D pins take the ingress word's bits through an
inverter from another flop's QN), so that query had found ``state == 7``. The stage
now enters every QN net inverted, and the nets it finds are the ones that the design
review of the metal-only change traced through the changed netlist (the design
review's section on release 1.5, ahead of R39).

.. image:: eco_2_change.png

The picture shows the changed wires by layer and the used spares in black over release
1.4's cells, from ``make eco2-picture``; ``eco_2_change_zoom.png`` shows the same
around the change. The six long tie-low nets run along the clusters' rows.

Stops on bad inputs
-------------------

``make eco2-stops``, run by hand outside CI, gives the stage three bad inputs. Each
stops it with its own message::

    eco2_reach_too_small: stopped as it should be
    Error: eco_spares.tcl, 321 no free spare nor2 lies within 2.0 um of status_address at (48.6, 26.3)
    eco2_register_renamed: stopped as it should be
    Error: eco_spares.tcl, 178 register u_ingress.cfg_write, which the change needs, is not in the database
    eco2_tie_cut: stopped as it should be
    Error: eco_spares.tcl, 466 the cuts left the tie-low net of cluster r00_c00 without its tie cell

Timing before and after
-----------------------

The whole design's worst slacks are release 1.4's, since no changed path is the worst
of any scene (``flow/final.tcl``, extracted):

==========  ====================  ====================
scene       setup WNS, 1.4 / 1.5  hold WNS, 1.4 / 1.5
==========  ====================  ====================
SS func     +57.2 / +57.2 ps      +39.7 / +39.8 ps
FF func     +277.3 / +277.3 ps    +13.7 / +13.7 ps
SS shift    +788.6 / +788.6 ps    +39.7 / +39.8 ps
FF shift    +893.1 / +893.1 ps    +13.7 / +13.7 ps
==========  ====================  ====================

At the rewired endpoints (``make eco2-paths``, extracted, worst of both modes):

==========================================  ==========================  ==========================
endpoint                                    setup SS, before / after    hold FF, before / after
==========================================  ==========================  ==========================
``global_selected[4]`` D                    +250.2 / +165.8 ps          +40.4 / +66.4 ps
``global_selected[5]`` D                    +251.6 / +168.1 ps          +38.5 / +64.2 ps
``global_selected[6]`` D                    +416.9 / +309.7 ps          +48.6 / +60.6 ps
``stop_seen`` (``spare_r02_c04_flop_0``) D  new, +402.5 ps              new, +57.2 ps
==========================================  ==========================  ==========================

The new register's clock arrives 304.0 ps after the clock port at SS and 191.6 ps at
FF, 5.3 and 2.0 ps after the mean of the core sinks, and skew outside the scheduled
offsets stays 19.5 ps at SS and 15.6 ps at FF. No hold or slew fix was needed, so no
spare buffer was used. The first version of ``scripts/changed_paths.tcl`` read the
parasitics before it defined the shift scene, and its shift hold figures (+35.4 ps at
the new register) lacked wire RC; the review caught it (R39) and the script now stops
when an endpoint's net has no wire capacitance in a scene.

Sign-off
--------

Run eco2-record, ``signoff run signoff/mayenne_eco2.toml --record`` on the working tree
of commit ``19bee67``, ended SIGNOFF PASS with 29 checks in 16 minutes at ``-j 8``::

    PASS  frozen       5 of 5 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  bench        18 of 18 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 939 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS mayenne_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================  ==========  ===============================================
figure             value       goal
=================  ==========  ===============================================
cells_added        0           at most 0
cells_removed      0           at most 0
cells_resized      0           at most 0
cells_moved        0           at most 0
nets_rerouted      38          recorded; the change touches 35, and the router
                               moved 3 neighbours
power_mw           49.64       at most 55.0 (macros 36.81, clock 3.44)
=================  ==========  ===============================================

Setup at SS is +68.7 ps against release 1.4's +68.1 ps. The worst path of release 1.4
ran from ``rsp_ready``, whose budget counts from the clock arrival at a reference
register; the new sink moved that reference (the stand-alone constraints' port delays
moved by about 0.4 ps), and the worst path is now inside the slot allocator. Hold at FF
is +13.3 ps as before, and the static drop 1.12% on VDD and 1.33% on VSS.

The level's own checks passed on the same build: the four-state runs of the patched RTL
(``make eco2-xcheck``, four runs clean), the scan shift through the 20 chains of the
changed netlist, the target check (above), the floorplan check with 18 spares used and
111 clusters keeping a free cell, and the handover test with seeds 1 to 3 and the SRAM
read window (two runs clean for each seed). ``make eco2-views`` wrote an LEF
byte-equal to release 1.4's.

Not run or not checked
----------------------

* The equivalence checker found the changed netlist against the patched RTL
  inconclusive ("no relation between the registers was found"). The cause is not the
  new register's spare cell name, as first thought: the checker pairs that register by
  behaviour, but finds no partner for the 143 clock gates that the clock tree copies,
  and release 1.4's routed netlist fails the same way against its own RTL. Pairing by
  name fails on the reference's generated register names. The proof is in two steps
  instead: the patched netlist against the patched RTL (the equivalence checker) and
  the layout against the patched netlist (sign-off's equivalence).
* The fault cost of leaving the new register off the chains (44 faults) is counted
  by hand; no ATPG was run.
* A second used spare flop off the chains would be listed by the floorplan check,
  not refused.
