Handover test on the routed netlist
===================================

The handover test runs the testbench's two fallback runs on the routed netlist
and counts every stream word from the ingress to the lane sinks. Run
handover-routed is ``make handover THREADS=2`` on ``build/flow/10_final.v`` of
the release build (run release-1.0), and run handover-fault is
``make handover-fault THREADS=2`` on copies of the same file.

==================  ==================================================================
netlist             ``build/flow/10_final.v``
sha256              ``c9dcba6b81e1d1146a6f47fd9480a3bc9dffe85f7d7157ab58a0defe3d6530da``
routed DEF sha256   ``3d4dd26b7143fd91fa4bcb4da717547bf890f30739e15fcd1a496b91f76ebe59``
==================  ==================================================================

How it runs
-----------

``scripts/handover.py`` writes the kit's cell models as the scan shift
simulation does (RVT models, with LVT and SLVT copies, and no specify blocks),
and simulates them in four states with ``sim/fakeram_256x128.v``, the netlist
and the testbench. The top is the four-state watch of ``tests/xcheck_tb.sv``
around ``mayenne_tb``, so the control outputs and the sync headers are also
checked for unknown values once reset has acted. The testbench drives
``scan_en``, ``test_mode`` and ``scan_in`` low from time zero, which is how the
netlist's scan ports are held.

A run passes only when the simulator exits with 0, the last verdict is BENCH
PASS and the watch says XCHECK PASS, no ERROR line is printed, and every
stream's count line parses with accepted equal to delivered and no word lost
no gap and no repeated word. Each stream that the run drives must have carried
words, port 0 must open a new data session for each step, and each step must
appear in the log with its hold and a peak fill within its bound. In
fallback_lanes that includes the four-to-two lane change at UHBR20 and the
fallback from UHBR10 x4 to UHBR10 x2 that the sink's failure report starts. A
count or step line that does not parse, a missing log or verdict, a simulator
that does not start and a run over one hour all fail.

Results
-------

Both runs passed, in 7 and 9 s of simulation.

===============  ======  ========  =========  ====  ====  ========
run              stream  accepted  delivered  lost  gaps  repeated
===============  ======  ========  =========  ====  ====  ========
fallback_rate    0       3070      3070       0     0     0
fallback_rate    1       742       742        0     0     0
fallback_rate    2       3027      3027       0     0     0
fallback_rate    3       3000      3000       0     0     0
fallback_lanes   0       2927      2927       0     0     0
fallback_lanes   1       0         0          0     0     0
fallback_lanes   2       4596      4596       0     0     0
fallback_lanes   3       4568      4568       0     0     0
===============  ======  ========  =========  ====  ====  ========

Streams 0 and 1 run on port 0, which takes the steps, and streams 2 and 3 on
port 1, which carries on at UHBR20 x4. Each step of port 0, with its hold and
the peak fill of each of its streams:

===============  ==========================================  =========  ======  ====  =====  =====
run              step of port 0                              hold (ns)  stream  peak  start  bound
===============  ==========================================  =========  ======  ====  =====  =====
fallback_rate    fallback UHBR20 x4 to UHBR13.5 x4 (report)  1900/1928  0       449   16     481
fallback_rate    \                                           \          1       152   7      171
fallback_rate    fallback UHBR13.5 x4 to UHBR10 x4 (lock)    2051/2060  0       483   17     512
fallback_rate    \                                           \          1       95    17     110
fallback_lanes   change UHBR20 x4 to UHBR20 x2               1826/1864  0       434   13     463
fallback_lanes   change UHBR20 x2 to UHBR20 x1               835/896    0       124   37     155
fallback_lanes   change UHBR20 x1 to UHBR20 x4               1054/1160  0       148   39     188
fallback_lanes   change UHBR20 x4 to UHBR10 x4               905/896    0       112   16     134
fallback_lanes   fallback UHBR10 x4 to UHBR10 x2 (report)    2109/2128  0       256   16     278
===============  ==========================================  =========  ======  ====  =====  =====

The hold column gives the hold and its nominal budget. The change to UHBR10 x4
holds 9 ns over its nominal 896 ns, within the testbench's allowance of 922 ns.
Port 0 opened 3 data sessions in fallback_rate (81 packets) and 6 in
fallback_lanes (79 packets), none cut and with no idle block in data mode.
Port 1 held one session throughout (154 and 210 packets). The watch found no
unknown value over 18,409 core cycles in fallback_rate and 24,379 in
fallback_lanes.

Fault cases
-----------

Each sed script in ``tests/cases/handover_*.sed`` plants one fault in a copy of
the netlist, and the rule requires fallback_rate to fail on it with a stream
count line among the failures.

=========================  ================================================  =========================================
case                       fault                                             result
=========================  ================================================  =========================================
handover_sram_bit_stuck    write data bit 0 of stream 0's even buffer bank   BENCH FAIL, 1534 errors
                           tied to 1
handover_lane_bit_stuck    bit 17 of port 0's lane 1 tied to 0               stream 0: 787 lost, stream 1: 199 lost;
                                                                             BENCH FAIL, 2788 errors
=========================  ================================================  =========================================

Netlist used by sign-off
------------------------

Sign-off's gate-level runs do not read ``10_final.v``. Sign-off writes its own
final netlist from the routed database named in its configuration, which is
``build/flow/10_final.def``. The final stage writes the DEF and
``10_final.v`` from the same database one after the other. On an earlier build
of the same flow a netlist written by OpenROAD from the DEF was compared with
``10_final.v`` by a one-off script: the same instances with the same cells and
pin connections, and the same declarations, in another order. That comparison
was not repeated on the release build. Sign-off's own gate-level check (gatesim)
ran every testbench run on its netlist of the release build and passed.

Not checked
-----------

- Only stream 0 is on port 0 in fallback_lanes, and no stream of port 1 crosses
  a step. Each run uses one seed and the four-state start.
- The runs have zero delay: no SDF and no specify blocks, so the routed timing
  is not simulated. The cells run on the kit's functional models and the SRAMs
  on the project's model, not on the kit's.
- The rule does not check that ``10_final.v`` and the routed DEF that sign-off
  reads come from the same run, and it does not rebuild ``10_final.v``.
- The lane fallback carries a 15 Gbps stream, not the largest that fits UHBR10
  x2.

Release 1.1, three seeds
------------------------

Run release-1.1 ran ``make eco-handover`` on the ECO netlist
(``build/eco/flow/12_final.v``, sha256
``03746d2f0805d3e61cd3e11397912d8623d1cc09867aba27936a8cea7fe8c27d``) with the
patched testbench of release 1.1 and seeds 1, 2 and 3. A seed moves each link
clock's first edge within one UHBR20 period and starts the first step of the
run up to 63 ns later, so the steps meet the packet and the crossing FIFO at
other phases. Every stream word was delivered, with no loss, gap or repeat, in
all six runs; stream 1 is idle in fallback_lanes. The holds (ns):

==============  ===========================  ==============  ==============  ==============  ======
run             step or stream               seed 1          seed 2          seed 3          budget
==============  ===========================  ==============  ==============  ==============  ======
fallback_rate   stream 0 delivered           3079 words      3075 words      3079 words      
fallback_rate   stream 1 delivered           744 words       743 words       743 words       
fallback_rate   stream 2 delivered           3036 words      3032 words      3036 words      
fallback_rate   stream 3 delivered           3009 words      3005 words      3008 words      
fallback_rate   UHBR20 x4 to UHBR13.5 x4     1901 ns         1900 ns         1901 ns         1928 ns
fallback_rate   UHBR13.5 x4 to UHBR10 x4     2060 ns         2050 ns         2060 ns         2060 ns
fallback_lanes  stream 0 delivered           2929 words      2941 words      2929 words      
fallback_lanes  stream 1 delivered           0 words         0 words         0 words         
fallback_lanes  stream 2 delivered           4588 words      4611 words      4600 words      
fallback_lanes  stream 3 delivered           4573 words      4596 words      4572 words      
fallback_lanes  UHBR20 x4 to UHBR20 x2       1825 ns         1826 ns         1825 ns         1864 ns
fallback_lanes  UHBR20 x2 to UHBR20 x1       836 ns          836 ns          836 ns          896 ns
fallback_lanes  UHBR20 x1 to UHBR20 x4       1053 ns         1054 ns         1053 ns         1160 ns
fallback_lanes  UHBR20 x4 to UHBR10 x4       905 ns          893 ns          905 ns          896 ns
fallback_lanes  UHBR10 x4 to UHBR10 x2       2108 ns         2108 ns         2108 ns         2128 ns
==============  ===========================  ==============  ==============  ==============  ======

The UHBR13.5 x4 to UHBR10 x4 step held its stream for the whole 2,060 ns
budget with seeds 1 and 3, against 2,051 ns in the one case of release 1.0,
and the peak fill reached 486 of 512 words, so these runs pass at the
budget's edge. The testbench allows the budget plus five core cycles, 4 ns and
two word clocks of the new rate (about 22 ns here), and the fill bound is the
buffer's 512 words. The change from UHBR20 x4 to UHBR10 x4 held 893 to 905 ns
against a nominal 896 ns, within the same allowance (922 ns). A first ``make eco-handover`` on commit
``3cb1984``, before the testbench drew anything from the seed, gave one case
three times; it is kept in the table of runs as release-1.1-a.
