Release 1.8: a port's reset halves in order, and a lock lost after the resume
=============================================================================

Release 1.8 (level ``mayenne_eco3``) is release 1.7 with two faults of the RTL repaired,
faults that every release from 1.0 to 1.7 carries. The RTL is release 1.7's with
``eco/eco3.patch``, synthesized afresh at 909 ps and laid out by release 1.7's stages
and settings on its outline, pins and floorplan. The testbench is release 1.7's with
``eco/eco3_bench.patch``. The level also brings the target check's corrected count of
hold buffers (review R54).

The two faults
--------------

**Short port reset (R52).** The two halves of a port's joint reset were released in no
order. The core half acts two core edges after the fall and is released four or five
after the rise; the link half acts at the third link edge after the fall. After a
pulse shorter than about three link cycles less five core cycles, the core side ran
again while the link side still held its old state. The sequencer, back in state 7,
raised a new CDS request and took the link side's acknowledge of the old burst as the
new one's, so the lanes went from zero straight to data. The same gap let the FIFO's
read pointer, as the core saw it, step from zero to the old pointer and back, and the
RTL's ``read_pointer_synchronized_steps_one_bit`` failed. The repair is in the port
framer: a link flop copies the link half's reset, a ``sync_2ff`` brings it into the
core, and ``link_stale`` holds the core side of the FIFO and mode handshake in reset
until that copy is seen high. The sequencer and re-pacer keep the core half's timing,
so a PORT_CTRL request in the first cycle after a reset is still taken, and the mode
handshake waits. After a long reset the hold ends one core edge after the core half.

**Lock lost after the resume (R53).** The sequencer latched a lock loss only in the CDS
burst before the resume (step 3 of state 7), and data mode read ``phyN_lock`` as a
level. A loss that began after the resume and ended before data mode was dropped. Now
``lock_lost`` is also set after the resume and in data mode, feeds ``fallback_wanted``
and is cleared when data mode is left. The clear at the resume itself, which could
drop a loss seen in that very cycle, is gone.

The first test runs showed a third fault, in the FIFO's pointer assertions: a disable
condition is not sampled, so at the edge where a two-edge link reset falls,
``read_pointer_steps_one_bit`` compared the reset pointer with the one from before the
reset, and failed on the short pulses on releases 1.7 and 1.8 alike. The edge after a
reset is now no step. The assertions are not synthesized, and the netlist did not
change with this mend.

Tests
-----

The sign-off bench allows twelve runs, so the new checks are phases at the end of two
existing runs, each after a long core reset that brings the block back to its state at
power-up:

* ``reset_link1``: 50 pulses of 1.9 ns on ``lnk1_rst_n``, 0.5 + 1.6 k ns after CDS
  block 26 of a burst of 30 at UHBR10 x4 (from four blocks before the end of the
  burst to two after it), each followed by zero, a whole burst and data from a
  no-packet header, with FALLBACKS and LAST_FALLBACK unchanged and the words lost
  within PORT_DROPS and PORT_DROPS + 62. Then trains at a growing number of cycles
  after a pulse, until two find the port out of its reset, and six core reset pulses of 0.1 to 3.4 ns in traffic, each with ``ing_ready`` back
  within eight core cycles, a train as the first word taken, reset values and one lost
  run a stream.
* ``reset_link0``: a loss of lock for ten core cycles at each block from 24 to 36 of a
  CDS run of 30 at UHBR20 x4 on port 0, after a change and after a port reset, each
  needing exactly one step to UHBR13.5 x4, FALLBACKS one higher and LAST_FALLBACK 0x2B.

``make eco3-runs-on-1.7`` runs both on release 1.7's RTL and requires a bench fail
with the fault's message (``tests/cases/eco3_runs_on_release_1_7.txt``). It was also
run with the repaired RTL in its place, and failed as it should. On release 1.7's RTL:

::

  reset_link1: FAILED (simulator exit 1; BENCH FAIL: 32 errors)
  [57634000] ERROR port 1: data blocks follow the zero of a reset with no CDS block between them
  [57634000] ERROR port 1: reset of 1.9 ns 40.5 ns after CDS block 26, with 29 CDS blocks sent: 0 CDS blocks between the zero and data, CDS_BLOCKS is 30
  reset_link0: FAILED (simulator exit 1; BENCH FAIL: 6 errors)
  [32006000] ERROR port 0: lock lost at block 31 of the CDS run after a change (31 CDS blocks sent): no fallback step, FALLBACKS 7, LAST_FALLBACK 00, PORT_STATUS 0000014a

16 of the 50 pulses fail (40.5 to 64.5 ns after block 26), and the losses at blocks 31
to 33 after a change and after a port reset take no step. The RTL's FIFO assertions
fail 57 times in ``reset_link1``. On the repaired RTL all twelve runs pass in the
four-state simulation and in Verilator (12.6 s for the twelve), with "0 of 50 reset
pulses left less than a whole CDS burst" and "0 of 26 losses of lock took no step".
The lane sink of the testbench now also requires a CDS block between the zero of a
reset and data, in every run.

Layout
------

One run at eight threads (run eco3-1), with release 1.7's settings. Synthesis gave
35,997 cells (release 1.7: 34,870) and 11,301 registers. The flow's timer after each
stage:

==================================  ==========  ==========  ==========  ==========
stage                               setup SS    hold SS     setup FF    hold FF
==================================  ==========  ==========  ==========  ==========
clock tree, after repair            +29.7       -63.0       +239.8      -38.8
global route                        +5.6        +33.1       +194.0      +10.8
repair on global routes             +37.1       +46.3       +210.2      +17.3
final, extracted                    +40.6       +45.6       +212.7      +16.5
==================================  ==========  ==========  ==========  ==========

The SRAM hold pass put 187 delay cells on the short branches (release 1.7: 315). The
detailed router finished with no violation, and the repair stage found nothing to do.

.. image:: eco3_layout.png

The units stand where they stand in release 1.7 (``runs/eco3_layout.png``, metal in
``runs/eco3_metal.png``). Path classes at SS with the flow's extraction
(``make eco3-paths`` and ``make wide-grade-paths``, worst 400 endpoints of each group):

====================  ==========  ==========
class                 1.7         1.8
====================  ==========  ==========
input                 +58.6 ps    +36.6 ps
into the SRAMs        +120.0 ps   +96.8 ps
decision              +118.5 ps   +107.5 ps
crossing              +285.6 ps   +300.0 ps
allocator             +88.6 ps    +77.6 ps
re-pacers             +75.9 ps    +76.0 ps
other registers       +61.9 ps    +65.2 ps
====================  ==========  ==========

The worst path is still ``rsp_ready`` into the configuration registers, through one
or two hold cells that shift mode asks for. The path into the SRAM address pins has a
hold cell at the pin again (``hold6056``, ``HB2xp67``, 98 ps at SS into
``u_channel0.u_sram.u_macro/addr_in[6]``), for the write pointer's branch, which
release 1.7's twelve rounds had moved off the decision's path. It keeps +96.8 ps, above
release 1.7's budget of +48.3 ps, and was left as it is.

The target check (``make eco3-check-targets``):

::

  PASS insertion delay 311.1 ps at the latest sink with the late derate, 282.5 ps without (limit 350)
  PASS skew outside scheduled offsets 17.4 ps, from u_channel1.u_sram.u_macro/clk (265.1) to u_pacing.g_port[1].u_repacer.second_word[96]$_DFF_P_/CLK (282.5) (limit 80)
  PASS hold buffers found: 4180, of which 187 from the SRAM hold pass
  PASS hold buffers 302.5 of 7385.9 um2 standard-cell area, 4.10% (limit 10%)
  PASS SLVT 1645 of 44143 cells, 3.73% (limit 35%)

At FF the insertion is 194.9 ps and the skew 16.1 ps. The decision and read pointer
groups were built at +0.8 and -1.3 ps at SS and -1.8 and -1.7 ps at FF, and the SRAM
clock pins at -1.1 and -6.2 ps, against 0 ps planned.

Sign-off
--------

Run eco3-record (``signoff run signoff/mayenne_eco3.toml -j 8 --record``) ended
SIGNOFF PASS with 29 checks and wrote the level's rows of ``runs/signoff.csv``. An
earlier run of every group but the function checks had failed one check, the
crossings: the read pointer's and acknowledge's synchronizers are now cleared by
``link_stale`` as well, which the sign-off file must name under ``gated_by``. Against
release 1.7, from sign-off:

==========================  ==================  ==================
figure                      release 1.7         release 1.8
==========================  ==================  ==================
setup, func SS              +61.5 ps            +42.7 ps
setup, func FF              +230.4 ps           +214.4 ps
hold, func SS / FF          +47.3 / +15.0 ps    +45.3 / +16.3 ps
power                       48.53 mW            48.58 mW
SRAMs, clock, leakage       35.41, 3.43, 0.54   35.42, 3.37, 0.55
static drop, VDD / VSS      1.18% / 1.28%       1.18% / 1.28%
cell area                   7,487.5 um2         7,531.5 um2
wire                        362,096 um          375,365 um
cells after synthesis       34,870              35,997
cells as placed             43,504              44,143
hold buffers                4.76%               4.10%
SLVT cells                  2.26%               3.73%
coverage, lines / branches  99.5% / 98.2%       99.5% / 98.2%
mutants, all / control      26 / 17 of 30 / 20  26 / 18 of 30 / 20
==========================  ==================  ==================

The hold-buffer share of release 1.7 is its recount with the SRAM hold pass's cells
(R54), 4.76% against the 4.51% that release 1.7 reported. Cells as placed are 2.4% over
the estimate of about 43,100 for this line, and synthesis gave 1,127 cells more than
release 1.7 for 8 more registers: the netlist is a fresh synthesis, not release 1.7's
with the change. The LEF is byte-equal to release 1.7's (``make eco3-views``), and
the handover test on the routed netlist passed with seeds 1 to 3, the fallback from
UHBR13.5 to UHBR10 holding the stream 2,050, 2,051 and 2,050 ns against 2,060 ns with
a peak fill of 483, 482 and 483 of 512.

Not done
--------

An ECO on release 1.7's routed database was not tried. The four-state check
(``make eco3-xcheck``) ran its four usual runs, which include the two with the new
phases. Power is judged on the workload run, which has no reset pulse.
