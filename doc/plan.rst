Mayenne-LTC specification
=========================

Mayenne-LTC is the downstream link-training, rate-fallback and stream re-pacing
block of the hub's DisplayPort 2.1 MST path. It takes up to four streams from
the MST demux, keeps each in a pair of SRAM banks, and re-paces them into the
64-slot transport packets of two downstream ports. Each port has a framer that
crosses to the PHY's link clock and drives four 66-bit lanes of 128b/132b
blocks, and a training sequencer that trains the link and falls back to a lower
rate or lane count without losing or repeating a stream word.

The block is one flat level in ASAP7 with eight ``fakeram_256x128`` macros,
closed at 1.0 GHz on ``core_clk`` with a scheduled clock skew. It synthesizes
to about 33,700 cells and places to about 46,300 (see Planned size). What is seen at the
ports and registers is given in *Mayenne-LTC interface*, and this document
describes how the block is built to meet it.

Names
-----

=================  ===============================================================
item               name
=================  ===============================================================
top module         ``mayenne``, parameter ``CDC_FIFO_DEPTH`` = 7 (legal 5 to 7)
clocks             ``core_clk`` 1.000 ns, ``lnk0_clk`` and ``lnk1_clk`` 3.300 ns,
                   ``scan_clk`` 10.0 ns
modes              functional (``test_mode`` = 0, ``scan_en`` = 0) and shift
                   (``test_mode`` = 1, ``scan_en`` = 1)
resets             ``core_rst_n``, ``lnk0_rst_n``, ``lnk1_rst_n``, active low,
                   asynchronous at the pins
memory             ``fakeram_256x128`` behind the wrapper ``sram_256x128``
=================  ===============================================================

Data flow and units
-------------------

Words enter at the west edge, go into the stream buffers along the north edge,
are chosen slot by slot by the two re-pacers in the middle and leave through the
framers at the east edge. Every unit is built at full size from the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 48 12

   * - unit
     - count
     - clock
     - content
     - cells (plan)
   * - ``ingress``
     - 1
     - core
     - input register, tag decode, write steering, configuration path, read
       credit for ``ing_ready``
     - 1,500
   * - ``config_regs``
     - 1
     - core
     - register map, counters, four-entry response queue
     - 1,500
   * - ``stream_channel``
     - 4
     - core
     - SRAM pair, write stage per bank, bank arbitration, read capture and
       even/odd select
     - 6,000
   * - ``pace_state``
     - 1
     - core
     - read pointer, fill and pacing accumulator per stream, the read decision
     - 2,000
   * - ``slot_allocator``
     - 1
     - core
     - sequential divider, shares of both ports, shadow copy, two-step moves
     - 1,500
   * - ``repacer``
     - 2
     - core
     - slot counter, stream choice, spare-slot drain, slot-owner record,
       header, closing, word count of the open packet
     - 4,000
   * - ``port_framer`` core side
     - 2
     - core
     - 256-bit pack, crossing FIFO write side and storage, mode request
     - 9,000
   * - ``port_framer`` link side
     - 2
     - lnkN
     - FIFO read side, lane distribution, sync headers, scramblers, control
       blocks, mode acknowledge
     - 9,000
   * - ``training_sequencer``
     - 2
     - core
     - bring-up training, presets table, PHY handshake, change and fallback
       sequence, port reset recovery
     - 2,500
   * - wrappers
     -
     -
     - ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
       ``clock_mux``
     - 500

The FIFO storage dominates the framers. The first plan took one entry at about
1,300 cells over both ports and the clock trees, repair, hold buffers and scan at
about 14,500 cells, which gave about 37,500 cells from synthesis and 52,000 as
placed. Both figures were high, and the planned size is corrected below from
the block as built. Nothing was added or cut to reach either figure.

Planned size
~~~~~~~~~~~~

With ``CDC_FIFO_DEPTH`` at its largest legal value (7) and every unit at full
function, the block synthesizes to 33,671 cells and places to 46,282 cells
(clock trees, clock gate copies, hold and repair buffers and port buffers
included). The counts below are from the routed block. Logic that synthesis
merged across units is given to the unit of the register that it feeds, as
``make picture`` does, so the split between units is approximate.

=====================================  ==========  ==========
part                                   first plan  as placed
=====================================  ==========  ==========
``ingress``                            1,500       205
``config_regs``                        1,500       2,597
``stream_channel`` (4)                 6,000       5,067
``pace_state``                         2,000       1,444
``slot_allocator``                     1,500       1,952
``repacer`` (2)                        4,000       4,701
``training_sequencer`` (2)             2,500       1,674
``port_framer`` core side (2)          9,000       4,325
``port_framer`` link side (2)          9,000       11,599
wrappers, resets, synchronizers        500         29
clock trees and clock gates            \-          637
hold buffers                           \-          8,677
repair and port buffers                \-          3,375
total                                  52,000      46,282
=====================================  ==========  ==========

The framers' FIFO read mux is counted on the link side, where its output
registers are. One FIFO entry costs about 500 cells over both ports (256 flops a
port and its share of the read mux), not 1,300, because the storage flops need
no logic in front of them beyond the gated clock. The tree, hold and repair
cells came to about 12,700 rather than 14,500. Of the 8,677 hold cells about
5,400 sit on scan hops, mostly between FIFO entries that different clock gates
drive. The planned size of the block is therefore about 46,300 cells as placed.

Stream buffers
~~~~~~~~~~~~~~

Each ``stream_channel`` holds 512 words of 128 bits in two banks, word k in bank
k mod 2. That is 64 kbit, or 2.18 us at 30 Gbps, which covers the PHY's 1.5 us
switch with the margin derived in the hold budget of the interface. A read wins
over a write on a bank, and the write waits in that bank's one-word stage.
Because one stream's reads take consecutive words, they alternate banks, so a
bank is read at most every other cycle and the stage drains in the next cycle.
The fill that the read decision sees moves on the SRAM write (``wr_commit``),
so a read never targets a staged word and no bypass from the stage is needed.
The channel captures the read data of both banks next to the macros' pins and
sends only the bank that was read, so four 128-bit buses (512 bits) leave the
SRAM row rather than 1,024.

Read decision and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each re-pacer can issue one slot per core cycle, and the read decision for a
slot takes one cycle, so a port has no bubble per slot. The decision is the
deepest logic of the block, and it sets the skew schedule below.

=======  ==============================================================
cycle    work
=======  ==============================================================
0        decision in ``pace_state``: accumulator add and carry, fill
         compare, stream choice, read enable and incremented address,
         ending at the SRAM pins
1        SRAM access, read data of both banks captured in the channel
         at the end of the cycle
2        even/odd select in the channel, 128-bit bus to the re-pacer's
         four-way stream select, registered
3        pack of two slots into 256 bits
4        crossing FIFO entry written at the end of the cycle
=======  ==============================================================

The limit from decision to FIFO write is 6 core cycles, so the pipeline keeps
two cycles of margin. The re-pacer counts the words in flight in these stages
against the FIFO's free entries, so the FIFO never overflows, and it counts the
stream words issued since the last opening header, which is what PORT_DROPS
adds on a port reset.

The setup budget of cycle 0 is 1000 ps less 30 ps of uncertainty and the SRAM's
50 ps setup, which grows to 55 ps with the 10% derate that the typical-only
SRAM view carries. That leaves 915 ps for flop clock-to-output, the 22-bit
accumulator carry, the choice among four streams and the address mux, about 12
to 15 gate levels at the slow corner. The accumulators and the share registers
that feed them were planned up to 60 ps early to give the carry more room, and
are held at 0 ps, as the schedule table below says.

Transport packets and shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The re-pacer writes one header entry and 31 payload entries per packet. It
records the owner of each payload slot as it issues it and writes that record
into the next header. The allocator computes share_q16 = floor(64 * rate * 65536
/ payload rate) with a radix-2 restoring divider, one division at a time for
both ports, and keeps the results in a shadow copy until the port's next packet
boundary, where the allocation-change bit marks the switch. A port that is not
reading loads its shadow copy at once. With four streams a full job takes about
40 cycles per stream, well inside a packet (105.6 ns at UHBR20 with four lanes)
and inside the hold of a fallback.

Crossing FIFO and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds ``CDC_FIFO_DEPTH`` entries of 256 bits. Its storage is written on
``core_clk`` and read on the link clock through a mux that only selects entries
shown by the synchronized write pointer. Both pointers count modulo twice the
depth in a reflected Gray sequence, which changes one bit on every step,
including the wrap, and every pointer bit passes a ``sync_2ff``.

At UHBR20 with four lanes the link side takes two entries per block time, one
entry per 3.3 ns link cycle on average. The credit loop for one entry is:

#. the link side reads an entry and its read pointer changes;
#. the pointer crosses (at most 1.0 ns) and passes two core flops, about 3 ns;
#. the re-pacer issues the two slots of a new entry, and the pipeline writes it
   at most 6 cycles after the first decision;
#. the write pointer crosses and passes two link flops, 2 to 3 link cycles;
#. the link side sees the entry and can read it.

That is 5 to 6 link cycles. To keep one entry per cycle flowing while a block
waits for two visible entries, the depth must cover the loop plus one entry of
pairing. Depth 5 gives at most 5 entries per 6 cycles, and with the two-entry
block rule only about 50 Gbps against the 60 Gbps that a port carries in the
sustained workload, so depth 5 is ruled out. Depth 7 covers every phase of the
loop and is the default. Depth 6 serves only if the loop is held to 5 link
cycles (pointer crossings bounded at 0.5 ns and a credit used in the cycle it is
synchronized). The sustained workload at depth 7 is the reference run, and a
run at depth 6 is recorded beside it. If both sustain the rate, the placed cell
count decides.

Training sequencer and mode handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs the bring-up training, the changes and fallbacks, and the
recovery after a port reset, in the states listed in the interface. It drives
the PHY handshake from core registers and sees ``phyN_lock`` and
``phyN_switch_done`` through ``sync_2ff`` in the top. It tells the framer's link
side what to send through a four-phase mode handshake. The core side sets
``mode_value`` (0 idle, 1 data, 2 LANE EQ, 3 CDS), ``mode_lanes`` and
``mode_cds_blocks`` and then raises ``mode_req``. The link side synchronizes the
request, takes the held data at a block boundary and raises ``mode_ack``:

* data: once data mode is entered, the scramblers loaded with their seeds and
  the first block started;
* LANE EQ: once the pattern has started;
* CDS: after ``mode_cds_blocks`` CDS blocks, and it goes on sending CDS until the
  next mode;
* idle: once the FIFO read side is empty and the last data block has left the
  lanes.

The core side lowers the request after it sees the acknowledge, and the link
side lowers the acknowledge after the request falls. The PHY request of a
fallback is raised only after the idle acknowledge, so the closing header
cannot be cut by the switch.

Clocks and crossings
--------------------

Each clock root has a ``clock_mux`` selected by ``test_mode``, so in shift mode
``scan_clk`` drives all three trees. The link clocks are asynchronous to
``core_clk`` and to each other. They run at 303 MHz at UHBR20 and at 204.5 and
151.5 MHz at the lower rates, and they are timed at 303 MHz. Every crossing is
listed below. Each has a ``set_max_delay`` of 1.0 ns with
``-ignore_clock_latency`` and a ``set_false_path -hold``, and the crossings need
no other exception.

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - crossing
     - bound
     - why it is safe
   * - FIFO write pointer, core to link
     - 1.0 ns to the first synchronizer flop
     - Gray, one bit per step, and 1.0 ns is below one core cycle, so two
       steps never overlap in flight
   * - FIFO read pointer, link to core
     - 1.0 ns to the first synchronizer flop
     - as above
   * - FIFO storage, core to link
     - 1.0 ns from the entry flops
     - an entry is read only after the synchronized pointer shows it, at least
       two link cycles after it was written
   * - mode request and acknowledge
     - 1.0 ns to the first synchronizer flop
     - single bit, four-phase
   * - mode held data, core to link
     - 1.0 ns to the capture flops
     - stable while the request is high
   * - PHY outputs
     - 1.0 ns to the pins
     - held data change at least one core cycle before ``phyN_rate_req``
   * - PHY lock and switch done
     - 1.0 ns from the pins
     - asynchronous levels into ``sync_2ff``
   * - reset pins
     - 1.0 ns from the pins
     - asynchronous assertion into ``reset_sync``
   * - link half of a port's reset, link to core
     - 1.0 ns to the first synchronizer flop
     - a level that stays up for two link cycles or more, into ``sync_2ff``

Clock gates (``clock_gate``, with the test enable on ``scan_en``) serve the FIFO
entries, the pack registers and the read capture registers.

Resets
------

The kit has no scan flop with an asynchronous reset, so every register uses a
synchronous active-high reset. Each internal reset comes from a ``reset_sync``
(asynchronous assertion, release on the clock, two flops) followed by two plain
flops in the receiving domain, so assertion reaches running logic on a clock
edge as well as release. ``test_mode`` holds every internal reset released.

============================  ==========  ==========================================
internal reset                domain      source and use
============================  ==========  ==========================================
``core_rst``                  core        ``core_rst_n``; all core logic not listed
                                          below
``port_rst_core[p]``          core        ``core_rst_n`` and ``lnkp_rst_n``; framer
                                          core side, FIFO write side, mode handshake
                                          core side; a flush input of the re-pacer
                                          and sequencer of port p
``port_rst_link[p]``          lnkp        ``core_rst_n`` and ``lnkp_rst_n``; the
                                          whole link domain of port p
============================  ==========  ==========================================

Both sides of a port's crossing FIFO and mode handshake are reset whenever
either pin is asserted, so their pointers restart together. The core side goes
into reset first, on the third core edge after the pin falls, and its write
pointer goes to zero there. The link side can act on that value only after two
link synchronizer flops, that is on the third link edge after the pin falls at
the earliest, which is the edge on which its own reset takes effect. The link
side therefore never reads the FIFO against a write pointer that has gone back,
and no entry is sent twice.

The other direction needs a hold. After a pulse shorter than about three link
cycles, the core half is released before the link half has acted, and the link
side still shows the acknowledge and read pointer from before the reset. A link
flop copies ``port_rst_link[p]``, a ``sync_2ff`` brings it into the core, and the
core side of the FIFO and mode handshake stays in reset until that copy has been
seen high. The sequencer and re-pacer keep the core half's timing, so a request
in the first cycle after a reset is still taken, and the mode handshake waits.
After a longer reset the hold ends one core edge after the core half.

``ing_ready`` and ``rsp_valid`` are the AND of a register and the inverted
``core_rst``, so both are low in every cycle in which the core reset is
asserted. A word accepted in the two cycles between the fall of ``core_rst_n``
and ``core_rst`` is discarded with the buffers. The re-pacer and sequencer of a
port are not reset by ``port_rst_core[p]``. They flush the words in flight, add
the open packet's words to PORT_DROPS, abandon any mode handshake, finish a PHY
handshake in progress, and after release resend the mode and lanes with a CDS
burst before the re-pacer resumes at a packet boundary.

Floorplan
---------

Outline
~~~~~~~

The SRAMs take 8 x 16.72 x 84 um = 8 x 1,404.5 um2 = 11,236 um2. With about
7,300 um2 of standard cells from the first synthesis and a starting utilization
of 52%, the core is (7,300 + 11,236) / 0.52 = 35,600 um2. At 1.3:1, wider east to
west, that is about 215 by 165 um. The rows come in multiples of eight, so that
the top of the core lies on the SRAM pins' M4 grid, and the outline is frozen
from the first synthesis area. The standard cells alone then sit at about 30%
of the area left to them, which leaves room for the wide buses out of the SRAM
row and for the hold buffers.

The first synthesis gave 5,531 um2 of standard cells, so the frozen core is
204.50 by 157.68 um (32,245 um2) in a die of 206.66 by 159.84 um (33,032 um2),
which the limits hold as the outline of RTL freeze. As routed, cells, taps and
SRAMs fill 58.3% of the core.

SRAM row
~~~~~~~~

The eight macros form one row along the north edge, flush with the core, as
four facing pairs, one pair per stream. The macro's signal pins lie on M4 along
its west edge, with the address and control pins near the top. In each pair the
west macro is R180 and the east macro MX, so the pins of both face a shared
channel and the address and control pins lie at the bottom of the channel,
nearest the logic below. The backs of adjacent pairs abut, and every pin edge
stays vertical.

A channel takes 2 x 267 signal pins, and the signals that run down it are the
stream's 128-bit write bus, its 128-bit read bus and about 20 address and
control bits. At 16.2 um a channel has about 337 M5 tracks and 168 free M7
tracks for those 280 signals, and 1,360 um2 for the ``stream_channel`` logic of
about 1,500 cells, with the read capture at the top beside the read data pins.
The row then spans 8 x 16.72 + 4 x 16.2 = 199 um of the 215 um core width. The
channel width is confirmed from pin access and the congestion map of the first
placement. As built on the frozen outline, the channels are 14.04 um and the row
spans 189.92 um of the 204.50 um core.

Logic
~~~~~

Below the row the logic runs west to east with the data. ``ingress``,
``config_regs`` and ``slot_allocator`` sit at the west edge. ``pace_state`` and
both re-pacers sit centred below the SRAM row, which evens out their distance
to all four channels. The crossing FIFOs and framers sit at the east edge, with
the link logic nearest the lane pins, and each training sequencer sits beside
its framer.

Pins
~~~~

=====  ============================================  =====  ===========
edge   ports                                         pins   layers
=====  ============================================  =====  ===========
west   ``ing_*``, ``rsp_*``, ``core_clk``,           169    M4, M6
       ``core_rst_n``
east   ``tx0_*``, ``phy0_*``, ``lnk0_*``, then       578    M4, M6
       ``tx1_*``, ``phy1_*``, ``lnk1_*``
south  ``scan_*``, ``test_mode``                     43     M5
=====  ============================================  =====  ===========

The east edge carries 578 pins over about 165 um, about one per 0.29 um, so the
two horizontal pin layers have ample tracks. Each port's pins are kept together
as one group.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power. Every third M7 track
across the whole block, counted from the first track of the die, belongs to the
upstream receiver's bus at the chip level. M7 tracks are vertical at a 64 nm
pitch, so the reserved tracks repeat every 192 nm, about 1,120 of them over the
block. Obstructions written from the track grid keep our metal off them, power
vias included, and the LEF abstract shows them free.

Between two reserved tracks only a 32 nm M7 wire fits, since the next legal
width (160 nm) with its spacing covers a reserved track. The stock via stacks
from M6 to M8 are wider than that, so the grid uses single-track stacks: a 32 nm
M7 segment on a free track with V6 and V7 cuts along it. The grid has M1 and M2
follow-pin rails, M5 straps (0.120 um wide, 10.752 um pitch) over the core and
across the SRAMs' M4 pins, M6 straps (0.288 um wide, 10.8 um pitch), and an
M8/M9 mesh (1.6 um wide, 10.8 um pitch) fed at the block's M9 pins. The M5 pitch
is 56 reserved-track periods (56 x 0.192 um), so every M5 strap keeps the same
place relative to the reserved tracks and its stacks land on free tracks.

Static IR drop must stay within 2% per rail, 12.6 mV at 0.63 V, with each SRAM
counted at 4 mW at full activity (32 mW and about 51 mA for the eight).

Clock tree and skew schedule
----------------------------

The core tree is built from LVT clock buffers on M5 and M6, with a non-default
rule on the trunks. The kit's record for a tree of this size is about 300 ps of
insertion at the slow corner, so the tree plus any late offset must stay within
the 350 ps limit, which holds for the latest sink with the 5% late derate. The
SRAM clock pins are taken off the tree while it is built and joined to the
register tree afterwards, so they are balanced to the flops and not clocked
early on a tree of their own.

The core clock's test mux is placed beside the ``core_clk`` pin on the west
edge, and the tree starts at its output. Left to placement, the mux sat at the
registers' centre and the tree builder spent three buffer stages (about 90 ps)
on the single long net from the pin to it. The link clocks have no insertion
limit, and their muxes stay next to each other near the centre, so that
``scan_clk`` reaches the link trees alike in shift mode.

Clock gates are the kit's integrated clock gate (``ICGx2_ASAP7_75t_L`` behind
``clock_gate``), with the test enable on ``scan_en``. The tree builder copies a
gate to the leaf clusters it drives where that balances the tree better, so the
26 gates of the RTL stand as 109 gates in the routed block. The enable of every
gate has its clock-gating setup and hold checks in the timing reports at both
corners.

Hold repair may use the kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``),
which the flow bars from every other use. For the same hold they take about
40% less area than the BUFx2 and BUFx4 that repair used before.

Each SRAM clock pin gets a BUFx12f of its own beside the nearest ungated leaf
buffer, fed from the net that feeds that leaf. A copy of the leaf buffer
(BUFx6f) clocked the pins 14 ps late against the 15 ps tolerance.

As routed, the latest core sink is clocked at 326.5 ps at the slow corner with
the late derate, 299.4 ps without it, and the core sinks lie within 17.5 ps of
each other outside the scheduled offsets (15.3 ps at the fast corner).

The first schedule has one group:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - group
     - offset
     - path it serves
   * - pacing accumulators and the share registers that feed them
     - 0 (planned up to 60 ps early)
     - the read decision: accumulator carry, stream choice and address mux
       to the SRAM pins. Placed timing gave it about 100 ps of slack into the
       SRAM address pins, and a -30 ps trial made setup worse and cost 159
       hold buffers, so the group is held at 0 until a path needs it
   * - registers that reach an SRAM pin through a few gates (read pointer,
       read enable)
     - 0
     - kept at zero, because the SRAM's 50 ps hold would need buffers on the
       nets that carry the decision's setup path
   * - SRAM clock pins and the 128-bit data paths
     - 0
     -
   * - port registers (ingress, response, lanes)
     - 0
     - the port budgets are met against a balanced tree

An early group is made by driving its leaf buffers from a tap nearer the root,
and delay cells only trim. The final offsets come from placed timing and stay
within plus or minus 100 ps. Each group is listed, with the path it serves, in
the skew schedule file and here, and routed offsets must be within 15 ps of the
plan. Every offset lengthens hold on the short paths out of the same flops at
the fast corner (ingress writes and scan hops), so no offset is added where it
would lengthen those paths more than the hold-buffer budget allows.

Scan
----

The block has twenty scan chains: sixteen on ``core_clk`` and two on each link
clock. Chains are balanced in length within each domain. Within a domain the
flops are stitched in descending order of scheduled offset, so no scan hop
captures later than it launches and the early group adds no hold on the shift
path. Chains are stitched by location after a first global placement. Each
domain's flops are cut into strips of equal count from west to east, one for
each of its chains in number order. A chain runs north on the west half of its
strip and back south on the east half, and its two pins are then placed on the
south edge below its first and last flop.
``scan_out`` is driven low in the RTL until the chains are stitched. In shift
mode ``test_mode`` selects ``scan_clk`` at every root and holds every internal
reset released.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - budget
     - value
   * - setup, ``core_clk``
     - 1000 ps less 30 ps uncertainty, SS, 0.63 V, 100 C, 5% OCV
   * - setup, link clocks
     - 3300 ps less 100 ps uncertainty
   * - hold
     - 8 ps uncertainty, at SS and FF
   * - placed timing before routing
     - within about 5% of the period (50 ps on ``core_clk``)
   * - hold buffers
     - at most 10% of standard-cell area
   * - SLVT cells
     - at most 35% of cells
   * - static IR drop
     - at most 2% per rail, each SRAM at 4 mW
   * - ``core_clk`` skew outside scheduled offsets
     - at most 80 ps
   * - ``core_clk`` insertion delay
     - at most 350 ps
   * - scheduled offsets
     - within plus or minus 100 ps, routed within 15 ps of plan
   * - decision to FIFO write
     - at most 6 core cycles (5 used)
   * - sustained throughput
     - at least 120 Gbps of stream words over both ports

The hold buffers are expected to go mostly to the 1,104 SRAM inputs (50 ps hold,
typical view at every corner) and to scan hops, an estimated 8 to 9% of cell
area, which is why the schedule keeps the registers next to the SRAM pins at
zero. No figure in this section has been measured yet. The run records hold the
results as they come.

Protocol models
---------------

The word order across hold, drain, switch, resume and port reset is the block's
main hazard, so it is model-checked in Murphi before the RTL of ``repacer``,
``pace_state`` and ``training_sequencer`` is written. ``make model`` runs the
models outside CI.

* The message model covers the exchange between sequencer, re-pacer, crossing
  FIFO, framer link side and PHY for two ports and two streams, with lock loss,
  a switch without lock, a port reset and a stream move arriving at any point. A
  message that a state does not expect is an error.
* The pipeline model follows the decision-to-FIFO pipeline cycle by cycle, with
  its tables and only the stalls and bypasses stated above, and with hold,
  resume and reset arriving at every stage.

Both check that no word is lost outside the counted cases, repeated or
reordered, that no stream is read by two ports, and that nothing deadlocks. They
run at the smallest sizes at which requests collide (two streams, FIFOs of two
and three entries, packets of two entries). Both pass: the message model in
19.2 million states in about 260 s and the pipeline model in 0.6 million in
under 90 s, on three threads. The sizes, what is left out and the planted
faults are listed with the models (Protocol models, in the model folder's
README).

Writing the models settled these rules, which the RTL follows:

* A hold acts in the cycle it is seen. The packet is finished with fill slots,
  then one closing header and one fill entry, so every packet and every close
  adds an even number of entries and a four-lane link side always finds pairs.
* The re-pacer reports the close done only when the closing fill entry is in
  the FIFO and no credit is in use. The sequencer then waits for ``fifo_empty``
  and starts the idle handshake.
* At most one mode handshake and one rate handshake are open per port. The
  sequence goes on at each acknowledge's rise while the handshake closes, and
  the next request of the same handshake waits for the fall. Held data changes
  only while the request and the synchronized acknowledge are both low.
* ``phyN_rate_req`` rises on the rise of the idle acknowledge, which the link
  side gives only once the last block has left the lanes. The idle handshake
  closes during the switch.
* Lock is sampled when the synchronized ``phyN_switch_done`` rises. Lock high
  starts CDS at once. Lock low is a failed switch, and the next lower step is
  requested as soon as switch done has fallen, with the link side still idle. A
  failure at the last step stops the port. A lock loss in data mode starts the
  next step as a sink failure does.
* The re-pacer resumes on the rise of the CDS acknowledge, once the new shares
  are loaded, and data mode is requested when the CDS handshake has closed. The
  link side reads no entry outside data mode, so the FIFO refills behind the
  CDS blocks and the first data block follows data mode at once. A lock lost
  before that resume sends idle and the next step without resuming, and one
  lost after it is taken in data mode.
* At a port reset the mode handshake is abandoned, but the rate handshake runs
  on to the fall of switch done, because the PHY is not reset with the port.
  After the release the sequencer never relies on the link side's reset state.
  A fallback that had not reached its rate request sends idle again, anything
  else sends CDS, then resumes and requests data mode.
* A move is checked on the destination's shares first. The old port confirms a
  release once no word of the stream lies between decision and FIFO write (at
  once if it is closing, held, stopped or in reset), and only then does the new
  port take the stream.
* Both banks of a channel can commit a staged word in one cycle. The channel
  reports the second commit one cycle later, so no fill count is lost and a
  read never targets a word that is not yet in the SRAM.
* Credits are counted in FIFO entries, taken at the first slot's decision and
  returned when the entry is written. The second slot of an entry never waits.

Each planted fault and each reachability case of the models is a testbench case.

Speed grade at 1.1 GHz
----------------------

Release 1.2 is a faster grade of release 1.1, a drop-in for the hub top. It has the
same function (``rtl/`` with ``eco/rtl.patch``), synthesized afresh with ``core_clk``
at 909 ps, on the same outline, pins, pin order and reserved M7 tracks. Its level is
``mayenne_1100``, built in ``build/mayenne_1100`` by the block's stages with the
grade's own files:

=======================================  ==================================================
file                                     what it sets
=======================================  ==================================================
``constraints/mayenne_1100_func.sdc``    the functional constraints at a 909 ps core period,
                                         so the crossing bounds of one core period follow
``constraints/mayenne_1100_shift.sdc``   the shift constraints, with the functional inputs
                                         held (see below)
``flow/mayenne_1100_settings.tcl``       SRAM hold on the short branches, one buffer at the
                                         core clock pin, larger clock buffers
``flow/mayenne_1100_skew_schedule.tcl``  the grade's skew schedule
``signoff/mayenne_1100.toml``            sign-off, with the pins and outline frozen against
                                         release 1.1
=======================================  ==================================================

Everything else is the block's: link clocks timed at 303 MHz, ``scan_clk`` at
100 MHz, the same uncertainties and corners, and the 450 ps budgets on ``ing_*`` and
``rsp_*``, which are the demux's and do not shrink with the period. An input path
therefore keeps 909 - 450 - 30 = 429 ps less its register's setup time, 20 ps less
than at 1.0 GHz by share but 91 ps less in time. The pins are copied from the
released layout rather than placed, and the stitch stage keeps the scan pins among them.

Paths at 909 ps before the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed database, timed at 909 ps with its sign-off parasitics
(``scripts/paths_by_class.tcl``, the worst 400 endpoints of each clock), fails only
on its inputs:

================================  =========  ============================================
class                             worst      worst path
================================  =========  ============================================
input ports                       -11.3 ps   ``ing_data[16]`` to ``u_ingress.word_data``,
                                             357 ps, three delay cells
output ports                      +59.3 ps   core reset to ``ing_ready``
into SRAM pins                    +14.0 ps   accumulator to ``addr_in``, 709 ps, one
                                             delay cell at the pin
register to register (decision)   +50.1 ps   ``read_last`` to ``fill``
crossings                         +309.6 ps  FIFO read pointer into its synchronizer
other register to register        +25.1 ps   repacer ``packets`` counter
================================  =========  ============================================

The west-edge input needs 357 ps because of three ``HB4xp67`` delay cells of 107 to
113 ps each at SS. They were placed by hold repair for shift mode, where the
functional inputs were timed against the mean ``scan_clk`` arrival with a minimum delay
of 0. At the clock tree stage, with estimated wires, that check asked for 95 to 102 ps
at FF (functional mode: 40 ps). The routed block needs 58 ps in shift mode and 40 ps in
functional mode. A delay cell is three times slower at SS than at FF, so 110 ps of hold
at FF cost 330 ps of setup at SS.

The SRAM address pins are driven by each bank's address mux. Its data inputs come from
the read pointer and the write stage row a gate or two away, and the read decision
arrives through the select. The SRAM's 50 ps hold fails on the short branches, and hold
repair puts its delay cell at the pin (``HB3xp67``, 122 ps at SS on the worst path),
which the decision's path then crosses too.

Levers
~~~~~~

Each lever was judged on layouts of the grade's own netlist that differ in it alone
(run record *1.1 GHz speed grade*). Slacks are at SS from the flow's extraction, which
stood 6 to 8 ps below sign-off's in the runs that were signed off.

=======================================  ===============  ==========================================  ====
lever                                    serves           what it bought                              kept
=======================================  ===============  ==========================================  ====
synthesis at 909 ps                      every class      placed with ideal clocks at +23.9 ps;       yes
                                                          signed off at +21.4 ps with the block's
                                                          flow alone
functional inputs held in shift mode     input ports      input class +14.3 to +48.3 ps, 286 fewer     yes
                                                          hold cells
SRAM hold on the short branches          into SRAM pins   SRAM class +49.2 to +70.0 ps                 yes
late group on the short paths into       into SRAM pins,  SRAM class +38.9 to +77.8 ps, short-branch   yes
the SRAM pins (+20 ps SS, +11 ps FF)     decision         cells 127 to 40, hold cells 7,635 to 7,061
early decision group (-15 ps SS,         decision         +32 ps in one pair, -9 ps in another         no
-7 ps FF)
one buffer at the core clock pin         insertion        mux output at 68.5 ps, not 87.7              yes
BUFx16f and BUFx24 in the tree           insertion        latest sink 365 to 342 ps after the tree     yes
SLVT on critical cones                   every class      not needed: repair used 2.7% SLVT            no
decision placed beside the SRAM pins     into SRAM pins   not tried: wires are 12 to 16 ps of the      no
                                                          640 ps path, the rest is cells
=======================================  ===============  ==========================================  ====

With the functional inputs held, the grade's shift mode no longer times them against
``scan_clk``. The tester holds them while the chains shift, and ``scan_en`` keeps every
scan flop on its scan input, so their only endpoints there are scan flop D pins that
nothing captures. They are bounded like asynchronous pins by one core period, with no
hold relation. The scan shift simulation changes them at random around every shift
edge, and every chain must still shift true (a fault case ties one flop's scan enable
low, and the simulation refuses it).

Release 1.2, timed the same way as release 1.1 above, has no class within 70 ps:

================================  =========  =========
class                             1.1        1.2
================================  =========  =========
input ports                       -11.3 ps   +71.3 ps
output ports                      +59.3 ps   +127.6 ps
into SRAM pins                    +14.0 ps   +87.6 ps
register to register (decision)   +50.1 ps   +115.8 ps
crossings                         +309.6 ps  +268.2 ps
other register to register        +25.1 ps   +82.8 ps
================================  =========  =========

The worst input is now ``rsp_ready`` into the configuration registers, with one delay
cell. The worst path into the SRAM pins still ends in one ``HB1xp67`` at the pin (78 ps
at SS). Hold repair at global route put it there, because the router pads endpoints
that meet hold narrowly, and the pin met it by less than that padding.

The early decision group was dropped because its effect was smaller than the spread of
repair between layouts. The late group is the grade's skew schedule:

=================  ===========  ===========  ================================================
group              SS           FF           path it serves
=================  ===========  ===========  ================================================
``short_to_sram``  +20 ps       +11 ps       read pointer, write stage row and valid into
                                             the SRAM address and enable pins (116 registers)
``decision``       0            0            the read decision, listed at zero
=================  ===========  ===========  ================================================

A late group is one leaf buffer more on each of its leaf nets, and an early group one
stage less. One stage comes out at a little over half at FF, so a group may plan its FF
offset apart from its SS one. Every offset adds to insertion, and the late group's
members are the latest sinks of the grade. The tree builder's buffers on the net from
the core clock pin to its mux (49 ps) are replaced by one BUFx4 (26 ps), since the mux
sits beside the pin and sign-off wants one buffer between a port and logic. The tree
also got one level more than needed with buffers up to BUFx12f, so the grade allows
BUFx16f and BUFx24 above the leaves.

Between layouts that differ only in their skew groups, the tree builder's mean insertion
moved by up to 40 ps. The tree builder flips between level counts on a move of 0.1 um of
one sink among 9,104, and the schedule caused such a move through the scan order
(``runs/clock_insertion_spread.rst``). A flip costs 11 to 37 ps at the latest sink,
more than the grade's margin. The grade's tree stage therefore builds the core tree
three times from the same placement, with the tree builder's own sink clustering and
with clusters of 40 and 64 sinks. Each build is timed with placement parasitics and
taken back, and the one with the earliest latest sink is built again and kept. The
kept tree must repeat its trial's level and cell counts. It is not timed a second time,
because an estimate of parasitics at that point changes the repairs that follow.

The stage stops when the kept tree's latest sink, with the late derate, passes a
budget. Release 1.2's latest sink came down from 362.7 ps after the tree to 341.1 ps
routed, a step of 21.6 ps through the pin buffer, the late group's taps, repair and
routing. The budget is the 350 ps limit plus that step, 371.6 ps. A tree over it would
miss the limit after routing if the step held, so the stage fails there and not at
sign-off. The step was measured once, so a tree just inside the budget can still miss
the limit, and the target check stays the judge. On release 1.2's placement the stage
keeps the released tree at 362.7 ps. On a placement with one register moved two sites,
where the own clustering flips to 372.9 ps, it keeps the 40-sink tree at 366.8 ps
(``runs/grade_tree_stage.rst``).

Power grid
~~~~~~~~~~

The grid is the block's. At 1.0 GHz the drop was 1.46% on VDD and 1.76% on VSS, of which
the SRAMs' current is most: of 68.9 mW, 54.7 mW was macro power. At 1.1 GHz the cells'
power grows by the clock rate and the SRAMs' by less, so the drop grows by less than
10%. Release 1.2.1 reads 71.5 mW, 56.8 mW of it in the SRAMs, and a drop of 1.53% on
VDD and 1.72% on VSS. Both rest on the assumed bump plan and on the testbench's workload
of four 30 Gbps streams. Release 1.2 measured them with 33 Gbps streams and read 71.6 mW
and 1.74% on VSS, little more, since the SRAMs' share does not follow the stream rate.
Sign-off adds 4 mW to each SRAM and charges its clock pin on every cycle. SLVT leakage is small here, since
repair used 2.7% SLVT.

What the testbench covers at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the testbench with ``+period_ns=0.909``, and all twelve runs pass on the
patched RTL and on both netlists. The sources are paced by that nominal period, so the
four streams offer 30 Gbps each as at 1.0 ns, and the workload reads 120 Gbps (119.675).
The first fallback step peaks at 450 of its 480 words. Until release 1.2 the testbench
paced its sources in core cycles, so at 909 ps every stream ran at 33 Gbps and the
three fallback runs overfilled their holds (``runs/testbench_pacing.rst``). Coverage
reaches 99.6% of lines and 98.3% of branches, and the mutant check catches 27 of 30 and
18 of 20, the same five survivors as release 1.1.

The runs cover the function at the grade's clock ratio: the core at 1.1 GHz against
links at 303, 204.5 and 151.5 MHz, the crossing FIFO's credit loop, holds and drains
counted in core cycles, and resets. They do not cover timing, which sign-off's static
analysis does.

Power recovery at 1.0 GHz
-------------------------

Release 1.3 is release 1.1 with the SRAM clocks gated, a drop-in for the hub top with
the same function, outline, pins and pin order. Its level is ``mayenne_lp``, built in
``build/mayenne_lp`` by the block's stages at 1.0 GHz, with release 1.1's RTL and
``eco/lp.patch`` on it, the block's constraints and skew schedule, and the settings of
``flow/mayenne_lp_settings.tcl``. Sign-off (``signoff/mayenne_lp.toml``) freezes the
ports, pins, pin order and outline against release 1.1 and bounds ``power_mw`` at
55.0 mW on the workload, 20% under release 1.1's 68.85 mW.

Most of release 1.1's power was the SRAMs': 32 mW that sign-off adds as the
specification's 4 mW per macro, and 21.5 mW on the eight clock pins, which the
Liberty charges 2.69 pJ per cycle whether ``ce_in`` is high or not. On the workload
a bank is read or written in about one cycle of six, so the clock pin is where the
power can be recovered. The breakdown and the trial are in
``runs/power_recovery.rst``.

Each bank's clock passes a ``clock_gate`` whose enable is the bank's own ``ce``
(``read_even | stage_even_valid``), with the test enable on ``scan_en`` as for the
other gates. The gate is open in exactly the access cycles by construction, so the
read decision stays one cycle and ends at the gate's enable, which must meet the
gate's setup at its own clock pin. A registered enable one cycle early was tried as
well. It had about 400 ps of slack but needed new flops in five files and a proof,
and it left the gate open in 23% of cycles against 17%. Each write stage's data and
row registers are clocked through a ``clock_gate`` by their load, as the read
capture registers already are. A 30 Gbps stream loads each of its two stages in
about one cycle of eight, and the stage registers reloaded their own value in the
others.

The tree stage takes each SRAM gate off the root before the tree is built and hangs
it in place of a tree buffer level: on the net that feeds the nearest ungated leaf
buffer's driver, placed beside that leaf. An ICGx4DC there clocks the SRAM pins
where the block's BUFx12f beside the leaf did. The skew schedule is unchanged, with
the SRAM clock pins planned at 0. The first layout hung an ICGx8DC beside the leaf
in place of the BUFx12f, which put the SRAM pins 14.3 ps late and made them the
latest sinks at 345.5 ps.

=======================================  ===================  ===================
routed figure                            SS                   FF
=======================================  ===================  ===================
SRAM clock pins against plan 0           +0.2 ps              -3.9 ps
latest sink, with the late derate        330.2 ps             214.2 ps
skew outside scheduled offsets           19.2 ps              19.3 ps
gate enables, setup / hold (204 gates)   +65.4 / +141.0 ps    +459.7 / +66.6 ps
SRAM input hold                                               +18.7 ps
hold buffers                             8.59% of cell area
=======================================  ===================  ===================

Two checks of the level guard the gating, because neither the testbench nor the
SRAM model sees it. With the clock gated, an idle cycle gives the macro no edge, so
its read data holds where release 1.1's model went unknown, and a stale read would
pass the four-state check. ``rtl/sram_clock_check.sv``, which the level's design
file adds to its RTL, requires each bank to be clocked exactly in the cycles that
its ``ce`` asks for, or while ``scan_en`` holds the gate open. The SRAM read window
(``sim/sram_read_window.sv``) is added to the four-state runs on the RTL and on the
routed netlist. It marks a macro's read data unknown from the first core edge that
leaves the macro unclocked, and checks its clock against ``ce_in`` as well.

In shift mode ``scan_en`` holds every gate open, and the timer passes ``scan_clk``
through each gate to the registers and macros behind it, so shift hold on the hops
through the gated registers is timed like any other (design review R21).
``scan_en`` is static, since a change while a clock is high would pass the gate's
latch in mid-cycle.

The routed database goes through an ECO stage (``flow/repair.tcl``) before its
final views. The scan enable and test mode are constants in both modes, so the timer
computes no slew on their trees and the flow's repairs pass them over. The stage
repairs on the extracted parasitics with both lifted, places the changed cells alone
and routes their nets again. On the first routed layout it resized or added 3 cells
on the scan enable tree, where sign-off had found 28 pins over the 0.32 ns slew
limit. On the released layout it found nothing to change.

Compact derivative
------------------

Release 1.4 (``mayenne_compact``) is release 1.3 on an outline 15% smaller, for a
hub top that needs the area. The RTL, testbench, ports, pin edges and pin order,
corners, routing layers, reserved M7 tracks and every target stay as in release
1.3. The die must be at most 28,000 um2. The level also carries spare cells for
metal-only changes, which no earlier release has.

Outline
~~~~~~~

At 1.3:1 a 28,000 um2 die is 190.8 by 146.8 um. The rows still come in multiples
of eight so that the SRAM pins stay on their M4 grid. 536 rows give a core 144.72
um tall and a die 146.88 um tall, and 3,468 sites give a core 187.27 um wide. The
die is then 189.43 by 146.88 um (27,824 um2, 1.29:1). 544 rows would need a die
over 28,000 um2 at that ratio. Cells, taps and SRAMs fill 68.2% of the core as
routed, against 58.3% in release 1.3.

SRAM row
~~~~~~~~

A macro is 84 um tall, and two of them take 168 um, more than the core's 144.72.
Any two macros therefore overlap in height wherever they stand, so all eight must
sit side by side, and the 187.27 um core width leaves 187.27 - 8 x 16.72 =
53.51 um for channels and margins together. Release 1.3's row (four 14.04 um
channels, 189.92 um) no longer fits. Three placed floorplans were tried, each
taken through routing (``runs/compact.rst``):

=====  ===========================================================  ========  =========  ===========  ============  =============
trial  arrangement                                                  placed    first      overflow     wire          routed setup
                                                                    WNS (SS)  overflow   left (GR)    (GR)          SS / hold FF
=====  ===========================================================  ========  =========  ===========  ============  =============
A      north row, four 13.378 um channels, flush with both ends     +19.6 ps  15,966     60 tracks    429,047 um    +70.0 / +12.4
B      north row, four 10.0 um channels without rows, logic         -62.8 ps  28,674     111 tracks   548,985 um    +63.5 / -3.0
       below, row flush west
C      row at mid-height, four 13.378 um channels, logic on both    +19.9 ps  3,211      4 tracks     423,783 um    +49.1 / +15.2
       sides
=====  ===========================================================  ========  =========  ===========  ============  =============

The trials ran at four threads; release 1.3 for comparison had 20,421 tracks of
first overflow and 447,790 um of wire. Trial B starves the logic below the row, so
its read paths stretch (28% more wire) and placement misses setup by 63 ps. Trial
C routes most easily, because its channels open at both ends, but it parts the
port 1 framer from port 0 across the row, puts the port 1 lane pins on the north
half of the east edge and leaves the worst setup slack. Trial A keeps the
release's data flow from west to east, with ingress at the west edge, the
channels in the row and the re-pacers and framers below it, and has the best
timing. It is the chosen floorplan. Its channels are 13.378 um, the row fills
the core from edge to edge, and no strip of rows is left between the row and the
core's edge (a strip narrower than a strap pitch made the grid builder add straps
there that had no free M7 track above them).

A 13.378 um channel has about 278 M5 tracks, less about 15 under its straps, 209
M7 tracks of which 139 are free, and 371 M3 tracks. The signals that the plan
sends down a channel are about 280 (write bus, read bus, address and control),
and its two macros have 2 x 267 signal pins on M4 along the channel's sides. As
placed, the placer also draws some re-pacer select logic into the channels, and
385 to 946 nets leave a channel (channel 0 to 3). Channel 2's 946 exceed the
about 774 vertical tracks at its mouth, so some of its nets leave over the macros
on M5 to M7. The router completed them all with no violation.

Pins
~~~~

The pins keep their edges and their order along each edge, at new places. The
flow reads release 1.0's routed pins, which releases 1.1 and 1.3 kept, and spreads
each edge's pins in order over the heights that no SRAM blocks (3.1 to 60.8 um on
the west and east edges) or over the core's width on the south edge. Each pin
lands on a track of its layer, two tracks from the last pin of that layer. The
east edge's 578 pins (344 on M4 at 96 nm, 234 on M6 at 128 nm) need 37.0 um when
packed in their order (33.0 um for the M4 pins alone), and stand from 3.08 to
58.77 um. Port 0 stays wholly below port 1 (3.08 to 32.41 um and 37.60 to 58.77 um).

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches, re-laid over the new core. The
assumed bump feed keeps its pitch (16 um pads, each rail's bumps 50 um apart in
rows 50 um apart) and is re-laid on the new M9 stripes by ``scripts/bump_feed.py``,
which gives release 1.3's table from release 1.3's DEF. Static IR drop stays
within 2% per rail, 12.6 mV at 0.63 V and 14 mV at sign-off's 0.7 V.

Spare cells
~~~~~~~~~~~

A small metal-only fix of control logic needs a gate or two and an inverter, now
and then an AND-OR, a parity bit or a retimed bit. A cluster therefore holds two
NAND2, two NOR2, two inverters, a buffer, an AOI21, an OAI21, an XOR2 and a scan
flop (SDFHx1), 11 cells and a tie of 1.31 um2 in a 4.86 um strip of one row. At
2% of about 7,200 um2 of standard cells that gives about 110 clusters. They stand
on a grid of 15 columns by 11 rows (12.48 by 13.16 um) over the core. A grid
point on an SRAM moves into the nearest channel within half a pitch, or is
dropped. That leaves 111 clusters (1,332 cells, 145.7 um2), and every register is
within 16 um of a cluster centre (12.8 um at most as placed).

The spare stage (``flow/spares.tcl``) places them by query after the pins and
before global placement, fixed and marked do-not-touch, so no repair step moves
or removes them. Every input, the flop's clock included, is tied low through the
cluster's own tie cell, and every output is open. A cell is named
``spare_rRR_cCC_<kind><n>`` (row and column of the grid, then ``nand2_0``,
``flop_0`` and so on), so an ECO finds the nearest cluster by name and place.
A fix that uses the flop cuts its clock and data input off the tie. Its scan
enable and scan input stay on the tie unless the flop joins a chain, and then the
scan input is cut as well. A constant 1 comes from a spare inverter on the tie.
The spare flops are on no scan chain. The target check counts the spare cells
apart and leaves them out of the hold-buffer and SLVT ratios.

Scan chains by clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 most hold cells sat on scan hops before FIFO entry flops, where a
hop crosses between two clock gates' subtrees. The compact level stitches each
strip gate by gate: the flops of one gate run together, and the gates follow in
the strip's order of their centres. On the chosen floorplan, built at eight
threads with and without it, hold buffers fell from 8,398 cells (588.0 um2, 8.11%
of the standard-cell area) to 3,689 (310.5 um2, 4.43%), and the scan wire grew
from 19,872 um to 38,260 um.

Planned size
~~~~~~~~~~~~

The compact level's own estimate is about 40,800 cells as placed, spare cells
aside. It is release 1.3's 45,546 less the 4,709 hold buffers that chains stitched
by clock gate no longer need on this floorplan (8,398 against 3,689 above). Logic,
clock tree and repairs are otherwise release 1.3's. Release 1.4 places 40,319 cells
(1.3% under the estimate) and the 1,332 spare cells beside them. The block's 46,300
stays the estimate of releases 1.0 to 1.3.

Metal-only change (release 1.5)
-------------------------------

Release 1.5 (``mayenne_eco2``) adds STATUS[6:4] to release 1.4 (see the interface
document, Register map) in metal alone, as if the base layers of release 1.4 were
already made. Every cell keeps its master, place and orientation, fill included,
and only wires and vias change. The ports, pins, outline, LEF and every target
stay as in release 1.4.

Logic
~~~~~

Synthesis maps every register onto a flop whose D pin takes the next value and
whose QN pin gives the inverted value, and the change keeps that form. With
``status`` for a configuration address of 0x001, ``clear`` for a write to it and
``read`` for a read of it:

.. code-block:: text

   status          = region & (address[2:0] == 1)      region: address[11:3] == 0
   stop_seen next  = ~core_reset & (stopped0 | stopped1 | (stop_seen & ~clear))
   select[4] next  = select[4] next as released | (read & stopped0)
   select[5] next  = select[5] next as released | (read & stopped1)
   select[6] next  = select[6] next as released | (read & stop_seen)

``select[k]`` is the read stage's register ``global_selected[k]``, whose next
value is 0 for bits 4 to 6 on a read of STATUS in the release, so the OR takes
them over on that read and leaves every other read as it was.

Nets found by query
~~~~~~~~~~~~~~~~~~~

The stage (``flow/eco_spares.tcl``) finds registers by the names that synthesis
gave them and everything between them by function. It evaluates the Liberty
functions of the cells forward from a few register outputs, over every input
pattern, and takes the nets whose truth table is the one wanted. On release 1.4
this finds the global region decode (inverted), the STATUS offset decode of
``address[2:0]`` (inverted), one decode of ``state == 8`` for each port (the
stopped bit that PORT_STATUS reads), and ten buffered copies of the core reset.
The write and read strobes are the QN nets of their registers, so inverted. A net
that is not found, a spare kind with no free cell within the reach, or a tie-low
net left without its tie cell stops the stage with an error. ``make eco2-stops``
shows each stop on a bad input (a renamed register, a 2 um reach, tie cells cut).

Gate mapping
~~~~~~~~~~~~

Each gate takes the nearest free spare of its kind to the mean of the cells that
its nets join, within a reach of 30 um, which is more than twice the grid's
pitch. The gates fit in six neighbouring clusters:

==================  ======  ===========================================  ==============
gate                spare   function                                     cluster
==================  ======  ===========================================  ==============
status_address      NOR2    region_n NOR offset_n                        r01_c03
status_address_n    INV     \                                            r02_c04
status_clear        NOR2    write_n NOR status_address_n                 r02_c04
status_read         NOR2    read_n NOR status_address_n                  r02_c04
stop_kept           NOR2    stop_seen_n NOR status_clear                 r02_c05
stop_kept_n         INV     \                                            r02_c05
no_stop             NOR2    stopped0 NOR stopped1                        r02_c06
stop_next           AOI21   NOT((no_stop AND stop_kept_n) OR reset)      r02_c05
stop_seen           SDFHx1  register, QN = stop_seen_n                   r02_c04
stop_seen_q         INV     \                                            r02_c04
select4_next_n      INV     \                                            r01_c03
select4_read_n      NAND2   status_read NAND stopped0                    r01_c05
select4             NAND2   select4_next_n NAND select4_read_n           r01_c04
select5_next_n      INV     \                                            r01_c03
select5_read_n      NAND2   status_read NAND stopped1                    r02_c06
select5             NAND2   select5_next_n NAND select5_read_n           r01_c04
select6_n           AOI21   NOT((status_read AND stop_seen) OR next6)    r01_c04
select6             INV     \                                            r01_c04
==================  ======  ===========================================  ==============

18 of the 1,332 spare cells are used. The changed nets are 35 (the 18 new ones, the
decodes, strobes, stopped nets, reset and clock leaf that gained a load, the three
select registers' old next-value nets, and the six tie-low nets that lost loads).
Their wire grew from 145.9 to 470.9 um. The router completed them with no
violation.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The new register takes its clock from the leaf of the nearest register whose clock
traces back to the core tree's root through buffers alone, with no clock gate on
the way (``clknet_leaf_135``, 0.8 um away). Its reset is the core reset copy
nearest to it (7.9 um). Its D input and clock are cut off the tie, and its scan
enable and scan input stay on it, so the register is on no scan chain. Joining a
chain would need its scan enable on the ``scan_en`` tree, a spare inverter to keep
the chain uninverted, a hop cut and rewired in metal with its own hold check at FF,
and a chain one flop longer than its peers, against a cost of 44 stuck-at faults
that a combinational test cannot reach: the 34 on the 17 pins of the register's D
cone and clock, which no scan flop observes, and the 10 on the five pins that read
its state or need it set (its QN, the inverter after it, and both AND inputs of
``select6_n``), since the tester cannot set it. That is 0.018% of about 250,000
faults, two on each of the 124,873 pin connections of the changed netlist, so the
register stays off the chains.

Timing
~~~~~~

No hold or slew fix was needed (``make eco2-paths``, extracted, worst of func and
shift):

==========================================  ==========================  ==========================
endpoint                                    setup SS, before / after    hold FF, before / after
==========================================  ==========================  ==========================
``global_selected[4]`` D                    +250.2 / +165.8 ps          +40.4 / +66.4 ps
``global_selected[5]`` D                    +251.6 / +168.1 ps          +38.5 / +64.2 ps
``global_selected[6]`` D                    +416.9 / +309.7 ps          +48.6 / +60.6 ps
``stop_seen`` (``spare_r02_c04_flop_0``) D  new, +402.5 ps              new, +57.2 ps
==========================================  ==========================  ==========================


A Python reference model of the specification comes before the RTL, and the
self-checking top-level testbench is written from the specification by someone
other than the RTL's author. Its sink model descrambles the lanes, reads the
packet headers and checks each stream's word sequence. The runs are:

* a sustained workload of four 30 Gbps streams, two per port at UHBR20 with four
  lanes, which prints the stream throughput over a whole number of packets;
* a UHBR20 to UHBR13.5 fallback, a UHBR13.5 to UHBR10 fallback with a 30 Gbps
  stream, and a four-to-two lane fallback, each with streams that fit the new
  rate, with no word lost or repeated and the peak fill checked;
* each reset alone in mid-traffic, with an access in the first cycle after
  release, checked against the outcomes of the interface;
* configuration reads and writes with response back-pressure;
* buffer overflow, unused tags, a stream moved between ports in mid-traffic, a
  move away from a stopped port and a refused move.

Stream sources count core cycles. A source of R Gbps must offer R x P words every 128
core cycles at a nominal period of P ns (30 words at 1.0 ns, 27.27 at 909 ps), where P
is the ``+period_ns`` that the run starts with. The testbench offered R words at any
period until release 1.2, which is right only at 1.0 ns, and it now scales the count by P
(``runs/testbench_pacing.rst``). The steps
run slows the core clock to 2.0, 2.5 and 3.0 ns on purpose so that the crossing FIFO
underruns. There the sources keep their words per core cycle, because the phase is
written to starve the lanes, not to flood ingress, and the peak-fill bound of its
fallback counts the source's words per core cycle over the hold. The write burst of the
overflow run offers one word every core cycle at any period, since it tests
back-to-back writes rather than a rate. At 1.0 ns the change leaves every run's log as
it was.

Wide-memory derivative (release 1.6)
------------------------------------

Release 1.6 (``mayenne_wide``) is release 1.5 on four ``fakeram7_256x256`` macros,
one per stream, in place of the eight ``fakeram_256x128``. Each stream keeps 512
words of 128 bits (64 kbit). The function (STATUS[6:4] included), ports, outline,
pin places and order, corners, clocks, modes, port budgets and every target stay
as in release 1.5, so the level is a drop-in for it. Only the stream buffer inside
``stream_channel``, its SRAM wrapper and the floorplan change. The RTL is a patch
on a copy of release 1.5's RTL, so releases 1.0 to 1.5 rebuild as they were.

The macro, as read in the kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the kit's Liberty and LEF of ``fakeram7_256x256``: 256 rows of 256 bits, one
clock, one access a cycle (``ce_in``, ``we_in``, ``addr_in[7:0]``), write data
``wd_in[255:0]`` with no bit mask, so a write puts a whole row. Clock to read data
is 218 ps, the clock pin's energy 1.345 (kit units) per edge, the same as the
256x128's, and the area 2,751.9 um2 (33.25 by 84 um) against 2 x 1,375.9 um2.
The LEF obstructs M1 to M4 and puts all 523 signal pins on the west edge in M4 at
0.144 um pitch, every third M4 track.

The kit's simulation model does not write a row as given: it stores the OR of the
new and the old row (``mem[addr_in] <= wd_in | mem[addr_in]``), so a row written
twice holds neither word. It also returns the old row in a write cycle. The project
therefore simulates the macro with its own model, as for the 256x128: a write
stores the row as given, read data is unknown after a write or an idle cycle, and
an unknown enable, write enable or address on an active cycle spoils the whole
array. A fault case (the kit's OR write) must fail the bench with that model.

Words, rows and halves
~~~~~~~~~~~~~~~~~~~~~~

Word k of a stream goes to row (k / 2) mod 256 of its stream's macro, in the low
half (bits 127:0) when k is even and the high half (bits 255:128) when k is odd.
Words are written in arrival order and read in the same order; the buffer is still
a FIFO of 512 words, full at 512 words held, as in the interface document.

Since a write puts the whole row, an odd word's write carries its even partner.
The channel keeps a held copy of the last even word (128 bits, clocked only when an
even word is taken). The write stage is one row entry: the row address, the odd
word and the copy of its even partner, loaded when an odd word is taken.

Write rules
~~~~~~~~~~~

The macro serves, in order of priority:

1. a row read, for the read decision of an even word (``rd_en`` with
   ``rd_addr[0]`` low);
2. the row in the write stage (a *full-row write*: the odd word and its even
   partner);
3. the held even word alone, when it has not been written yet, no full row is
   waiting and no odd word is taken in the same cycle (a *lone-word write*: the
   even word in the low half, the high half whatever the stage's odd word register
   holds).

The read of an odd word never asks for the macro (see read rules), so a read and a
write of one stream never share a cycle: the write waits for the next cycle.

Worst case of accesses, and the depth of the write stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro is asked for at most two accesses in a cycle, one row read and one row
write, and serves one. The write stage needs one row entry, for these reasons:

- Row reads come only for even words, and a stream's words are read in order, one
  a cycle at most, so two row reads of one macro are at least two cycles apart.
- Full rows come at most every other cycle, since they come with odd words and the
  MST demux gives a stream at most one word a cycle.
- A full row taken at the end of cycle b waits from cycle b + 1. If b + 1 holds a
  row read, b + 2 holds none, so the row is written in b + 1 or b + 2. The next
  full row waits from b + 3 at the earliest, or is loaded at the end of b + 2, in
  the cycle that writes the first, which a one-entry register allows.
- A lone-word write goes only in a cycle with no full row waiting and no odd word
  taken, so no full row can wait in the next cycle either: it never delays one.

So ``ing_ready`` never falls for a conflict and no word is lost to one: a word is
refused only when its buffer holds 512 words, as before. Four-state runs and the
bench check it with an assertion bound into every channel (``wide_access_check``)
that holds in every run: a full row waits at most one cycle; no row is taken into
the stage while the stage still waits (an overrun would lose a word); the macro is
never enabled for a read and a write in one cycle; an odd word's read never enables
the macro; and at most one access reaches the macro a cycle.

When a word counts as written, and the fill the reader sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word counts as written in the cycle its row is written into the macro: an even
word by its lone-word write or by the full-row write of its pair, whichever comes
first, and an odd word by its full-row write. The channel reports written words to
``pace_state`` one a cycle (``wr_commit``), in order, from the cycle after the
write. A full-row write whose even word was not written alone counts two words, so
reports can be owed. A three-bit count keeps them; it never goes above three (an
assertion), since words come at most one a cycle and a write waits at most one.
The reader's fill (STREAM_STAT[9:0]) is therefore the words written and reported,
less the words read, as in release 1.5, where it also lagged the write by the
report. It trails the words held (the full count) by at most six: at most three
taken and not yet written (a waiting pair and the next even word) and at most three
written and not yet reported. The access check holds that gap in every run.

A word whose partner has not come is thus readable once written alone. That takes
the first free cycle of the macro after the word is taken, and a macro left with a
lone even word has free cycles: its reader has nothing else to read. This covers a
stream's start, the end of a drain, a stream map move and a port reset (none of
which touches the channel) and a core reset (which empties the buffer).

The buffer's full count (512 words) still counts every word taken and not yet read,
the held copy and the stage included, so no word of capacity is lost: a stream can
hold 512 words as in release 1.5.

Read rules, and the row that is not read again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read of an even word reads its row, and the channel captures all 256 bits at
the end of cycle 1, as release 1.5 captured both banks. The read of the odd word
that follows is served from that capture with no access. The capture's odd half
holds the odd word if the odd word was in the macro when the row was read, that is
when at least two words written and not yet read were in the macro at the even
read. A register counts those words as of the edge before the read: it adds each
write's words from the write's own enable in the cycle of the write, so a pair
written in the cycle just before the read is counted. It takes reads off one cycle
late, from the registered read enable, so that ``rd_en`` reaches only the SRAM pins
and the flag below, and the test allows for that (three words when a read came in
the cycle before, else two).

If it was not, the odd word is still to be written, and its full-row write is the
next full-row write of the macro, since rows are written in order. A registered
flag (``odd_owed``), set at that even read, makes that full-row write also load its
odd word into the capture's odd half (a write-through). The odd word cannot be read
before it counts as written, which is after that write, so it is always in the
capture when it is read. The write-through can land on the same edge as the capture
of its own row's read (the row is read in cycle t, its full-row write goes in t + 1):
then the write-through wins for the odd half, whose clock gate opens on either load,
and the even half takes the macro's data. A row is therefore never read again, and nothing decides
a second read on the decision path: the macro's enable for a read is ``rd_en`` and
the registered ``rd_addr[0]``, one gate, as the even bank's enable was in release
1.5.

The row is overwritten only by a word taken 512 words later, which the full count
allows only after the row's odd word has been read, from the capture.

Pipeline and budgets
~~~~~~~~~~~~~~~~~~~~

The read decision stays one cycle and ends at the macro's pins: ``rd_en`` reaches
the enable through one AND, the write enable through its inverse, and the address
through one 2:1 mux whose other input (the row to write) is registered. There is
no bubble per slot, since an odd word's read needs no access and an even word's
read always gets the macro. Cycle 1 is the access and the capture, cycle 2 carries
the word to the re-pacer, and the FIFO is written at the end of cycle 4 at the
latest, as before: decision to FIFO write stays within 6 core cycles. The capture's
odd half takes its data through a 2:1 mux (macro or write-through), off the decision
path.

Clock gating
~~~~~~~~~~~~

Release 1.3's gating stays: the macro's clock is gated by its access (the macro's
enable), the held copy and the stage by their loads, the capture's even half by the
row read of the last cycle and its odd half by that read or the write-through. The
SRAM clock check (each macro clocked exactly in the cycles it is accessed) and the
SRAM read window of the four-state runs are rewritten for one macro per channel and
its 256-bit read data, each with a planted fault that it must refuse.

The hold at full fill
~~~~~~~~~~~~~~~~~~~~~

The fallback from UHBR13.5 to UHBR10 at 30 Gbps held its stream for the whole
2,060 ns and reached a peak fill of 486 of 512 words in release 1.1's handover
test, with 26 words left; release 1.5's handover runs, seeds 1 to 3, read 486, 482
and 486 of 512 (from 18 words at the start of the hold). Release 1.6 keeps the
512-word capacity and the hold's length, and its fill counts a word a few cycles
later at most, so its peak fill in the same hold was expected within a word or two
of release 1.5's. The level's handover runs read 486, 482 and 486 of 512 with holds
of 2,060, 2,050 and 2,060 ns, exactly release 1.5's, with 26 words left at the worst
(``runs/wide.rst``).

Cell estimate
~~~~~~~~~~~~~

Per channel, release 1.5 held two stage rows (2 x 136 flops), two 128-bit captures,
two macro clock gates and two stage gates. Release 1.6 holds the even copy (128
flops), one stage row (8 + 256 flops), one 256-bit capture, one macro gate, two
load gates and two capture gates, the 128-bit write-data mux of the even half
(stage or copy), the 128-bit mux of the capture's odd half, and the write and report
counters (about 40 flops and 150 gates). That is about 420 more cells a channel,
1,700 for the four. The level's
estimate was release 1.4's 40,800 plus 1,700: about 42,500 cells as placed, spare
cells aside.

The level's first synthesis gives 34,968 cells with 11,293 registers, against
32,642 and 10,760 for release 1.4's RTL with the same settings: 2,326 cells and 533
registers more, a third more cells than the estimate (the muxes came out larger and
the counters need their compare logic). The restated estimate is therefore 40,800 +
2,326, about 43,100 cells as placed, spare cells aside.

Floorplan
~~~~~~~~~

The four macros are 84 um tall, so, as in release 1.4, no two can be stacked in the
144.72 um core and all four stand side by side along the north edge, flush with it.
They take 4 x 33.25 = 133 um of the 187.272 um core width and leave 54.272 um for
channels. Every pin edge stays vertical, the address and control pins are at the
bottom of each macro, nearest the logic below, and the data still flows from the
ingress pins on the west edge through the channels and the re-pacers to the framers
on the east edge. Two arrangements were taken through placement, the clock tree and
global routing on release 1.5's outline with its pins in place (``runs/wide.rst``):

- A, a row: four MX macros, each east of a 13.568 um channel of its own.
- B, two facing pairs: in each pair the west macro is R180 and the east macro MX, so
  both pin edges face one 27.136 um channel that the two streams share. The backs of
  the middle two macros abut.

A channel's vertical tracks are its M3 tracks, its M5 tracks less those under the
straps and its M7 tracks that the top leaves free. A net leaves a channel when it
joins a pin in the channel (a macro pin or a cell) to one outside. Timing is the
slow corner's after global routing, with the clock tree built.

===========================================  ===================  ===================
figure                                       A (row)              B (facing pairs)
===========================================  ===================  ===================
channels                                     4 of 13.568 um       2 of 27.136 um
macro pins on a channel                      523                  1,046
vertical tracks in a channel (M3, M5, M7)    793 (376, 277, 140)  1,590 (753, 555, 282)
nets that leave each channel                 368, 417, 788, 394   651, 640
first overflow of global routing             17,667 tracks        16,412 tracks
overflow left                                none                 1 track, beside
                                                                  free tracks
wire after global routing                    492,137 um           459,529 um
pins without an access point                 none                 none
setup WNS, slow corner                       +7.6 ps              +35.0 ps
read decision into the farthest macro        +7.6 ps (137 um)     +49.1 ps (137 um)
hold WNS, fast corner                        +9.8 ps              +10.8 ps
cells as placed, spare cells included        43,225               42,648
===========================================  ===================  ===================

Arrangement B is chosen. In A the placer puts re-pacer logic into the third
channel, which then carries 788 nets out of its mouth against 793 vertical tracks,
so it is full, and the read decision into the east macro keeps
only 7.6 ps at the slow corner after global routing. In B each shared channel is
twice as wide and less than half of its vertical tracks are used, the two streams' logic shares
one block of rows, and the layout needs 7% less wire. The read decision into the
farthest macro (stream 3, at the east end) keeps 49.1 ps. The middle pair's wires
cross the two abutting macros on M5 to M7, which the congestion map shows as the
busiest area above the row, but the tightest global-route cell (102% of what the
router can fill) lies in the west channel, not over the macros.

As routed, B has no router violation, +122.3 ps of setup at SS and +14.4 ps of hold
at FF at sign-off, 4.27% of the standard-cell area in hold buffers and a static drop
of 1.18% on VDD and 1.34% on VSS with each macro at 8 mW. The read decision into the
SRAM pins keeps +139.3 ps at SS.

Speed grade of the wide-memory level (release 1.7)
--------------------------------------------------

Release 1.7 is release 1.6 at a 909 ps core period, for chips whose hub PLL runs at
1.1 GHz and whose memory plan takes the 256x256 SRAMs. The RTL, testbench and checks
are release 1.6's, synthesized afresh at 909 ps and laid out on release 1.6's
outline, pins and floorplan (two facing pairs around two shared channels), with its
spare grid, chains by clock gate, power grid and bump feed. Its level is
``mayenne_wide_1100``, built in ``build/mayenne_wide_1100`` with these files of its own:

===========================================  ===============================================
file                                         what it sets
===========================================  ===============================================
``constraints/mayenne_wide_1100_func.sdc``   release 1.6's functional constraints at a
                                             909 ps core period
``constraints/mayenne_wide_1100_shift.sdc``  release 1.6's shift constraints, the reset
                                             pins bounded by 909 ps
``flow/mayenne_wide_1100_settings.tcl``      release 1.6's settings, with SRAM hold on the
                                             short branches
``signoff/mayenne_wide_1100.toml``           sign-off, with ports, pins, pin order and
                                             outline frozen against release 1.6
===========================================  ===============================================

The link clocks, ``scan_clk``, corners, uncertainties and the 450 ps budgets of the
ingress and response ports are release 1.6's. As in release 1.2, a port path keeps
91 ps less than at 1.0 GHz, since the demux's budget does not shrink with the period.

Timing budget
~~~~~~~~~~~~~

We start from release 1.6 as signed off. The table gives the worst setup slack of each
path class on its routed database, timed with the flow's extraction
(``scripts/paths_by_class.tcl``, the worst 12,000 endpoints of each clock, ``make
wide-paths``), which stood 10 ps below sign-off's worst slack at SS on that layout.
At 909 ps every register-to-register class, every port class and every crossing
bound loses the 91 ps, which the third column takes off.

==================================  ==========  ==========  ==========  =====================
class                               1.6, SS     1.6, FF     less 91 ps  closed by
==================================  ==========  ==========  ==========  =====================
read decision into the SRAM pins    +139.3 ps   +489.0 ps   +48.3 ps    hold off its path
SRAM read data into the capture     +646.7 ps   +680.7 ps   +555.7 ps   nothing needed
capture and re-pacers               +142.2 ps   +536.8 ps   +51.2 ps    synthesis and repair
slot allocator                      +112.3 ps   +515.7 ps   +21.3 ps    synthesis and repair
decision registers                  +162.1 ps   +557.6 ps   +71.1 ps    nothing needed
framers, core side                  +139.3 ps   +551.5 ps   +48.3 ps    synthesis and repair
other registers                     +116.0 ps   +488.6 ps   +25.0 ps    synthesis and repair
ingress and response inputs         +118.3 ps   +300.9 ps   +27.3 ps    synthesis and repair
response and ready outputs          +153.4 ps   +315.2 ps   +62.4 ps    nothing needed
crossing bounds (one core period)   +338.3 ps   +669.0 ps   +247.3 ps   nothing needed
reset pins in shift mode (bound)    +774.6 ps   +890.0 ps   +683.6 ps   nothing needed
==================================  ==========  ==========  ==========  =====================

The shift paths on ``scan_clk`` (+7,223.8 ps at SS in sign-off) and every hold check do
not depend on the core period. Release 1.6's worst hold at FF is +14.4 ps at sign-off.

The slot allocator's carry chain (``item`` into ``total``, 20 to 25 cells) and the
channels' report count, which the read decision feeds, are the tightest classes. At
1.0 GHz the flow's setup repair stopped once they met, and synthesis at 1.0 GHz sized
them for a period 91 ps longer. Synthesis at 909 ps and the flow's repair at that
period are the first lever for them, as they were in release 1.2 (+23.9 ps placed
from synthesis alone).

The read decision into the SRAM pins runs from the pacing accumulators through the
stream choice and the address mux in 23 cells. On release 1.6 its last cell is a
hold cell on the address net (``HB1xp67``, about 100 ps at SS), put there by hold
repair for the short branch from the read pointer, which shares the net. At 909 ps
that cell would leave the path +48.3 ps, where it helps only the short branch. The
grade puts the hold delay on the short branches, before the mux, with the flow's
SRAM hold pass (``sram_hold_on_short_side``), which release 1.2 uses too. The
synthesized address mux is one complex gate with up to five short inputs (the read
pointers, the write stage's row and the write pointer), and the pass mends one input
a round, so the grade gives it twelve rounds instead of four. Its margin is 40 ps at
FF instead of 10 ps. Hold repair pads every end that meets hold by a few ps, and at
these pins it put the padding at the pin: with the block's margin, hold at the
address pins rose from about 10 to 45 ps in hold repair and their setup slack fell
from about 110 to 30 ps at SS, on a trial tree of the grade.

No skew offset is planned. The decision and read pointer groups stay at 0 ps, as in
release 1.6, and a group is offset only if a path report shows a class that the
items above leave short, with the offset listed beside the path it serves and built
within 15 ps of plan. No RTL change is planned.

Reset order and lock after the resume (release 1.8)
----------------------------------------------------

Release 1.8 is release 1.7 with two faults of the RTL repaired, a drop-in for it. The
core side of a port's crossing FIFO and mode handshake waits until the core has seen
the port's link half in reset (see Resets and the crossing table above), and the
sequencer keeps a lock loss seen after the resume until data mode takes the step. The
level is ``mayenne_eco3``, built in ``build/mayenne_eco3`` from release 1.7's RTL with
``eco/eco3.patch`` and release 1.7's testbench with ``eco/eco3_bench.patch``:

==========================================  ==============================================
file                                        what it sets
==========================================  ==============================================
``constraints/mayenne_eco3_func.sdc``       release 1.7's functional constraints, and the
                                            new crossing bounded by 909 ps
``constraints/mayenne_eco3_shift.sdc``      release 1.7's shift constraints
``flow/mayenne_eco3_settings.tcl``          release 1.7's settings
``signoff/mayenne_eco3.toml``               sign-off, with ports, pins, pin order and
                                            outline frozen against release 1.7
==========================================  ==============================================

The change adds four registers per port and a few gates on the FIFO's core-side
reset, none of them on a path that release 1.7's budget counts as tight. The level is
synthesized afresh and laid out by release 1.7's stages on its outline, pins and
floorplan, and release 1.7's budget stands, with no skew offset. An ECO on release
1.7's routed database was not chosen: the patch touches both ports' framers and
sequencers, and the stages rebuild the level in about four minutes.

Reset order and lock after the resume on eight 256x128 SRAMs (release 1.9)
--------------------------------------------------------------------------

Release 1.9 is release 1.5 with release 1.8's two repairs, a drop-in for release 1.5,
and the release that a new chip with eight 256x128 SRAMs at 1.0 GHz takes. The level is
``mayenne_eco4``, built in ``build/mayenne_eco4`` from release 1.5's RTL with
``eco/eco3.patch`` and release 1.5's testbench with ``eco/eco3_bench.patch``: the three
RTL files that the patch changes are the same in releases 1.5 and 1.7, and the
testbench's hunks apply at a line offset.

==========================================  ==============================================
file                                        what it sets
==========================================  ==============================================
``constraints/mayenne_eco4_func.sdc``       release 1.5's functional constraints, and the
                                            new crossing bounded by 1,000 ps
``constraints/mayenne_shift.sdc``           release 1.5's shift constraints, unchanged
``flow/mayenne_eco4_settings.tcl``          release 1.4's settings, with the pins kept at
                                            release 1.5's places
``signoff/mayenne_eco4.toml``               sign-off, with ports, pins, pin order and
                                            outline frozen against release 1.5
==========================================  ==============================================

The level is synthesized afresh and laid out by release 1.4's stages on release 1.5's
outline, pins and floorplan (release 1.5 changed metal alone, so these are release
1.4's), and release 1.4's budget stands, with no skew offset. An ECO on release 1.5's
routed database was not chosen: the patch adds four registers per port, one of them on
the link clock, while release 1.4's spare flops have their clocks tied low, so each
new register would need a branch of a clock tree added in metal, and the stages
rebuild the level in a few minutes.
