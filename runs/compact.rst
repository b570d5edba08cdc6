Compact derivative: floorplan trials and the chosen layout
==========================================================

Release 1.4 puts release 1.3 on a die of at most 28,000 um2, 15% below the released
33,032 um2. The outline is 536 rows of 3,468 sites: a core of 187.27 by 144.72 um in a
die of 189.43 by 146.88 um (27,824 um2). Two SRAMs stacked take 168 um, so all eight
must stand side by side, and release 1.3's row of four 14.04 um channels (189.92 um)
is wider than the core. The 53.51 um that the macros leave is shared by the channels
and any margins, and the trials differ in how.

Trials
------

Each trial was built from synthesis to the routed database at four threads with the
level's settings and one or two of them changed (``channel_width``,
``channel_rows``, ``sram_row_align``, ``sram_row_place``), and judged at placement
and global route before its routed figures were read.

=====  ====================================  =========  ============  ==========  ==========  ==============
trial  arrangement                           placed     first route   left after  wire (GR)   routed setup SS
                                             WNS (SS)   overflow      GR          um          / hold FF, ps
=====  ====================================  =========  ============  ==========  ==========  ==============
A      north row, four 13.378 um channels,   +19.6 ps   15,966 tr.    60 tr. on   429,047     +70.0 / +12.4
       flush at both ends                                             57 edges
B      north row, four 10.0 um channels      -62.8 ps   28,674 tr.    111 tr. on  548,985     +63.5 / -3.0
       without rows, row flush west                                   110 edges
C      row at mid-height, four 13.378 um     +19.9 ps   3,211 tr.     4 tr. on    423,783     +49.1 / +15.2
       channels, logic on both sides                                  4 edges
=====  ====================================  =========  ============  ==========  ==========  ==============

Release 1.3 had 20,421 tracks of first overflow, 73 edges left after the extra
iterations, and 447,790 um of wire. Every trial routed with no violation.

In trial B the channels hold no rows, so the stream channel logic and the read capture
move below the row, 28% more wire is needed and placement misses setup by 63 ps on the
read paths. It also left three FF hold violations after routing. In trial C the
channels open at both ends and the router has the least to do, but the row parts the
framers: port 1's lane pins fall on the north half of the east edge and its framer
sits above the row while port 0's sits below, and the worst setup slack is the
lowest. Trial A keeps release 1.3's data flow from west to east, with ingress at the
west edge, the stream channels in the row and the re-pacers and framers below, and it
has the best setup slack. It is the chosen floorplan.

The first run of trial A left a 1.7 um strip of rows between the row's ends and the
core's edges. The grid builder added a strap in that strip on its own, with no free
M7 track above it, and the grid stage stopped there. Setting the channels to fill the
core width (13.378 um each) removes the strip.

Chosen floorplan
----------------

.. image:: compact_layout.png

The level built at eight threads gives these figures from the flow's own timer (stage
``10_final``, extracted parasitics):

==========================  ================  ================
figure                      release 1.3       compact
==========================  ================  ================
setup, func SS / FF         +52.8 / +265.0    +57.2 / +277.3
hold, func SS / FF          +34.0 / +12.2     +39.7 / +13.7
setup, shift SS / FF        +771.8 / +887.1   +788.6 / +893.1
first route overflow        20,421 tracks     14,895 tracks
wire after global route     447,790 um        441,695 um
router violations           0                 0
==========================  ================  ================

A channel of 13.378 um has about 263 free M5 tracks, 139 free M7 tracks and 371 M3
tracks. As routed, 385, 735, 946 and 467 nets leave channels 0 to 3, against 479, 779,
1,023 and 606 in release 1.3. The tightest global route cell is at the top of channel
2 at 107% of what the router can fill, and 0.2% of the die is above 100%.

Area by class
-------------

From ``make compact-check-targets`` and the same script on release 1.3's routed
database, at SS:

==================  ===============  ===============
class (um2)         release 1.3      compact
==================  ===============  ===============
SRAMs               11,235.8         11,235.8
function cells      6,656.6          6,692.7
hold buffers        625.4 (8.59%)    310.5 (4.43%)
spare cells         none             145.7
taps                157.7            109.2
core                32,245.2         27,102.0
die                 33,032           27,824
core utilization    57.9%            68.2%
==================  ===============  ===============

Spare cells are counted apart and are in neither the hold-buffer nor the SLVT ratio.
The hold-buffer ratio is of the standard-cell area without them.

Scan chains by clock gate
-------------------------

The same floorplan was built twice at eight threads, with the chains stitched by
place as in release 1.3 and gate by gate:

========================  ==================  ==================
figure                    by place            by gate
========================  ==================  ==================
hold buffers              8,398 (588.0 um2)   3,689 (310.5 um2)
share of cell area        8.11%               4.43%
cells as placed           44,848              40,319
scan wire                 19,872 um           38,260 um
setup, func SS            +42.6 ps            +57.2 ps
hold, func FF             +13.6 ps            +13.7 ps
========================  ==================  ==================

Cells as placed (without the 1,332 spare cells) are 40,319, 13% under the planned
46,300, because the chains no longer need most of their hold buffers.

Not run here
------------

The trials were judged at the slow corner by the flow's timer, and their sign-off
was not run. Trial C's mid-height row was not tried with narrower channels.
