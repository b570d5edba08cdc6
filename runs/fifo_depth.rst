Crossing FIFO depth
===================

Each port's crossing FIFO holds ``CDC_FIFO_DEPTH`` entries of 256 bits, and the
legal depths are 5 to 7. The specification (Crossing FIFO and credit loop) works
the credit loop out to 5 to 6 link cycles, which rules out depth 5 and leaves
depth 6 usable only if the loop stays at 5 link cycles. The choice between 6 and
7 is made by the sustained workload of the testbench, which must reach
``stream_gbps`` 120, and then by the placed cell count nearest 52,000.

The testbench cannot override parameters, so each depth ran in its own clone
of the repository at commit ``746ff10`` (``build/depth/d5`` to ``d7``), with the
default of ``CDC_FIFO_DEPTH`` in ``rtl/mayenne.v`` set to the depth. In each
clone all ten testbench runs went through sign-off's Verilator bench (``signoff run
signoff/mayenne.toml --only bench --out build/bench``), then ``make place
CDC_FIFO_DEPTH=N THREADS=2``. Synthesis takes the depth from make, and the
register counts confirm that it did: each FIFO has 256 registers per entry plus
its pointers (1,314, 1,571 and 1,828).

Results
-------

Depth 7 is the reference. The bench figures come from the runs depthN-bench and
the layout figures from depthN-place.

=======================================  ==========  ==========  ==========
figure                                   depth 5     depth 6     depth 7
=======================================  ==========  ==========  ==========
``stream_gbps`` (goal at least 120)      100         120         120
throughput before rounding (Gbps)        100.202     119.799     119.799
idle blocks in the 64-packet window      512 a port  0           0
peak fill in the workload (words)        479         18          18
testbench runs passed (of 10)            6           8           8
standard cells after synthesis           32,375      33,235      33,826
registers and latches                    9,738       10,252      10,766
standard cells as placed                 35,698      36,683      37,125
cells of the two FIFOs as placed         3,517       4,082       4,596
standard-cell area as placed (um2)       6,178       6,430       6,610
design area with SRAMs (um2)             17,572      17,824      18,004
utilization of the core                  54.7%       55.5%       56.1%
core_clk WNS as placed (ps)              32.6        14.5        25.4
worst link clock WNS as placed (ps)      1,176       1,036       1,087
SLVT share as placed                     4.5%        3.7%        3.6%
=======================================  ==========  ==========  ==========

The outline is frozen, so utilization moves with the cells. Placed timing is at
the slow corner with ideal clocks and estimated parasitics, and TNS is 0 in all
three. The FIFO cells are counted as in the first placement record.

At depth 5 the link runs dry. The workload log shows the rate that the
specification predicted, about 50 Gbps a port::

   port 0: 3968 stream words in 64 packets over 10138000 ps, 512 idle blocks
   FIGURE stream_gbps 100
   ERROR stream 0: peak fill 479 in steady state, far above TARGET_FILL

The backlog then fills the stream buffers, and in the two lane and rate fallback
runs words are lost on the port that is not changing (``stream 2 words 3081 to
3081 lost``). Depth 5 fails the workload, ``fallback_lanes``, ``fallback_rate``
and ``fallback_slow``.

Depths 6 and 7 give the same workload to the picosecond. Each port sends 64
packets in 6,759 ns, one entry per 3.3 ns link cycle, with no idle block::

   port 0: 3165 stream words in 64 packets over 6759000 ps, 0 idle blocks
   stream throughput 119.799 Gbps over both ports
   FIGURE stream_gbps 120

At both depths ``fallback_rate`` and ``fallback_slow`` fail on the hold budget
(1,955 ns against 1,928 ns, and 2,123 to 2,125 ns against 2,060 ns), exactly as
they already stand in the testbench's pending list. The FIFO depth does not move
these holds.

Depth 7 costs 591 cells over depth 6 after synthesis and 442 as placed, well
under the 1,300 cells per entry that the specification estimated. All three
depths are far from 52,000 placed cells, and depth 7 is the nearest (14,875
short, against 15,317 at depth 6).

Loop margin
-----------

The RTL simulation crosses the pointers with no delay, so the runs at 1.0 ns
cannot tell how close depth 6 is to the edge. The workload binary of each clone
ran again with a slower core clock (``+period_ns``) and the link clocks
unchanged. This stretches the core part of the loop, eight or nine core cycles
from the read pointer's synchronizer to the FIFO write. The source slows with
the core, so the figure falls for a correct design, and the idle blocks are the
measure of an underrun. These are the runs depth6-core-sweep and
depth7-core-sweep.

==================  =====================  =====================
core period (ns)    idle blocks, depth 6   idle blocks, depth 7
==================  =====================  =====================
1.05, 1.1, 1.2      0                      0
1.25                89 a port              0
1.3                 186 a port             0
1.4, 1.5, 1.6       not run                0
==================  =====================  =====================

Depth 6 starts to underrun when the loop grows by about 2 ns (0.25 ns on each of
eight or nine cycles). Each pointer crossing is bounded at 1.0 ns, so the two
crossings of a real layout can take about that much. Depth 7 holds up to 1.6 ns,
where the core's slot rate (0.625 slots per ns) nears what four lanes take
(0.606).

Decision
--------

Depth 7, the default, stays. Depths 6 and 7 both reach the goal of 120 Gbps,
and depth 7 is the nearer to 52,000 placed cells. Depth 7 also keeps its rate
when the loop is stretched by more than twice what depth 6 can take. Its cost is
442 placed cells and 0.6 points of utilization. The planned figures (52,000 placed
cells, 1,300 cells per entry) are far from what was measured and should be
corrected in the specification.

Not checked
-----------

- The crossing delays themselves. The sweep stretches the core side only, and
  no timed or gate-level simulation of the loop was run.
- Link clocks other than exactly 3.3 ns, and link phases other than the
  testbench's two start offsets. The lower rates need fewer entries.
- Coverage, mutants and gate-level runs at depths 5 and 6.
- Cell counts after the clock tree, hold repair and routing.
- One seed of each run.
