First placement
===============

This is the first full synthesis and placement of the block, at the default
crossing FIFO depth of 7. It was made with ``make place`` in the main checkout at
commit ``746ff10`` (run first-place). The run in the depth-7 clone of the FIFO
depth study (depth7-place) gave the same netlist and the same placement, figure
for figure, so the flow repeats exactly from a clean checkout.

Outline
-------

The outline is frozen from the first synthesis area written in the flow's
settings, 5,531.4 um2 of standard cells plus 11,236 um2 of SRAM at 52%
utilization and 1.3:1.

===========================  ==========================================
item                         value
===========================  ==========================================
core                         204.498 x 157.680 um, 32,245 um2
die                          206.658 x 159.840 um (1.08 um margin)
rows                         584 rows of 3,787 sites
fixed cells in the core      11,466 um2 (eight SRAMs and 5,408 tap cells)
standard cells as placed     6,610 um2
utilization                  56.1% of the core
standard cells alone         31.8% of the core outside the fixed cells
===========================  ==========================================

The utilization is 4 points above the 52% start, because the cells grew from
5,543 um2 after synthesis to 6,610 um2 as placed. The specification's outline
was derived from 7,300 um2 and would have been about 215 by 165 um.

Cells by unit
-------------

Registers, latches, clock gates and SRAMs are counted with the unit in their
name. A cell without a name of its own is counted with the nearest named cell in
its fan-out, and a buffer that drives an output port with the unit behind that
port. The lane encoder row therefore holds the 528 lane output buffers. Counts
are of standard cells, summed over all instances of a unit.

====================================  =========  =========  ======  =========  ======
unit                                  instances  synthesis  placed  registers  plan
====================================  =========  =========  ======  =========  ======
``ingress``                           1          237        411     175        1,500
``config_regs``                       1          2,584      2,800   591        1,500
``stream_channel``                    4          5,131      5,863   2,232      6,000
``pace_state``                        1          1,493      1,426   312        2,000
``slot_allocator``                    1          1,859      2,002   468        1,500
``repacer``                           2          4,817      5,504   1,308      4,000
``training_sequencer``                2          1,711      1,852   368        2,500
``cdc_fifo``                          2          4,412      4,596   3,656
``mode_handshake``                    2          250        252     50
``port_framer`` control               2          212        332     26
``lane_scrambler``                    8          5,725      5,880   1,024
``lane_encoder``                      8          5,321      6,108   528
framers together                      2          15,920     17,168  5,284      18,000
resets, clock muxes, synchronizers               54         78      28         500
scan output ties                                 20         21      0
total                                            33,826     37,125  10,766     37,500
====================================  =========  =========  ======  =========  ======

Synthesis came out 10% under the planned 37,500 cells. Placement added 3,299
cells. Of these 2,429 are buffers from the timing-driven global placement, 741
are the port buffers (137 on inputs, 604 on outputs) and 94 come from the repair
of slew and fan-out. The specification expects the clock tree, hold buffers and
repair to reach about 52,000 cells, and this start is 14,875 below that.

SLVT cells are 0.9% after synthesis (308 of 33,826), 1.6% after global placement
and 3.6% after repair, because every port buffer is SLVT. The limit is 35%.

Placed timing
-------------

Setup at the slow corner, with ideal clocks, estimated parasitics and the
uncertainties of the constraints. The placement goal is a core WNS of -50 ps or
better.

=========  =======================  =======================
clock      after global placement   after repair
=========  =======================  =======================
core_clk   WNS 30.6 ps, TNS 0.0     WNS 25.4 ps, TNS 0.0
lnk0_clk   WNS 1,304.5 ps, TNS 0.0  WNS 1,302.3 ps, TNS 0.0
lnk1_clk   WNS 1,087.3 ps, TNS 0.0  WNS 1,087.1 ps, TNS 0.0
=========  =======================  =======================

The worst core paths as placed::

   u_framer0.u_fifo.free[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.61  902.25   25.36 (MET)
   u_framer0.u_fifo.free[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.76  886.79   40.97 (MET)
   u_pacing.u_allocator.remainder[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  927.68  874.65   53.04 (MET)
   u_pacing.g_port[1].u_repacer.first_word[125]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  901.60  847.35   54.26 (MET)
   u_pacing.g_port[1].u_repacer.second_word[125]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  901.61  847.34   54.27 (MET)

The worst path starts at the FIFO's write pointer (``write_code[3]``) and ends
at the free-entry count that the re-pacer spends as credit. It passes 15 cells
for the Gray decode, the difference modulo 14 (three full adders) and the
limit at the depth. The next is one restoring step of the slot allocator's
divider, a chain of eight full adders. The re-pacer's pack registers follow.

The other groups have wide margins. The worst lnk0 path ends on a scrambler key
(1,302 ps) and the worst lnk1 path on an encoder's lane register (1,087 ps). The
bounded crossings have 433 ps left at ``u_framer1.u_encoder1.lane_data[39]``,
the reset synchronizers 753 ps and the clock gate enables 357 ps.

The SRAMs have a typical view only, so the slack of every path to or from an
SRAM pin is an estimate. No SRAM pin is among the five worst core endpoints.

Not checked
-----------

- Hold, which is timed from the clock tree on.
- The fast corner, the shift mode and parasitics from routing.
- The floorplan and scan checks and equivalence on this placement, which
  ``make ci`` runs.
