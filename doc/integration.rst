Mayenne-LTC integration notes
=============================

The hub has one instance of Mayenne-LTC, serving both downstream ports. The MST
demux sits beside its west edge, the two PHYs face its east edge and the test
controller reaches its south edge. These notes say what the chip level must
provide and what the block's users must do. The ports, registers and outcomes
are specified in *Mayenne-LTC interface*.

Clocks
------

=============  =========================  ===================================
clock          source                     at the boundary
=============  =========================  ===================================
``core_clk``   hub PLL, 1.0 GHz           ingress and response timed against
                                          it with 450 ps in and out
``lnk0_clk``   PHY 0 TX word clock        303 MHz at UHBR20, 204.5 and
                                          151.5 MHz at lower rates
``lnk1_clk``   PHY 1 TX word clock        as ``lnk0_clk``
``scan_clk``   test controller, 100 MHz   shift mode only
=============  =========================  ===================================

The link clocks are asynchronous to ``core_clk`` and to each other. The lanes
are timed with 1.3 ns of output delay against ``lnkN_clk`` at the block's own
pin, so the PHY must capture ``txN_laneK_data`` on the clock that enters that
pin, or on a clock of known phase to it, and the chip's timing must carry the
clock from the PHY to the pin. The PHY changes the frequency of its word clock
during a rate switch, and it must do so without glitches, because the block's
link domain keeps running through the switch. The port sends only idle blocks
while ``phyN_rate_req`` is high, so the lanes' content during the switch does not
matter.

Resets
------

``core_rst_n``, ``lnk0_rst_n`` and ``lnk1_rst_n`` are active low and can be
asserted and released at any time, without relation to any clock. Every clock
that a reset reaches must run while it is asserted: ``core_rst_n`` reaches the
core and both link domains, and ``lnkN_rst_n`` reaches the link domain of port
N and the core side of that port. ``core_rst_n`` alone resets the whole block,
both ports included. ``lnkN_rst_n`` alone resets one port and leaves the other
port, the configuration and the stream buffers running. The block needs no
reset order at power-up. In shift mode (``test_mode`` = 1) the resets are held
released inside.

PHY interface
-------------

The PHY control outputs (``phyN_rate_req``, ``phyN_rate``, ``phyN_lane_count``,
``phyN_ffe_preset``) come from ``core_clk`` registers, with at most 1.0 ns from
register to pin. The PHY must synchronize ``phyN_rate_req`` and sample the
other three only after it has seen the request high. They stay unchanged while
the request is high.

``phyN_lock`` and ``phyN_switch_done`` are asynchronous and go to two-flop
synchronizers on ``core_clk`` inside the block. The PHY must:

* raise ``phyN_lock`` at least 3 ns before ``phyN_switch_done``;
* keep ``phyN_switch_done`` high until it sees ``phyN_rate_req`` low, and then
  lower it;
* answer a request with an unchanged rate and lane count (a preset update) with
  ``phyN_switch_done`` without dropping lock;
* accept ``phyN_rate_req`` falling before ``phyN_switch_done`` after a core
  reset, and finish that handshake by lowering ``phyN_switch_done``.

A loss of lock shorter than two core cycles may go unseen. A longer one in data
mode starts the next fallback step.

Routing and power
-----------------

Every third M7 track across the block, counted from the first M7 track of the
block's die, is free of the block's metal, power vias included. These tracks
are for the upstream receiver's bus, and the LEF abstract shows them free. The
block must be placed on
the chip's M7 track grid (an x offset that is a multiple of 64 nm) so that its
free tracks fall on chip tracks, and the bus must use only those tracks. The
block routes nothing on M8 or M9 except power.

The supply pins ``VDD`` and ``VSS`` are stripes of the block's M9 mesh (1.6 um
wide at a 10.8 um pitch). The chip's grid should connect to every M9 stripe. The
block's static IR drop limit of 2% per rail (12.6 mV at 0.63 V) is its own
share, counted from its M9 pins, with each SRAM at 4 mW. The chip's grid drop
adds to it, so the chip must keep its own drop within what remains of its total
budget.

Hand-off views
--------------

======================  ===================================================
view                    content
======================  ===================================================
GDS                     the routed block with the SRAM macros merged
LEF                     abstract with pins, obstructions and the free M7
                        tracks
Liberty, SS and FF      timing abstracts of the block at the slow corner
                        (0.63 V, 100 C) and the fast corner
netlist                 the routed Verilog netlist, scan stitched
SPEF                    extracted parasitics of the routed block
SDC                     the block's constraints by mode (functional, shift)
skew schedule           each scheduled group with its planned and achieved
                        offset and the path it serves
======================  ===================================================

The SRAM's timing is from a typical view only, so every figure in the views
that depends on it is an estimate.

Scan
----

The block has twenty scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 are on ``core_clk``, chains 16 and 17 on
``lnk0_clk`` and chains 18 and 19 on ``lnk1_clk``, and all of them shift on
``scan_clk`` in shift mode. To shift, the test controller sets ``test_mode`` =
1 and ``scan_en`` = 1 and clocks ``scan_clk`` at up to 100 MHz. ``scan_in`` and
``scan_out`` are timed with 2.0 ns of input and output delay against
``scan_clk`` at the pin. Only shift is a timed mode, and functional mode needs
``test_mode`` = 0 and ``scan_en`` = 0.

What the block's users must do
------------------------------

The hub's control software writes configuration words on tag 7 of the ingress
channel, and the AUX unit relays sink status the same way. After a core reset,
a port is brought up in this order:

#. Leave CDS_BLOCKS and TARGET_FILL at their reset values of 20 and 16. A
   larger CDS_BLOCKS lengthens the hold beyond the budget of a 30 Gbps stream.
#. Write STREAM_CFG for each stream with its enable, port and rate, and read
   STREAM_STAT to see that bit 12 (refused) is clear. The rate must be the
   stream's real rate or above, because the share is computed from it.
#. Write PORT_CTRL with train set and the lane count in bits [5:4].
#. Relay each DPCD status report of the sink as one SINK_STATUS write: during
   LANE EQ the EQ done bits per lane and the requested TX FFE presets, then CDS
   done. The port trains UHBR10, UHBR13.5 and UHBR20 in turn, and each rate
   needs its own EQ done and CDS done.
#. Read PORT_STATUS until bit 8 (data mode) is set. The streams then flow.

In data mode the AUX relay writes SINK_STATUS with bit 5 set when the sink
reports a link failure, and the port falls back by itself. A stream is moved by
writing its STREAM_CFG with the new port, after which STREAM_STAT[13] stays set
until the move ends. A port that shows PORT_STATUS[10] (stopped) has no lower
step left and must be trained again with PORT_CTRL train, and its streams can
be moved to the other port meanwhile. After a port reset the port recovers
without software, and PORT_DROPS tells how many words the block discarded.
After a core reset the whole sequence is repeated.

The demux must keep a word on ``ing_*`` until ``ing_ready`` takes it. Note that
``ing_ready`` falls for every tag while the response queue could be full, so
``rsp_ready`` held low stops stream words too after a few reads.
