First routed design
===================

This is the first pass of the block through the clock tree, routing and the
final views, with the scan chains stitched, and the first whole sign-off run on
it. The stages are ``make build/flow/10_final.odb`` on the working tree after
commit ``746ff10``, with the RTL, constraints and scan stitching of that morning
(runs route-func, route-modes and route-stitched), and once more with the scan
clock buffer that the first sign-off run asked for (route-scanclk). The picture
of route-scanclk shows the signal metal, M2 to M7, with the SRAM row along the
north edge.

.. image:: first_route.png
   :width: 800

Clock tree and repair
---------------------

The SRAM clocks hang on the register tree as described in *SRAM clocks on the
register tree*, and the read decision's group is planned at 0 ps as described in
*Skew schedule of the read decision*. Timing is repaired in both modes at both
corners. The first routed run (route-func) repaired the functional mode alone.
A look at the shift mode on its clock tree then showed two hold misses at the
fast corner, on the mode acknowledge into the core synchronizer. In shift mode
every tree runs on ``scan_clk``, and the shift constraints rightly keep this
hold check::

    u_framer1.u_handshake.u_ack_sync.stage1$_DFF_P_/D  197.53  186.89  -10.64 (VIOLATED)
    u_framer0.u_handshake.u_ack_sync.stage1$_DFF_P_/D  198.72  190.82   -7.90 (VIOLATED)

The stages now time the shift mode as scenes of their own beside the
functional mode, so that every repair sees both.

Routing
-------

The first detailed route (route-func) closed with no violation but stopped at
the row fill, because LVT cells need LVT fillers (DPL-0050). The fill now takes
the filler cells of all three flavours. Global routing leaves a few gcell edges
over the capacity that the 25% layer adjustment keeps in hand, none short of
real tracks, and no overflow is reported. Detailed routing takes about 15 s on
four threads and ends with no violation. The technology LEF has no antenna
rules, and check_antennas finds nothing.

=============================  ==========  ===========  ===============
figure (ps, slow corner)       route-func  route-modes  route-stitched
=============================  ==========  ===========  ===============
setup WNS after the tree       +11.6       +13.0        +16.7
setup WNS at global route      +20.8       +23.9        +25.4
setup WNS after repair there   +82.0       +73.3        +84.4
hold WNS, fast, at that point  +18.8       +20.1        +13.5
gcell edges over adjustment    12          2            8
router violations              0           0            0
hold buffers                   4,573       6,022        5,998
=============================  ==========  ===========  ===============

Final views and sign-off
------------------------

Extracted timing of route-stitched meets in every mode and corner. Sign-off
agrees within 7 ps on setup and 1 ps on hold.

==========  ============  ============  ============  ============
scene       setup (flow)  hold (flow)   setup (sign)  hold (sign)
==========  ============  ============  ============  ============
func SS     +90.1         +37.1         +96.9         +36.3
func FF     +289.2        +13.0         +295.2        +12.5
shift SS    +803.7        +37.1         +806.7        +36.3
shift FF    +903.3        +13.0         +904.2        +12.5
==========  ============  ============  ============  ============

The whole sign-off run ended SIGNOFF FAIL on three checks:

* ``electrical`` failed on ``port_buffers``: ``scan_clk`` reached the three
  clock muxes with no buffer. The port is held by case analysis in the
  functional mode, so neither port buffering nor the tree builder touched it.
  The clock tree stage now puts an LVT buffer on it.
* ``bench`` failed on two pending rows of the testbench under which nothing
  fails any more (``fallback_rate`` and ``fallback_slow``). The rows are to be
  removed by the testbench's owner.
* ``record`` has no row in ``runs/signoff.csv`` yet, which a run with
  ``--record`` writes.

Every other check passed: routing (0 router violations), drc (0 markers in
judged rules, 29,049 in the 15 rules that stock blocks break too, on 68 of 336
windows), lvs, grid, ir (VDD 1.57%, VSS 1.77% at the assumed bumps), timing,
clocks (port skew 8.7 ps on ``core_clk`` at SS) and the logic checks.

Second sign-off run
-------------------

After the scan clock buffer, the flow was run again from synthesis (route-scanclk)
and the whole sign-off run was repeated with ``--record``. It ends SIGNOFF PASS,
with 28 checks passed. The testbench's pending rows had been removed in the
meantime, so ``bench`` passes too.

==============================  ==================  ==================
figure                          route-stitched      route-scanclk
==============================  ==================  ==================
verdict                         FAIL (3 checks)     PASS
setup slack, func SS / FF       +96.9 / +295.2 ps   +94.9 / +301.2 ps
hold slack, func SS / FF        +36.3 / +12.5 ps    +34.3 / +11.7 ps
hold slack, shift SS / FF       +36.3 / +12.5 ps    +34.3 / +10.0 ps
``core_clk`` latency, SS        312.8 ps            313.8 ps
clock skew                      62.9 ps             62.7 ps
port skew                       41.4 ps             42.9 ps
IR drop VDD / VSS               1.57% / 1.77%       1.57% / 1.76%
router violations, drc markers  0, 0                0, 0
lvs opens, shorts               0, 0                0, 0
placed cells                    43,708              43,295
==============================  ==================  ==================

The drop and the markers left to the stock rules (29,395) are as before. The drc
deck ran on 68 of the die's 336 windows, so the other windows are unchecked.
