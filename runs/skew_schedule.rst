Skew schedule of the read decision
==================================

The plan clocks the pacing accumulators and the share registers that feed them
(``pace_accumulator`` and ``share_active`` under ``u_pacing.u_pace``, 176
registers) up to about 60 ps early, to give the accumulator carry more room. The
decision logic met timing at synthesis without that, so the placed paths were
read first and the offset was then built once to see what it buys.

Placed paths
------------

With ideal clocks and estimated parasitics at the slow corner, the placed design
leaves the decision about 100 ps of setup slack from the group to the SRAM
address pins, and about 180 ps on the paths into the accumulators. No path of
the decision needs an early clock there.

After the clock tree, the worst setup path of the block is still the decision
into the SRAM address pins (run cts-sram, +11.6 ps). It is set by the hold
buffers that the SRAM's 50 ps hold puts on the address nets, which the read
pointer's short paths share with the decision's long ones.

Trial
-----

The trial (skew-trial) planned the group at -30 ps. On each leaf net of the
group the stage moved the group's clock pins to a buffer of their own, of the
leaf buffer's cell, fed two levels nearer the root. That took one buffer stage
off their clock path, and no trim was needed::

    Skew group decision: 176 registers on 12 taps, -30.2 ps against -30.0 planned

==========================  ===============  ================
figure                      offset 0         offset -30 ps
==========================  ===============  ================
built offset (SS, FF)       -2.1, -1.4 ps    -30.2, -17.2 ps
setup WNS (SS)              +11.6 ps         +1.6 ps
hold WNS (SS, FF)           +32.9, +13.3 ps  +35.0, +14.5 ps
hold buffers                3,343            3,502
hold buffer area            288.7 um2        301.0 um2
==========================  ===============  ================

The early clock did not reach the decision path. Setup repair spent the gained
slack on cell area, and hold repair put its buffers on the same address nets,
so the path ended 10 ps worse and 159 hold buffers more were needed. Every
offset also takes hold margin from the short paths out of the group.

Decision
--------

The group is planned at 0 ps in the skew schedule, with this reason beside it.
The mechanism stays in the clock tree stage and builds an early group whenever
the schedule gives one. At the fast corner an offset built from a buffer stage
comes out at a little over half of its slow-corner value, which a later plan
must allow for.
