Mayenne-LTC interface
=====================

Mayenne-LTC takes up to four streams of 128-bit words from the hub's MST demux,
buffers each stream in SRAM and re-paces the streams into the 64-slot transport
packets of two downstream DisplayPort 2.1 ports. Each port drives four 66-bit
lanes of 128b/132b blocks, trains its link through the PHY and falls back to a
lower rate or lane count without losing or repeating a stream word. This
document gives everything that can be seen at the block's ports and registers,
and it is written so that a testbench and a sink model can be built from it
alone. Where two requests can meet on one address or resource, it states the
outcome, or states that the order is free.

Rates and codes
---------------

The block uses three link rates and three lane counts. A port's payload rate is
the per-lane payload rate times the number of lanes. All rate arithmetic in the
block uses these figures in Mbps.

=========  ===========  ==================  =======================
rate code  rate         payload per lane    link clock (block time)
=========  ===========  ==================  =======================
0          UHBR10       9697 Mbps           151.5 MHz (13.2 ns)
1          UHBR13.5     13091 Mbps          204.5 MHz (9.78 ns)
2          UHBR20       19394 Mbps          303 MHz (6.6 ns)
3          reserved
=========  ===========  ==================  =======================

Lane codes are 0 for one lane, 1 for two lanes and 2 for four lanes (3 is
reserved). A block time is two link cycles.

Ports
-----

The link clocks are asynchronous to ``core_clk`` and to each other. Input and
output budgets are the external delays that the block's timing assumes. Every
input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output sees a
5 fF load unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - clock
     - timing and notes
   * - ``core_clk``
     - in
     - 1
     -
     - 1.000 ns period
   * - ``core_rst_n``
     - in
     - 1
     - async
     - active low, asserted at any time, released at any time
   * - ``ing_valid``
     - in
     - 1
     - core_clk
     - input delay 450 ps
   * - ``ing_ready``
     - out
     - 1
     - core_clk
     - output delay 450 ps, driven from registers
   * - ``ing_tag``
     - in
     - 3
     - core_clk
     - input delay 450 ps
   * - ``ing_data``
     - in
     - 128
     - core_clk
     - input delay 450 ps
   * - ``rsp_valid``
     - out
     - 1
     - core_clk
     - output delay 450 ps, driven from registers
   * - ``rsp_ready``
     - in
     - 1
     - core_clk
     - input delay 450 ps
   * - ``rsp_data``
     - out
     - 32
     - core_clk
     - output delay 450 ps
   * - ``lnk0_clk``, ``lnk1_clk``
     - in
     - 1
     -
     - 3.300 ns period at UHBR20, lower at lower rates (timed at 3.300 ns)
   * - ``lnk0_rst_n``, ``lnk1_rst_n``
     - in
     - 1
     - async
     - active low, asserted and released at any time
   * - ``tx0_lane0_data`` to ``tx0_lane3_data``
     - out
     - 66
     - lnk0_clk
     - output delay 1.3 ns against the ``lnk0_clk`` pin, 10 fF load
   * - ``tx1_lane0_data`` to ``tx1_lane3_data``
     - out
     - 66
     - lnk1_clk
     - output delay 1.3 ns against the ``lnk1_clk`` pin, 10 fF load
   * - ``phyN_rate_req``
     - out
     - 1
     - core_clk
     - request of the PHY handshake, from a register, synchronized by the PHY
   * - ``phyN_rate``
     - out
     - 2
     - core_clk
     - held data of the handshake (rate code)
   * - ``phyN_lane_count``
     - out
     - 2
     - core_clk
     - held data of the handshake (lane code)
   * - ``phyN_ffe_preset``
     - out
     - 16
     - core_clk
     - held data of the handshake, 4 bits per lane, lane k in [4k+3:4k]
   * - ``phyN_lock``
     - in
     - 1
     - async
     - level, synchronized inside by two flops on ``core_clk``
   * - ``phyN_switch_done``
     - in
     - 1
     - async
     - acknowledge of the PHY handshake, synchronized inside on ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - 10.0 ns period, shift mode only
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift mode, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode; selects ``scan_clk`` at every clock root and holds every
       internal reset released
   * - ``scan_in``
     - in
     - 20
     - scan_clk
     - input delay 2.0 ns against the ``scan_clk`` pin
   * - ``scan_out``
     - out
     - 20
     - scan_clk
     - output delay 2.0 ns against the ``scan_clk`` pin

The PHY outputs come straight from ``core_clk`` registers. The held data change
only while ``phyN_rate_req`` is low, and at least one core cycle before it
rises, and the path from those registers to the pins is bounded at 1.0 ns, so
the data are stable at the PHY before the request.

Ingress words
-------------

A word is transferred on ``ing_*`` in every cycle in which ``ing_valid`` and
``ing_ready`` are both high. The tag selects what the word is.

=======  ==========================================================
tag      meaning
=======  ==========================================================
0 to 3   stream word of stream 0 to 3
4 to 6   dropped and counted in TAG_DROP
7        configuration word
=======  ==========================================================

Stream words of one tag form that stream's word sequence in the order of
transfer. The block never reorders or repeats them. A word can be lost only by
a buffer overflow or a reset, as described below.

Configuration words
~~~~~~~~~~~~~~~~~~~

============  ====================================================
bits          field
============  ====================================================
[127:124]     opcode: 4'h1 write, 4'h2 read
[43:32]       register word address
[31:0]        write data
============  ====================================================

The other bits are ignored. A word with any other opcode does nothing and is
counted in BAD_CONFIG. Configuration words take effect one at a time in the
order of transfer. A write returns nothing. A read returns one 32-bit word on
``rsp_*`` with the register's value at the time the read is executed, and
responses come back in request order. A read of an unmapped address or of a
write-only register returns 0. A write to an unmapped address or to a read-only
register without a clear action is ignored.

``rsp_valid`` and ``rsp_data`` follow the usual valid/ready rule: once
``rsp_valid`` is high it stays high with ``rsp_data`` unchanged until a cycle in
which ``rsp_ready`` is high.

Response queue and ``ing_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read responses wait in a four-entry queue. Let R be the number of responses in
the queue plus the reads already accepted whose responses have not yet entered
it, counted at the end of a cycle. The block keeps R at 4 or less at all times.
Because ``ing_ready`` comes from a register and is decided before the tag of the
next word is known, it falls for every tag, stream words included, when one more
read might not fit. Outside reset, the bench can rely on these bounds:

* ``ing_ready`` is high in cycle t+1 whenever R was 1 or less at the end of cycle t.
* ``ing_ready`` can be low in cycle t+1 only if R was 2 or more at the end of cycle t.
* ``ing_ready`` never falls for a bank conflict, a full stream buffer, an unused
  tag, an unknown opcode, a port reset or a fallback.

A read that is accepted is never lost except by a core reset.

Register map
------------

Addresses are word addresses in the 12-bit address field. Bits that a register's
row does not name read 0. A register marked
"write clears" is read-only except that any write sets it to zero. A counter
that sees an event in the same cycle as its clearing write counts the event
after the clear, so it reads 1 and no event is lost. Counters of 32 bits wrap.

Global and stream registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 32'h4D4C5443
   * - 0x001
     - STATUS
     - RO
     - [0] port 0 in data mode, [1] port 1 in data mode, [2] port 0 held, [3]
       port 1 held, [4] port 0 stopped, [5] port 1 stopped, [6] stop seen;
       a write clears [6] (release 1.5: [6:4] and the write)
   * - 0x002
     - TAG_DROP
     - RO
     - words received on tags 4 to 6 (32 bits); write clears
   * - 0x003
     - BAD_CONFIG
     - RO
     - tag-7 words with an unknown opcode (32 bits); write clears
   * - 0x004
     - TARGET_FILL
     - RW
     - [9:0] target fill in words for the spare-slot drain, reset 16
   * - 0x010 + s
     - STREAM_CFG
     - RW
     - s = 0 to 3: [0] enable, [1] port, [31:16] rate in Mbps. A write is a
       request to the allocator (see Stream moves). A read returns the last
       value written to [31:16], [1] and [0], reset 0.
   * - 0x014 + s
     - STREAM_STAT
     - RO
     - [9:0] fill in words, [10] active enable, [11] active port, [12] last
       request refused, [13] move in progress
   * - 0x018 + s
     - OVERFLOW
     - RO
     - words of stream s dropped because its buffer was full (32 bits); write
       clears
   * - 0x01C + s
     - PEAK_FILL
     - RO
     - [9:0] highest fill since the last clear; write clears
   * - 0x020 + s
     - SHARE
     - RO
     - [21:0] share_q16 in force for stream s, 0 while the stream is not active

Port registers
~~~~~~~~~~~~~~

Port p has a block of registers at 0x040 + 0x20 * p (0x040 for port 0, 0x060
for port 1). Offsets 0x0B to 0x1F are unmapped. LAST_FALLBACK (0x0A) is new in
release 1.1; in release 1.0 offset 0x0A is unmapped and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - content
   * - 0x00
     - PORT_CTRL
     - W
     - [0] train: bring-up training of all three rates at lanes [5:4], ending at
       UHBR20. [1] change: go to rate [3:2] and lanes [5:4] through hold, drain,
       switch, CDS and resume. [2] fallback: take the next step of the fallback
       order. When more than one of [2:0] is set, train wins over change and
       change over fallback.
   * - 0x01
     - SINK_STATUS
     - W
     - written by the AUX relay, each write one event: [3:0] EQ done per lane,
       [4] CDS done, [5] failure, [31:16] requested TX FFE preset, 4 bits per
       lane (lane 0 in [19:16])
   * - 0x02
     - PORT_STATUS
     - RO
     - [1:0] rate, [3:2] lanes, [7:4] sequencer state, [8] data mode, [9] held,
       [10] stopped, [11] last allocation refused
   * - 0x03
     - CDS_BLOCKS
     - RW
     - [7:0] CDS blocks sent after a switch before data mode is requested,
       reset 20
   * - 0x04
     - PORT_DROPS
     - RO
     - stream words discarded by port resets (32 bits); write clears
   * - 0x05
     - FALLBACKS
     - RO
     - [15:0] fallback steps taken; write clears
   * - 0x06
     - PRESETS_R0
     - RO
     - [15:0] settled presets at UHBR10, [16] valid
   * - 0x07
     - PRESETS_R1
     - RO
     - [15:0] settled presets at UHBR13.5, [16] valid
   * - 0x08
     - PRESETS_R2
     - RO
     - [15:0] settled presets at UHBR20, [16] valid
   * - 0x09
     - PACKETS
     - RO
     - transport packets opened (32 bits)
   * - 0x0A
     - LAST_FALLBACK
     - RO
     - release 1.1: [1:0] cause of the last fallback step, [3:2] rate code and
       [5:4] lane code in force before that step, [6] more than one step;
       write clears

PORT_STATUS[1:0] and [3:2] give the rate and lanes at which the port carries
data, or will carry it once the change or fallback in progress ends. Their reset
value is UHBR20 with four lanes, and during bring-up training they show the
rate being trained. PORT_STATUS[9] (held) is set while the port keeps its
streams in their buffers to resume them later, which is in sequencer states 5,
6, 7 and 9. STATUS[3:0] repeats bits [8] and [9] of both ports. PACKETS counts
headers that open a packet as they are written into the crossing FIFO.
PRESETS_Rn is cleared by a core reset and by the start of a training, and is
kept across port resets.

STATUS[5:4] (release 1.5) repeat PORT_STATUS[10] of port 0 and port 1, so that
firmware can poll one register for a stopped port. STATUS[6] (stop seen) is set
at the end of every core cycle in which either port is stopped, and stays set
until a write to STATUS clears it, whatever the written data. A port that
stopped and was trained again before firmware looked therefore still shows in
[6]. The clear takes effect at the end of the cycle in which the write takes
effect, in the same cycle in which a write to TAG_DROP would. A stop in that
cycle wins: [6] stays set, just as a counted event in the cycle of its clearing
write is kept. While a port stays stopped, [6] is therefore set again at the end
of every cycle, so a clear only holds once no port is stopped.

Configuration words take effect one per cycle, in the order in which ingress
accepts them. A read of STATUS accepted right after a write to STATUS returns
[6] as the write left it: set if a port was stopped in the cycle of the write,
else clear. For example, with port 1 stopped and port 0 in data mode, STATUS
reads 0x61 before and after a write to it. Once port 1 has been trained again
and carries data, STATUS reads 0x43 until a write to STATUS, and 0x03 after it.

A core reset clears STATUS[6], and after its release [6] stays clear until a
port stops. A port reset keeps [6]. The sequencer enters state 9 one cycle after
the port's internal reset is asserted, so a stopped port is still stopped in that
first cycle (a clear that takes effect then leaves [6] set) and reads 0 in its
stopped bit for the rest of the reset. It is stopped again after the release. In releases 1.0 to 1.4,
STATUS[6:4] read 0 and a write to STATUS is ignored.

LAST_FALLBACK (release 1.1) tells firmware why the port took its last fallback
step. It is written by every step that FALLBACKS counts, in the same cycle, and
holds:

======  ===========================================================================
bits    content
======  ===========================================================================
[1:0]   cause: 0 no step since the last clear or core reset, 1 PORT_CTRL fallback,
        2 a SINK_STATUS failure event, 3 loss of PHY lock
[3:2]   rate code in force before the step
[5:4]   lane code in force before the step
[6]     set when more than one step was taken since the last clear or core reset
======  ===========================================================================

A step taken in data mode records PORT_CTRL fallback if such a request is
waiting, else a failure event if one is waiting, else loss of lock. Causes that
wait together give one step (*Where requests meet*), which records the lowest
of their codes. A step that follows a switch whose
``phyN_switch_done`` arrived without lock, and a step started by a lock lost
during the CDS burst, record loss of lock. The rate and lane codes are those of
the link that the step leaves: for a step after a failed switch, the rate and
lanes that the failed switch tried. For example, a port at UHBR20 x4 that gets
a failure event and then fails its switch to UHBR13.5 x4 reads 0x67 after the
second step (cause 3, rate 2'd1, lanes 2'd2, [6] set), and FALLBACKS reads 2.

A fallback request with no step left takes no step, so it changes neither
FALLBACKS nor LAST_FALLBACK. A clearing write sets the register to 0, except
that a step in the cycle in which the clear takes effect is recorded after the
clear: the register then holds that step with [6] clear, just as FALLBACKS
then reads 1.
A core reset clears LAST_FALLBACK. A port reset keeps it, and no step is
recorded while the port's reset is asserted. The start of a training keeps it.

The sequencer state in PORT_STATUS[7:4] uses these codes:

====  ================  ======================================================
code  state             what the port does
====  ================  ======================================================
0     untrained         lanes silent or idle, streams held, waits for train
1     training switch   PHY handshake to the next training rate
2     LANE EQ           sends the LANE EQ pattern, applies requested presets
3     training CDS      sends CDS, waits for CDS done from the sink
4     data              carries transport packets
5     drain             closes the open packet and waits for the lanes to empty
6     switch            PHY handshake of a change or fallback
7     CDS               sends CDS_BLOCKS CDS blocks, then enters data mode
8     stopped           no step left or lock never came, streams held
9     port reset        the port's joint reset is asserted in the core domain
====  ================  ======================================================

Stream buffers
--------------

Each stream has a buffer of 512 words in two single-port SRAM banks, word k in
bank k mod 2. Words are written in arrival order and read in the same order, so
the buffer is a FIFO of 512 words. The fill (STREAM_STAT[9:0]) counts the words
written into a bank and not yet read, each from the cycle after its write, so a
word waiting in a write stage is not counted yet.

A stream word that arrives while its buffer holds 512 words is dropped and
counted in that stream's OVERFLOW. The sink then sees the stream's words in
order with exactly OVERFLOW words missing. Words of a stream that is not enabled
are written to its buffer as usual, wait there and overflow in the same way.
When the stream is enabled, its first word sent is the oldest word held.

A bank does one access per cycle. When a read and a write meet on one bank in
one cycle, the read wins and the written word waits in that bank's one-word
stage, which is written in the next cycle that the bank is not read. Reads of a
stream take consecutive words, which alternate banks, so a bank is read at most
every other cycle and its stage never needs a second word. A word is never read
out of the stage, because a read only targets words already written into an
SRAM. None of this is visible at the ports except that ``ing_ready`` stays high.

In release 1.3 a bank is clocked only in the cycles in which it is read or
written, and a write stage only in the cycles in which it loads. While
``scan_en`` is high every bank and stage is clocked on each edge, and the banks
take whatever the chains shift past their pins, as in the earlier releases. None
of this is visible at the ports either.

In release 1.6 each stream's buffer is one single-port SRAM of 256 rows of two
words, word k in row (k / 2) mod 256, low half when k is even. A row is written
whole, so an even word is held until its partner comes and the pair is written
together, and an even word still alone is written by itself in a free cycle. Only
an even word's read reaches the SRAM, and the odd word comes from the row read
with it. A read still wins over a write, and a write waits at most one cycle, so
``ing_ready`` stays high and the buffer still holds 512 words. STREAM_STAT[9:0]
counts a word from the cycle after its write into the SRAM and trails the words
held by at most six (three not yet written and three written but not yet counted).

Shares and pacing
-----------------

The slot allocator gives each active stream a share of its port's 64-slot
packet, in slots with 16 fraction bits:

.. code-block:: text

   share_q16 = floor(64 * rate_mbps * 65536 / payload_mbps(port))

A share is 22 bits. The shares of the active streams of one port must sum to at
most 62 * 65536 (62 slots, because two slots of each packet carry the header).
As an example, a 30000 Mbps stream at UHBR20 with four lanes (77576 Mbps) gets
share_q16 = 1622010 (24.75 slots), two of them sum to 49.5 slots and fit, and at
UHBR13.5 with four lanes the same stream needs 36.67 slots, so only one of them
fits.

Each stream has a 22-bit pacing accumulator. In every payload slot that its port
issues, the accumulator adds the stream's share, and a carry out of bit 21 gives
the stream one credit. A credit lets the stream take a slot if its buffer holds
a word. A stream with a credit and an empty buffer gives a fill slot. A slot in
which no stream has a credit is a spare slot, and it goes to the stream with the
largest fill above TARGET_FILL, or is a fill slot when there is none. Where
several streams have a credit in one slot, which of them takes it is free. The
testbench checks the spare-slot rule through the fills of two backlogged streams
(within 6 words) and otherwise the properties that follow, not the order of
slots.

Credits come at 62/64 of the stream's rate, because only payload slots advance
the accumulators, and spare slots make up the rest whenever the fill is above
TARGET_FILL. A stream that fits its port is therefore kept near TARGET_FILL in
steady state, and after a hold its backlog drains through spare slots.

Transport packets
-----------------

A slot carries one 128-bit stream word. Two slots make one crossing-FIFO entry
of 256 bits, with entry[127:0] the first slot and entry[255:128] the second. A
packet is 64 slots, which is 32 entries. Entry 0 of a packet (slots 0 and 1) is
its header, and slots 2 to 63 are payload slots 0 to 61. A fill slot carries
128'h0.

The header of a packet describes the payload of the previous packet, so a sink
can place every stream word from the lanes alone, one packet late.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - header bits
     - field
   * - [3k+2:3k]
     - owner of payload slot k of the previous packet (k = 0 to 61): 0 to 3
       stream, 4 fill, 5 to 7 unused
   * - [201:186]
     - packet number of the packet this header opens
   * - [202]
     - allocation change: new shares are in force from this packet
   * - [203]
     - closing header (opens no packet)
   * - [247:204]
     - 0
   * - [255:248]
     - 8'hA5

For example, if the previous packet carried stream 0 in payload slots 0 and 2,
stream 1 in payload slot 1 and fill everywhere else, the header holds
[2:0] = 0, [5:3] = 1, [8:6] = 0 and 4 in every later field.

Each port keeps a 16-bit packet number, reset to 0 only by a core reset. Every
header that opens a packet carries the current number, and the number then
advances by one, modulo 2^16. Any header that describes a packet therefore
carries that packet's number plus one.

Two headers are special:

* The first entry after the port enters data mode is a header that describes no
  packet. Its owner fields are all 4, and it opens the next packet as usual.
* To close a packet for a change or fallback, the port fills the open packet
  with fill slots to its end, then writes a closing header and one all-zero
  fill entry. The closing header describes the packet just finished, has [203]
  set and carries the number that the next packet will open with, without
  advancing it. The fill entry keeps the last four-lane block whole and carries
  nothing.

Payload that no header comes to describe, for example the part of a packet sent
before a port reset, carries no usable word, and the sink discards it when the
next header is a no-packet header.

Lanes
-----

Lane distribution
~~~~~~~~~~~~~~~~~

Entries go to the lanes in FIFO order. Let payload(k) be the 128-bit payload of
lane k in one block time.

===========  ========================================================
lanes        payload of lane k
===========  ========================================================
four         {e1[64k+63:64k], e0[64k+63:64k]} from two entries e0, e1
two          entry[128k+127:128k] from one entry (lane 0 first slot)
one          entry[127:0] in one block, entry[255:128] in the next
===========  ========================================================

In four-lane mode e0 is the earlier of the two entries. In one-lane mode the
second half of an entry always goes in the block right after the first half.
Unused lanes (lanes 1 to 3 with one lane, lanes 2 and 3 with two) send 66'b0 in
every cycle.

Blocks and sync headers
~~~~~~~~~~~~~~~~~~~~~~~

A block is 132 bits. block[3:0] is the sync header, 4'b0011 for a data block and
4'b1100 for a control block, and block[131:4] is the payload, payload bit i
being block[4+i]. A lane sends block[65:0] in one link cycle and block[131:66]
in the next. All active lanes of a port start their blocks in the same cycle,
and blocks follow back to back. The block phase is set when the port's link
reset is released. While that reset is asserted, and after its release until
the first mode arrives from the core, every lane sends zero, so the first
nonzero word on lane 0 is the first half of a block. A mode change takes effect
at a block boundary.

Control blocks are not scrambled. Their payload[7:0] gives the type:

=======  =========  =====================
type     block      payload[127:8]
=======  =========  =====================
8'h01    idle       0
8'h02    LANE EQ    {15{8'hAA}}
8'h03    CDS        {15{8'h55}}
=======  =========  =====================

In data mode a block time in which the lanes cannot be filled (fewer than two
entries visible in four-lane mode, no entry visible in two-lane mode, no new
entry at an entry boundary in one-lane mode) sends an idle block on every active
lane. An idle block carries no slot, so the packet structure survives an
underrun. In idle mode the active lanes send idle blocks.

Scrambler
~~~~~~~~~

Every lane scrambles the payload of its data blocks with its own 23-bit LFSR of
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, in Galois form. The block uses one
convention, and the sink model must follow it:

.. code-block:: text

   for i = 0 to 127:
       out = S[22]
       block[4+i] = payload[i] ^ out        (payload before scrambling)
       S = {S[21:0], 1'b0} ^ (out ? 23'h210125 : 23'h000000)

The mask 23'h210125 has bits 21, 16, 8, 5, 2 and 0 set. The state S advances
128 steps per data block and does not move during control blocks. It is loaded
with the lane's seed when the link side enters data mode.

====  ===========  ==============================================  ============
lane  seed         scrambler bits of the first data block,          S after it
                   bit i = out of step i, as a 128-bit hex number
====  ===========  ==============================================  ============
0     23'h1DBFBC   07c34f04c1756a50ced8c6539894bd6c                 23'h425060
1     23'h0607BB   810c3e5d92434f0256aca14c914c57f0                 23'h1B63A5
2     23'h1EC760   2615fc6d30fe0ed532b42fef91bc718c                 23'h786174
3     23'h18C0DB   a719c230a2bd41d764188ea300f0267c                 23'h6302D1
====  ===========  ==============================================  ============

Data mode is entered only from the CDS pattern, so a sink that loads each
descrambler with its seed on every CDS or LANE EQ block and advances it only on
data blocks stays in step with the block.

What the lanes carry
~~~~~~~~~~~~~~~~~~~~

In normal operation the lanes of a port go through these phases:

* Bring-up: zero, then per rate LANE EQ blocks and CDS blocks, and after the
  UHBR20 CDS, data mode.
* Data mode: the no-packet header, then packets, with idle blocks wherever an
  underrun occurs.
* Change or fallback: the rest of the open packet in fill slots, the closing
  header and fill entry, idle blocks during the switch, CDS blocks at the new
  rate and lane count, then data mode again from a no-packet header.
* After a port reset: zero, CDS blocks, then data mode from a no-packet header.

The lanes that a mode uses are those sent with it. In a change from four lanes
to two, for example, lanes 2 and 3 carry idle blocks until the CDS of the new
rate starts, and zero from then on.

PHY handshake
-------------

Each port has a four-phase handshake with its PHY:

#. The block sets ``phyN_rate``, ``phyN_lane_count`` and ``phyN_ffe_preset``
   and then raises ``phyN_rate_req``. The data stay unchanged while the request
   is high.
#. The PHY switches, raises ``phyN_lock`` when it has locked, and then raises
   ``phyN_switch_done``. Lock must be high at least 3 ns before
   ``phyN_switch_done`` rises.
#. The block lowers ``phyN_rate_req`` after it has seen ``phyN_switch_done``.
#. The PHY lowers ``phyN_switch_done``. The block raises a new request only while
   it sees ``phyN_switch_done`` low.

The block judges the switch in the core cycle in which it first sees
``phyN_switch_done`` high. If ``phyN_lock`` is low then, the switch has failed.
A handshake with the same rate and lane count as the last one only applies new
presets, and the PHY is expected to answer it without dropping lock.
``phyN_lock`` is a level. The block acts on it in LANE EQ, training CDS, the
CDS burst and data mode, and judges it when it sees ``phyN_switch_done``. A low
pulse shorter than two core cycles may be missed. On a core reset
``phyN_rate_req`` is low from the third core edge after ``core_rst_n`` falls,
whatever the handshake's phase, so the PHY must accept a request that falls
before its ``phyN_switch_done``.

Training at bring-up
--------------------

PORT_CTRL train with lanes L trains UHBR10, then UHBR13.5, then UHBR20, each at
L lanes, before any stream is read on the port. For each rate:

#. PHY handshake to the rate with lanes L and presets 16'h0000 (state 1).
#. LANE EQ pattern on the active lanes (state 2). Each SINK_STATUS event is
   handled as it comes. An event during a preset handshake is handled at once.
   EQ done stores the presets of that handshake, and a new preset request waits
   for it to end. If its EQ done bits are set for every active lane, the
   presets in force are stored as the settled presets of this rate, with the
   valid bit, and the port moves on. Otherwise the event's requested presets
   are applied through one PHY handshake at the same rate and lanes.
#. CDS pattern (state 3) until an event with CDS done arrives. The CDS pattern
   goes on through the PHY switch to the next rate.

After the CDS of UHBR20, the port computes the shares of its streams at UHBR20
with L lanes, enters data mode and takes its streams at the first packet. A
failure event or a lock loss in LANE EQ or training CDS, or a switch without
lock, stops the port (state 8). Events during a training switch are ignored.
Events that a state does not expect are ignored. An event with CDS done set is
ignored whole in LANE EQ, its EQ done bits and presets included. A train request in data mode first closes the open packet
and drains as in steps 1 to 3 below, and a train request during training starts
it again from UHBR10.

Changes and fallback
--------------------

The fallback order is UHBR20, UHBR13.5, UHBR10 at the current lane count, then
four, two and one lanes at UHBR10. For example, a port trained at two lanes
falls back from UHBR20 x2 to UHBR13.5 x2, UHBR10 x2 and UHBR10 x1. A fallback
step is started in data mode by a SINK_STATUS failure event, by ``phyN_lock``
seen low, or by PORT_CTRL fallback. A change (PORT_CTRL change) goes to the rate
and lanes that it names by the same sequence. Change and fallback requests in
any state other than data mode are ignored. Every change and every fallback step
goes through this sequence:

#. Hold the port's streams. The re-pacer stops issuing data slots, ingress goes
   on filling the buffers, and the allocator starts on the new shares.
#. Fill the open packet to its end with fill slots, then write the closing
   header and the fill entry (state 5).
#. Once the crossing FIFO is empty, set the framer to idle. The link side
   acknowledges when the last data block has left the lanes.
#. Only then raise ``phyN_rate_req`` with the new rate, lanes and the settled
   presets of the new rate, and wait for ``phyN_switch_done`` (state 6).
#. Send CDS_BLOCKS CDS blocks (at least one) at the new rate and lanes (state
   7), without waiting for sink status. CDS then goes on until data mode is
   taken, at most six blocks more once the new shares are loaded.
#. Enter data mode, load the new shares at the first packet and resume. The
   backlog drains through spare slots.

A switch whose ``phyN_switch_done`` arrives without lock counts as failed, and
the port goes on at once with the next fallback step from step 4. With no step
left, the port is stopped (state 8, PORT_STATUS[10]). A fallback request in data
mode with no step left first closes the open packet and drains as in steps 1 to
3. A stopped port holds its
streams, keeps its lanes idle, or at zero if it has sent no mode since its last
reset, and accepts only PORT_CTRL train. FALLBACKS counts
each fallback step started, including steps that follow a failed switch.
A failure event during steps 1 to 6 is ignored, and so is a lock loss while
holding, draining, idle or switching. A lock lost during the CDS burst, before
the re-pacer resumes, ends the burst, sends idle and starts the next step
without resuming. One lost after the resume is kept and taken in data mode, even if the lock
has come back by then. A PORT_CTRL
request with a reserved code (3) in a field that its command uses is ignored,
as is one with no command bit set. Train uses only the lane code, so a train
request is taken whatever its rate field holds (0x2F trains four lanes), and
fallback uses neither field. Train wins over change, and change over fallback, when several
bits are set. A port reset during steps 1 to 3 does not abandon the change: once
the port is released the sequencer sends idle again and goes on with the switch.

A change or fallback is never refused. If the port's shares do not fit at the
new payload rate, the allocator refuses the new shares, the old shares stay in
force and PORT_STATUS[11] is set. The streams then get fewer slots than their
rate and the words that overflow are counted. The block does not check that a
change to more lanes was trained, and those lanes use whatever presets the
table holds.

Hold budget
~~~~~~~~~~~

During the hold a stream's buffer fills at the stream's rate. The hold lasts:

* drain: at most 40 entries at the old payload rate (7 entries in the FIFO, 31
  left in the open packet, the closing header and the fill entry), so
  40 * 256 bits / payload_mbps(old)
* switch: 1.5 us in the PHY
* handshakes: about 0.1 us for the mode and PHY handshakes
* CDS: CDS_BLOCKS block times at the new rate. The blocks sent while data mode
  is requested fall in the handshake term.

A stream's peak fill is its fill when the hold starts (TARGET_FILL in steady
state) plus rate * hold / 128 words, and it must stay at or below 512. The
largest stream that can keep its words through a step carries
min(30000, 62/64 * payload_mbps(new)) Mbps. The table takes that stream, the
default TARGET_FILL of 16 and CDS_BLOCKS = 20, for every fallback step.

========================  ========  =====  =====  =====  ======  ====
step                      stream    drain  CDS    hold   words   peak
                          Mbps      us     us     us     held    fill
========================  ========  =====  =====  =====  ======  ====
UHBR20 x4 to UHBR13.5 x4  30000     0.13   0.20   1.93   452     468
UHBR13.5 x4 to UHBR10 x4  30000     0.20   0.26   2.06   483     499
UHBR20 x2 to UHBR13.5 x2  25364     0.26   0.20   2.06   408     424
UHBR13.5 x2 to UHBR10 x2  18788     0.39   0.26   2.26   331     347
UHBR20 x1 to UHBR13.5 x1  12682     0.53   0.20   2.32   230     246
UHBR13.5 x1 to UHBR10 x1  9394      0.78   0.26   2.65   194     210
UHBR10 x4 to UHBR10 x2    18788     0.26   0.26   2.13   312     328
UHBR10 x2 to UHBR10 x1    9394      0.53   0.26   2.39   176     192
========================  ========  =====  =====  =====  ======  ====

The tight case is UHBR13.5 x4 to UHBR10 x4 with a 30 Gbps stream: 0.20 us of
drain, 1.5 us of switch, 0.1 us of handshakes and 20 * 13.2 ns = 0.26 us of CDS
make 2.06 us, in which 30000 / 128 = 234.4 words arrive per microsecond, so 483
words. With 16 words at the start the peak is 499 of 512, and 13 words are left
for the fill's ripple above its target.

CDS_BLOCKS is a count of blocks, and a block takes twice as long at UHBR10 as at
UHBR20. Its reset value of 20 lasts 0.13 us at UHBR20, 0.20 us at UHBR13.5 and
0.26 us at UHBR10. With 40 the first two rows would reach 514 and 561 words and
lose words, so a larger value must be written only on a port whose streams
are slow enough for the longer hold. A change to a higher rate follows the same arithmetic with the smaller of
the two payload rates bounding the stream.

Stream moves
------------

A write to STREAM_CFG is a request for the stream's enable, port and rate. The
allocator serves requests and port events one at a time. A request is checked
at the destination port's data rate (the rate and lanes of PORT_STATUS[3:0])
before anything is released. If the destination's shares with the new one would
exceed 62 slots, or the share alone needs 64 slots or more, the request is
refused. The old map and the old shares of both ports then stay in force, and
STREAM_STAT[12] and the destination's PORT_STATUS[11] are set. An accepted
request clears both flags. The outcomes are:

* Enable, or a rate change on the same port: the new shares load at the port's
  next packet boundary, marked by the allocation-change bit.
* Disable: the port releases the stream at its next packet boundary and no port
  takes it. Its words stay in the buffer.
* Move from port a to port b, in two steps. STREAM_STAT[13] is set. Port a
  releases the stream at its next packet boundary and loads its shares without
  it, and keeps the shares in force of its other streams. Port a confirms the release once no read of the stream is in flight. Port
  b then takes the stream at its own next packet boundary with the new shares,
  STREAM_STAT[11] changes and STREAM_STAT[13] clears. Between the two steps no
  port reads the stream.

A port that is not in data mode (untrained, training, held, stopped or in
reset) has no packet boundary to wait for. It confirms a release as soon as no
read of the stream is in flight, and it takes a stream at once, to read it when
data mode starts. A stream can therefore be moved away from a stopped port.

For the sink, a moved stream's words arrive on port a up to some word k and on
port b from word k+1, none lost and none repeated. A second request to a stream
whose request is still in progress is served after it, and only the last value
written is acted on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - read and write on one SRAM bank in one cycle
     - The read wins and the word waits one cycle in the bank's stage.
       ``ing_ready`` stays high.
   * - read while the response queue could be full
     - ``ing_ready`` falls for every tag within the bounds above. No response
       is lost.
   * - stream word for a full buffer
     - dropped and counted in OVERFLOW
   * - word on tag 4, 5 or 6, or tag 7 with an unknown opcode
     - dropped and counted in TAG_DROP or BAD_CONFIG
   * - write then read of one register
     - The read returns the written value (STREAM_CFG returns the last value
       written, not the one in force, which STREAM_STAT shows).
   * - read of a register in the cycle the block updates it
     - The value before or after the update is returned, which is free.
   * - clearing write and counted event in one cycle
     - The counter reads 1 afterwards.
   * - clearing write to LAST_FALLBACK and a fallback step in one cycle
     - The step is recorded after the clear, with [6] clear (release 1.1).
   * - write to STATUS in a cycle in which a port is stopped
     - STATUS[6] stays set (release 1.5).
   * - two STREAM_CFG writes to one stream in progress
     - served in order, the last value written wins
   * - requests of both ports and port events at the allocator
     - served one at a time, each checked when it is served. The order of
       those that arrive while the allocator is busy is free.
   * - move while the stream carries traffic
     - two-step release and take as above
   * - STREAM_CFG request while the source port or destination port is in a
       fallback
     - The held port releases and takes at once, and the shares are checked at
       the rate that the port will resume at.
   * - failure event, lock loss and PORT_CTRL fallback together
     - one fallback step
   * - change or fallback request during a change, fallback or training
     - ignored (train restarts training). A train request in states 5 to 7 is
       kept until the drain, switch or CDS burst in progress has ended (after
       the resume, until data mode has drained again), and training then
       starts from UHBR10 with the lanes of the last train request.

Resets
------

Each reset pin goes through a reset synchronizer (asynchronous assertion,
synchronous release) and then two plain flops in each receiving domain, so
internal resets are asserted and released on clock edges. The internal core
reset is asserted two core edges after ``core_rst_n`` falls and released four or
five core edges after it rises. A port's joint reset (``core_rst_n`` and
``lnkN_rst_n`` both high for it to be released) reaches the core domain and the
link domain of port N in the same way. The link half acts at the third link edge
after the fall. The core side of port N's crossing FIFO and mode handshake is
released only once the core has seen the link half act, so that it never takes
the link side's state from before the reset. That is one core edge after the rest
of the port's core half, or, after a pulse that ends before the link half acts,
at the third core edge after that link edge. The sequencer is released with the
core half and takes requests at once, and its mode handshake waits. Every clock must run during its resets.
``test_mode`` holds every internal reset released.

While the internal core reset is asserted, ``ing_ready`` and ``rsp_valid`` are
low in every cycle. A word accepted in the cycles between the fall of
``core_rst_n`` and the internal reset (at most two) is discarded with the
buffers, and so is a read accepted then. After release, ``ing_ready`` rises
within eight core cycles of ``core_rst_n`` rising. While a port's link reset is
asserted, its lanes send zero from the third link edge on.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - where
     - ``core_rst_n`` alone
     - ``lnkN_rst_n`` alone
   * - stream buffers
     - all words discarded
     - kept, the port's streams held; other port unaffected
   * - read pipeline and pack register
     - discarded
     - port N's words discarded and counted
   * - crossing FIFO
     - both ports' entries discarded
     - port N's entries discarded
   * - lanes
     - both ports go to zero, a block may be cut
     - port N goes to zero, a block may be cut
   * - PHY handshake
     - ``phyN_rate_req`` low from the third core edge
     - continues to its end
   * - registers and counters
     - all at reset values, ports untrained
     - kept; PORT_DROPS of port N counts the discarded words; LAST_FALLBACK
       and FALLBACKS of port N are kept and count no step during the reset;
       STATUS[6] is kept
   * - after release
     - ports untrained, streams disabled; the first word accepted is handled
       normally, and a first read returns reset values (ID reads 32'h4D4C5443)
     - CDS at the port's lanes, then data mode from a no-packet header

Port reset
~~~~~~~~~~

When ``lnkN_rst_n`` falls in mid-traffic, the port's core side stops reading at
once and the whole link side of port N is reset. PORT_DROPS counts the stream
words of the open packet, that is, the words issued since the last header that
opened a packet, wherever they are (in the read pipeline, in the pack register,
in the crossing FIFO, or already read by the link side). None of these words can
reach the sink, because the header that would describe them is never written.
A read of PORT_DROPS accepted after the reset's release returns the full count.

The sink can lose more than PORT_DROPS. When the header that describes the
previous packet has not fully left the lanes, the previous packet's words are
lost too, although the link side read them. The loss L seen at the sink
therefore lies within

.. code-block:: text

   PORT_DROPS <= L <= PORT_DROPS + (stream words of the previous packet) <= PORT_DROPS + 62

so at most the words of two packets. The testbench checks this bound and these
properties for every stream of the port: the lost words form one contiguous run,
no word is repeated or reordered, and later words arrive in order. No entry is
sent twice, because the link side is reset before it can see the core's write
pointer go back to zero.

During the reset the sequencer abandons any mode handshake in progress. A PHY
handshake in progress runs to its end, because the PHY is not reset with the
port. After release the sequencer goes on from where the port was:

* untrained or stopped: stays so.
* training: training is abandoned and the port is untrained.
* data or CDS: it resends the mode and lane count with a CDS burst as in step 5
  of a change, then enters data mode and the re-pacer resumes at a packet
  boundary with a no-packet header.
* drain: it sends idle again and goes on as the drain would have, with the
  switch, the stop or the training.
* switch: it finishes the switch, then goes on with the CDS burst and resume.
  A switch that failed takes its next step after the release, and FALLBACKS
  and LAST_FALLBACK record it then.

The packet number is kept, so the no-packet header carries the number that
follows the last header written before the reset. The shares and the map are
kept, and a move request that arrives during the reset is served as for a port
that is not in data mode. The first word or configuration access after the
release is handled as at any other time.
