Mayenne-LTC integration notes
=============================

The hub has one instance of Mayenne-LTC, serving both downstream ports. The
block is 206.658 um wide and 159.84 um high. The MST demux sits beside its west
edge, the two PHYs face its east edge and the test controller reaches its south
edge. These notes say what the chip level must provide, what it may assume and
what the block's users must do. The ports, registers and outcomes are specified
in *Mayenne-LTC interface*.

Figures are from the release run, release-1.0 (see *Runs*), timed from the
routed block with its extracted parasitics. The SRAM has a typical timing view
only, and its clock pins are sinks of ``core_clk`` and ``scan_clk``. Every
measured figure of those two clocks (insertion, resolved port delays, slack)
therefore rests in part on that view and is an estimate, marked "est." below.

Release 1.1
-----------

Release 1.1 adds one read-only register per port, LAST_FALLBACK (port offset
0x0A), and changes nothing else at the ports. It was made as an ECO on the
routed database of release 1.0: the ports, pin shapes and order, the outline,
the clock tree and the place of every released cell are kept, and the ECO's
sign-off holds them so (*Runs*, First functional ECO). Its views come from
``make eco-views`` into ``build/eco/views``, with the same files and checks as
below. The figures of this document are those of release 1.0 unless a
sentence names release 1.1; the ECO moved setup and hold by 1.0 ps at most.

Release 1.2 (1.1 GHz grade)
---------------------------

Release 1.2 is the same function as release 1.1 with ``core_clk`` at 909 ps. It is a
drop-in: the ports, pin shapes, pin order, outline and reserved M7 tracks are release
1.1's, and its LEF is byte-equal to release 1.1's. Its views come from
``make grade-views`` into ``build/mayenne_1100/views``, with the same files and checks
as below, and its constraints are ``constraints/mayenne_1100_func.sdc`` and
``constraints/mayenne_1100_shift.sdc``. The port budgets are unchanged (450 ps on
``ing_*`` and ``rsp_*``, 1.3 ns on the lanes), and the crossing and PHY bounds are one
core period, 909 ps. The chip level must differ from release 1.1 in three ways:

* In shift mode the tester must hold every functional input (``ing_*``, ``rsp_ready``
  and the PHY status pins) steady while the chains shift. The grade bounds those pins
  like asynchronous pins in that mode, with no hold check against ``scan_clk``.
* ``core_clk`` reaches the registers 288 ps after its pin on average at SS (341 ps at
  the latest sink with the late derate) and 186 ps at FF, against 290 ps and 326.6 ps
  in release 1.1. The timing views carry these latencies.
* Power on the workload is 71.6 mW at TT, against 68.9 mW, and the static drop with the
  assumed bump feed below is 1.53% on VDD and 1.74% on VSS.

Release 1.2 was not signed off, because the testbench's fallback runs failed at 909 ps
when its sources ran at 33 Gbps. Release 1.2.1 is release 1.2's layout, signed off under
the renewed testbench, with 71.5 mW on the workload and a drop of 1.53% on VDD and
1.72% on VSS.

Release 1.3 (SRAM clocks gated)
-------------------------------

Release 1.3 is the same function as release 1.1 at 1.0 GHz, with each SRAM's clock
gated by its access and each write stage's by its load. It is a drop-in: the ports, pin
shapes, pin order, outline and reserved M7 tracks are release 1.1's, and its LEF is
byte-equal to release 1.1's. Its views come from ``make lp-views`` into
``build/mayenne_lp/views``, with the same files and checks as below, and its
constraints are the block's. The chip level sees two differences:

* Power on the workload is 49.4 mW at TT, against 68.9 mW, and the static drop with the
  assumed bump feed below is 1.24% on VDD and 1.30% on VSS.
* ``core_clk`` reaches the registers 289.9 ps after its pin on average at SS (330.2 ps
  at the latest sink with the late derate) and 185.5 ps at FF, against 290.0, 326.6 and
  180.4 ps in release 1.1. The timing views carry these latencies.

``scan_en`` must still change only while the clocks are stopped, since it opens the
SRAM clock gates as it opens the others.

Release 1.4 (compact derivative)
--------------------------------

Release 1.4 (level ``mayenne_compact``) has release 1.3's function, RTL, ports and
constraints on a smaller outline, and carries spare cells for metal-only changes. It
is not a drop-in. The die is 189.432 by 146.880 um (27,824 um2) against 206.658 by
159.840 um, and every pin has a new place. Each pin keeps its edge, its layer and its
order along the edge, so the top keeps its routing order to the block and only the
pins' coordinates move:

=====  ====================================  =====  ======  ========================
edge   ports                                 pins   layers  position (um)
=====  ====================================  =====  ======  ========================
west   ``core_clk``, ``core_rst_n``          2      M6      y 3.09 and 3.28
west   ``rsp_*``, then ``ing_*``             167    M4, M6  y 13.26 to 58.76
east   ``tx0_*``, ``phy0_*``, ``lnk0_*``     289    M4, M6  y 3.08 to 32.41
east   ``tx1_*``, ``phy1_*``, ``lnk1_*``     289    M4, M6  y 37.60 to 58.77
south  ``scan_*``, ``test_mode``             43     M5      x 3.04 to 184.33
=====  ====================================  =====  ======  ========================

The west and east pins all lie below the SRAM row, which fills the north 84 um of the
core from edge to edge. The supply pins are 18 ``VDD`` and 17 ``VSS`` M9 stripes at
the same pitch and offsets as before (``VDD`` at x = 3.78 um and ``VSS`` at 9.18 um
plus multiples of 10.8 um). Every third M7 track is still free, 987 of them, at
x = 0.016 + 0.192k um.

Its views come from ``make compact-views`` into ``build/mayenne_compact/views``, with
the same files and checks as below. All of them change: the GDS, the LEF (new size and
pin places), the netlist and SPEF (new layout, with 1,332 spare cells), the timing
models and the skew schedule with its achieved offsets. The constraints files are
the block's. The chip level also sees:

* ``core_clk`` reaches the registers 298.7 ps after its pin on average at SS (337.6 ps
  at the latest sink with the late derate) and 189.6 ps at FF.
* Power on the workload is 49.6 mW at TT. With the assumed bump feed re-laid on the
  new stripes (the same pads at 25 um steps, of which the die now holds four ``VDD``
  and three ``VSS`` pads in the rows at y = 30 and 130 um and three and four in the
  row at y = 80 um), the static drop is 1.12% on ``VDD`` and 1.33% on ``VSS`` at
  0.70 V (7.8 and 9.3 mV, or 1.24% and 1.47% of 0.63 V).
* The spare cells (``spare_rRR_cCC_<kind><n>``) have their inputs tied low and their
  outputs open, and their flops are on no scan chain. A metal-only ECO takes them by
  name.

Release 1.5 (metal-only change)
-------------------------------

Release 1.5 (level ``mayenne_eco2``) is a drop-in for release 1.4. It adds STATUS[6:4]
(the stopped bit of each port and a sticky stop flag that a write to STATUS clears,
see the interface document) by rewiring 18 of release 1.4's spare cells, so every cell,
the outline, the pins and the supply stripes are those of release 1.4, and its abstract
LEF is byte-equal to release 1.4's. Only metal and vias change, and only on 35 nets in
the south-west of the die, beside the configuration registers.

Its views come from ``make eco2-views`` into ``build/mayenne_eco2/views``. The LEF is
unchanged. The GDS, netlist and SPEF change with the new wiring, and the Liberty models
change in the last digits of some arcs. The standalone constraints give the port
budgets from the clock arrival at the register nearest the mean insertion, which is now
another register, so their input and output delays move by about 0.4 ps. The skew
schedule counts 9,113 core sinks instead of 9,112, since the new register is on the
core tree, and its mean insertion at FF is 189.7 ps instead of 189.6 ps. Its offsets
and ranges are those of release 1.4. The new register
(``spare_r02_c04_flop_0``) is on no scan chain, so the chains and their lengths are
release 1.4's.

Release 1.6 (256x256 SRAMs)
---------------------------

Release 1.6 (level ``mayenne_wide``) is a drop-in for release 1.5: the same function
(STATUS[6:4] included), ports, outline, pin places and order, clocks, modes and port
budgets, laid out afresh with four ``fakeram7_256x256`` in place of the eight
``fakeram_256x128``. Its abstract LEF is byte-equal to release 1.5's, since the
abstract obstructs the whole core below the top's reserved M7 tracks, so the top
needs no change of floorplan or routing. A user of release 1.5 must change:

- the memory list of the chip: four ``fakeram7_256x256`` (33.25 by 84 um) instead of
  eight ``fakeram_256x128``, with their views, inside the block's GDS;
- the power budget: the block draws 48.0 mW on the sign-off workload instead of 49.6
  mW, of which the SRAMs take 35.4 mW. Each 256x256 SRAM is counted at 8 mW, twice a
  256x128's, so the grid over each macro carries twice the current;
- the drop budget: 8.2 mV on VDD and 9.4 mV on VSS with the assumed bump feed below,
  1.18% and 1.34% of 0.7 V or 1.31% and 1.49% of the SS supply of 0.63 V, against
  1.12% and 1.33% of 0.7 V for release 1.5.

Its views come from ``make wide-views`` into ``build/mayenne_wide/views``. The LEF is
unchanged, and the GDS, netlist, SPEF, timing models and constraints change with the
new layout. The core tree has 9,641 sinks and a latest sink of 308.2 ps at SS with
the late derate (release 1.5: 9,113 and 337.6 ps), and the skew schedule's groups and
offsets are release 1.5's. The chains keep their ports, and hold 11,283 scan flops.

Release 1.7 (1.1 GHz grade of release 1.6)
------------------------------------------

Release 1.7 (level ``mayenne_wide_1100``) is release 1.6 with ``core_clk`` at 909 ps,
for a hub PLL at 1.1 GHz. It is a drop-in for release 1.6: the same function, ports,
outline, pin places and order, SRAMs, link clocks, modes and port budgets (450 ps on
``ing_*`` and ``rsp_*``, 1.3 ns on the lanes), laid out afresh at the grade's period.
Its constraints are ``constraints/mayenne_wide_1100_func.sdc`` and
``constraints/mayenne_wide_1100_shift.sdc``, which are release 1.6's with the crossing,
PHY and reset-pin bounds at one core period, 909 ps. Its views come from ``make
wide-grade-views`` into ``build/mayenne_wide_1100/views``, and its LEF is byte-equal to
release 1.6's. A user of release 1.6 must change:

- the clock: ``core_clk`` at 909 ps, with the grade's constraints in place of release
  1.6's. Shift mode is unchanged, and the functional inputs are still timed against
  ``scan_clk`` there, as in release 1.6 (unlike release 1.2.1);
- the timing views: the GDS, netlist, SPEF, Liberty models, constraints and the skew
  schedule's achieved offsets change with the new layout. The core tree's latest sink
  is 308.3 ps at SS and 193.1 ps at FF with the late derate (release 1.6: 308.2 and
  192.2 ps);
- the power and drop budgets: 48.5 mW on the sign-off workload (release 1.6: 48.0
  mW), of which the SRAMs take 35.4 mW and the clock 3.4 mW, and a static drop of
  8.3 mV on VDD and 9.0 mV on VSS with the assumed bump feed below, 1.18% and 1.28%
  of 0.7 V or 1.31% and 1.42% of the SS supply of 0.63 V.

Release 1.8 (reset order and lock after the resume)
---------------------------------------------------

Release 1.8 (level ``mayenne_eco3``) is release 1.7 with two faults of the RTL
repaired, and a drop-in for release 1.7: the same ports, outline, pin places and
order, clocks, modes and port budgets, laid out afresh, with a LEF byte-equal to
release 1.7's. Its constraints are ``constraints/mayenne_eco3_func.sdc`` and
``constraints/mayenne_eco3_shift.sdc``, release 1.7's with one more crossing bound, and
its views come from ``make eco3-views`` into ``build/mayenne_eco3/views``. What a user
of release 1.7 sees change:

- after a port reset, however short, the lanes carry zero, a CDS burst and then data.
  The core side of the port's FIFO and handshake is released once the core has seen
  the link half act (see *Mayenne-LTC interface*, Resets). Release 1.7 could go from
  zero straight to data after a pulse of a few ns;
- a loss of lock between the resume after a CDS burst and data mode starts the next
  fallback step. Release 1.7 dropped it when the lock came back before data mode;
- the timing views, power and drop figures, which change with the new layout (see the
  README and ``runs/eco3.rst``).

Release 1.9 (release 1.5 with the reset order and lock after the resume)
------------------------------------------------------------------------

Release 1.9 (level ``mayenne_eco4``) is release 1.5 with the two repairs of release
1.8, and a drop-in for release 1.5: the same ports, outline, pin places and order,
clocks, modes, port budgets and eight 256x128 SRAMs, laid out afresh, with a LEF
byte-equal to release 1.5's. It is the release for a new chip with eight 256x128 SRAMs
at 1.0 GHz. Its constraints are ``constraints/mayenne_eco4_func.sdc``, release 1.5's
with the crossing bound of release 1.8 at 1,000 ps, and ``constraints/mayenne_shift.sdc``,
unchanged, and its views come from ``make eco4-views`` into ``build/mayenne_eco4/views``.
What a user of release 1.5 sees change:

- after a port reset, however short, the lanes carry zero, a CDS burst and then data,
  as in release 1.8 (see *Mayenne-LTC interface*, Resets). Release 1.5 could go from
  zero straight to data after a pulse of a few ns;
- a loss of lock between the resume after a CDS burst and data mode starts the next
  fallback step, as in release 1.8. Release 1.5 dropped it when the lock came back
  before data mode;
- the timing views, power and drop figures, which change with the new layout: 49.5 mW
  on the sign-off workload (release 1.5: 49.6 mW), of which the SRAMs take 36.8 mW and
  the clock 3.1 mW, and a static drop of 1.12% on VDD and 1.26% on VSS with the
  assumed bump feed below (see the README and ``runs/eco4.rst``).

The figures of the rest of this document are those of release 1.0 unless a sentence
names another release.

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
during the switch of a change or fallback. In training, the LANE EQ or CDS
pattern goes on through the handshake. The lanes' content during a switch does
not matter.

Insertion delay
~~~~~~~~~~~~~~~

The top balances its clocks against these arrivals, measured from the clock pin
to every sink. Per-corner figures are without derates. The last column is the
earliest early and the latest late arrival over both corners, with the 5% cell
and net derates applied.

.. list-table::
   :header-rows: 1
   :widths: 14 27 27 32

   * - clock
     - SS: mean (earliest to latest), ps
     - FF: mean (earliest to latest), ps
     - both corners, derated, ps
   * - ``core_clk``
     - 289.9 (281.9 to 299.3), est.
     - 180.3 (173.3 to 187.5), est.
     - 157.8 to 326.5, est.
   * - ``lnk0_clk``
     - not measured
     - not measured
     - 145.4 to 298.3
   * - ``lnk1_clk``
     - not measured
     - not measured
     - 140.3 to 280.0
   * - ``scan_clk`` (shift)
     - 319.0, est.
     - 200.8, est.
     - 125.5 to 380.3, est.

``core_clk`` has 9092 sinks and ``scan_clk`` 10748 in shift mode. The latest
``core_clk`` sink at SS and the latest ``scan_clk`` sink are SRAM clock pins;
at FF the latest ``core_clk`` sink is a register. With the late derate
the latest ``core_clk`` sink is at 326.5 ps at SS and 204.4 ps at FF, within
the 350 ps insertion limit. The timing models carry each clock's minimum and
maximum insertion per corner, so a timer that reads them sees the link clocks'
figures for its own corner.

The registers behind the ingress and response ports sit close to the mean,
which is what their port budgets count from:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - registers
     - SS, from the mean (ps)
     - FF, from the mean (ps)
   * - 266 behind ``ing_*`` and ``rsp_*``
     - -2.2 (-5.9 to 0.3), est.
     - 0.1 (-6.3 to 4.2), est.
   * - 839 behind the functional pins, shift
     - -39.5 (-76.9 to 17.6), est.
     - -29.4 (-57.4 to 14.7), est.

Negative is early. The second row is ``scan_clk`` in shift mode, measured from
its own mean arrival.

Port timing
-----------

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``. The lanes see
10 fF and every other output 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - interface
     - ports
     - clock
     - budget
   * - ingress, response
     - ``ing_*``, ``rsp_*``
     - ``core_clk``
     - 450 ps of input and output delay, minimum 0, counted from the mean
       arrival of ``core_clk`` at the registers
   * - lanes
     - ``tx0_*``, ``tx1_*``
     - ``lnkN_clk``
     - 1.3 ns of output delay, minimum 0, against the ``lnkN_clk`` pin
   * - PHY control
     - ``phyN_rate_req``, ``phyN_rate``, ``phyN_lane_count``,
       ``phyN_ffe_preset``
     - none
     - at most 1000 ps from register to pin, clock latency ignored, no hold
       check
   * - PHY status
     - ``phyN_lock``, ``phyN_switch_done``
     - none
     - at most 1000 ps from pin to the first synchronizer flop, clock latency
       ignored, no hold check
   * - resets
     - ``core_rst_n``, ``lnk0_rst_n``, ``lnk1_rst_n``
     - none
     - at most 1000 ps from pin to the reset synchronizers, no hold check, in
       both modes
   * - scan
     - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2.0 ns of input and output delay, minimum 0, against the ``scan_clk``
       pin (in functional mode ``scan_out`` is only bounded like the PHY
       control outputs)
   * - functional pins in shift
     - ``ing_*``, ``rsp_*``, ``tx*``, ``phy*``
     - ``scan_clk``
     - 2.0 ns, minimum 0, counted from the mean arrival of ``scan_clk`` at the
       registers

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints count the ``core_clk`` port budgets from the mean
arrival at the registers, so that a skew offset never moves a port. They do so
through a reference register whose arrival is close to the mean. The hand-off
files ``mayenne_<mode>_<corner>.sdc`` replace that reference with numbers. The
reference's late arrival is added to the maximum input delay and its early
arrival to the minimum, and the early arrival is subtracted from the maximum
output delay and the late one from the minimum. For example, at SS the 450 ps
input budget becomes 450 + 319.05 = 769.05 ps of input delay against the
``core_clk`` edge at the pin. The files name no internal pin and source no other
file. The lane and scan pin delays stay as they are, against the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - file
     - reference arrival, early and late (ps)
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``mayenne_func_SS.sdc``
     - 264.06, 319.05
     - 769.05, 264.06
     - 185.94, -319.05
   * - ``mayenne_func_FF.sdc``
     - 165.34, 196.39
     - 646.39, 165.34
     - 284.66, -196.39
   * - ``mayenne_shift_SS.sdc``
     - 293.00, 371.31
     - 2371.31, 293.00
     - 1707.00, -371.31
   * - ``mayenne_shift_FF.sdc``
     - 180.71, 232.87
     - 2232.87, 180.71
     - 1819.29, -232.87

All these numbers are estimates. In shift mode they apply to the functional
pins on ``scan_clk``.

Each file is read back into a clean session of the hand-off netlist and SPEF and
compared with the session that wrote it. Every input and internal endpoint
agrees within 0.1 ps, and the worst slacks are the same. The output ports read
back more pessimistic, because a plain number cannot carry the clock
reconvergence credit that the writing session gave between the launching
register and the reference register. None reads back more optimistic.

==========  ================  ==============  ==============  ===========================
mode        corner            setup WNS (ps)  hold WNS (ps)   output ports, pessimism
==========  ================  ==============  ==============  ===========================
func        SS                78.2, est.      34.9, est.      34, up to 29.0 ps
func        FF                281.5, est.     12.2, est.      34, up to 17.2 ps
shift       SS                715.7, est.     34.9, est.      604, up to 61.0 ps
shift       FF                861.7, est.     12.2, est.      604, up to 40.8 ps
==========  ================  ==============  ==============  ===========================

Timing models
~~~~~~~~~~~~~

``mayenne_<mode>_<corner>.lib`` model the block from its ports, with SS at
0.63 V and 100 C and FF at 0.77 V and 0 C. They leave out:

* arcs on ``test_mode`` and ``scan_en`` in either mode, and on the other mode's
  clocks and scan pins (in func none on ``scan_clk`` or ``scan_in``, in shift
  none on ``core_clk``, ``lnk0_clk`` or ``lnk1_clk``), so capture with
  ``scan_en`` switching is not timed;
* the bounds on the PHY control outputs and on ``scan_out`` (1000 ps maximum
  delay ignoring clock latency, no hold check), because the model writer drops
  exceptions given with ``-to``;
* the 1000 ps bounds from the resets and from ``phyN_lock`` and
  ``phyN_switch_done``, which become ordinary setup checks against the
  receiving clocks, with no hold check;
* the on-chip variation derates;
* internal paths, the crossing exceptions and power data.

The ``core_clk`` and ``scan_clk`` arcs are estimates. The top must carry beside the models:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - func
     - shift
   * - case analysis
     - ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` at 0
     - ``test_mode`` and ``scan_en`` at 1, and ``core_clk``, ``lnk0_clk`` and
       ``lnk1_clk`` at 0
   * - clocks
     - ``core_clk`` at 1.000 ns, ``lnk0_clk`` and ``lnk1_clk`` at 3.300 ns,
       with the top's own uncertainty
     - ``scan_clk`` at 10.0 ns, with the top's own uncertainty
   * - derates
     - 0.95 early and 1.05 late on cells and nets
     - as func
   * - bounded ports
     - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``
       to the PHY control outputs and ``scan_out``, and from the PHY status
       inputs and the resets
     - both from the resets
   * - drivers and loads
     - the top's own, in place of the drivers and loads that the block assumed
       (see Port timing) and that the hand-off constraints still carry
     - as func

Resets
------

``core_rst_n``, ``lnk0_rst_n`` and ``lnk1_rst_n`` are active low and can be
asserted and released at any time, without relation to any clock. Every clock
that a reset reaches must run while it is asserted: ``core_rst_n`` reaches the
core and both link domains, and ``lnkN_rst_n`` reaches the link domain of port
N and the core side of that port. ``core_rst_n`` alone resets the whole block,
both ports included. ``lnkN_rst_n`` alone resets one port and leaves the other
port, the configuration and the stream buffers running. The block needs no
reset order at power-up, and a reset pulse may be of any length. In shift mode (``test_mode`` = 1) the resets are held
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

A loss of lock shorter than two core cycles may go unseen. A longer one after
the resume of a CDS burst or in data mode starts the next fallback step, even if
the lock has come back before the step starts.

Pins and routing
----------------

The LEF abstract has the die outline and 792 pins. Signal pins lie on the edges
below, measured from the block's south-west corner in the N orientation.

=====  ====================================  =====  ======  ========================
edge   ports                                 pins   layers  position (um)
=====  ====================================  =====  ======  ========================
west   ``core_clk``, ``core_rst_n``          2      M6      y 42.4 and 42.5
west   ``rsp_*``, then ``ing_*``             167    M4, M6  y 60.3 to 118.2
east   ``tx0_*``, ``phy0_*``, ``lnk0_*``     289    M4, M6  y 6.3 to 54.3
east   ``tx1_*``, ``phy1_*``, ``lnk1_*``     289    M4, M6  y 80.0 to 98.8
south  ``scan_*``, ``test_mode``             43     M5      x 25.5 to 199.0
=====  ====================================  =====  ======  ========================

The supply pins ``VDD`` and ``VSS`` are the block's M9 stripes, 19 for each rail,
1.6 um wide and 10.8 um apart, with ``VDD`` at x = 3.78 um and ``VSS`` at
x = 9.18 um plus multiples of 10.8 um.

Every third M7 track across the block, counted from the first M7 track of the
die, is free of the block's metal, power vias included. These 1077 tracks are
for the upstream receiver's bus. The first M7 track lies 0.016 um from the west
edge and the tracks are 0.064 um apart, so the free tracks are at
x = 0.016 + 0.192k um. The LEF covers each of the other 2152 M7 tracks with an
obstruction one wire (32 nm) wide over the full height, and blocks M1 to M6, M8
and M9 over the whole die. The top can therefore route over the block only on
the free M7 tracks, at the minimum width, and no signal on M8 or M9. The block
must be placed on the chip's M7 track grid (an x offset that is a multiple of
64 nm) so that its free tracks fall on chip tracks.

Supply feed
-----------

The block's static IR drop was analysed with each rail fed at an assumed bump
array rather than along the whole length of its M9 pins. The array is staggered,
with 16 um pads in rows 50 um apart, and each rail's bumps 50 um apart along a
row. Each M9 stripe of a rail that lies under one of the rail's pads was fed at
three points across the pad, 6 um apart.

===================  ========================  ========================
row, y (um)          ``VDD`` pads, x (um)      ``VSS`` pads, x (um)
===================  ========================  ========================
30                   25, 75, 125, 175          50, 100, 150, 200
80                   50, 100, 150, 200         25, 75, 125, 175
130                  25, 75, 125, 175          50, 100, 150, 200
===================  ========================  ========================

The chip must feed each rail's M9 stripes at least this densely, and it counts
its own drop down to those points in its budget. The drop limit of the block is
2% per rail (12.6 mV at 0.63 V), with each SRAM taken at 4 mW. Once the chip's
bump plan is known, it replaces this array in the analysis.

The release run's static analysis, with each rail fed only at these points,
gives the worst drops below.

======  =================  =========================
rail    worst drop         share of the 2% limit
======  =================  =========================
VDD     1.46%, 10.2 mV     73%
VSS     1.76%, 12.3 mV     88%
======  =================  =========================

The percentages are of the 0.70 V supply the analysis ran at, where 2% is
14.0 mV.

Scan
----

The block has twenty scan chains, 10730 flops in all. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and its two pins are placed on the south edge
below its first and last flop. To shift, the test controller sets ``test_mode``
= 1 and ``scan_en`` = 1 and clocks ``scan_clk`` at up to 100 MHz, and every
chain then shifts on ``scan_clk``. Shift is the only timed test mode, and
functional mode needs ``test_mode`` = 0 and ``scan_en`` = 0.

=====  ============  =====  ===============  ================
chain  domain        flops  ``scan_in`` x    ``scan_out`` x
=====  ============  =====  ===============  ================
0      ``core_clk``  567    25.5             34.3
1      ``core_clk``  567    53.8             67.0
2      ``core_clk``  568    73.8             74.8
3      ``core_clk``  567    78.2             81.6
4      ``core_clk``  567    85.5             91.8
5      ``core_clk``  568    103.0            116.6
6      ``core_clk``  567    122.5            127.1
7      ``core_clk``  568    128.1            130.7
8      ``core_clk``  567    131.7            132.9
9      ``core_clk``  567    135.0            138.8
10     ``core_clk``  568    142.6            144.2
11     ``core_clk``  567    147.9            150.1
12     ``core_clk``  567    154.0            157.4
13     ``core_clk``  568    158.8            163.3
14     ``core_clk``  567    169.6            173.1
15     ``core_clk``  568    175.7            187.4
16     ``lnk0_clk``  413    174.1            176.7
17     ``lnk0_clk``  413    183.1            194.2
18     ``lnk1_clk``  413    177.8            178.8
19     ``lnk1_clk``  413    197.1            199.0
=====  ============  =====  ===============  ================

Positions are in um from the west edge. The chains of each domain run from west
to east in number order, so the pins of chains 14 to 19 interleave near the east
end. ``test_mode`` is at x = 124.7 um, ``scan_clk`` at 126.1 um and ``scan_en``
at 129.7 um.

Hand-off views
--------------

``make views`` builds the views from the routed block. It first runs the target
check and the LEF check against the routed database, and reads back every
constraint file before it writes the timing model from it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``mayenne.lef``
     - abstract with pins, obstructions and the free M7 tracks
   * - ``mayenne.gds``
     - the routed block with the SRAM macros merged
   * - ``mayenne.v``
     - the routed netlist, scan stitched
   * - ``mayenne.spef``
     - extracted parasitics of the routed block
   * - ``mayenne_func_SS.lib``, ``mayenne_func_FF.lib``,
       ``mayenne_shift_SS.lib``, ``mayenne_shift_FF.lib``
     - timing models by mode, at the slow corner (SS) and the fast corner (FF)
   * - ``mayenne_func_SS.sdc``, ``mayenne_func_FF.sdc``,
       ``mayenne_shift_SS.sdc``, ``mayenne_shift_FF.sdc``
     - standalone constraints by mode and corner, with the port delays
       resolved to numbers
   * - ``mayenne_skew_schedule.rst``
     - each skew group with its planned and built offset and the path it serves
   * - ``SHA256SUMS``
     - checksums of all the files above

No skew group is offset in this release. In placed timing the read decision
had about 100 ps of setup slack into the SRAM address pins, and a trial at
-30 ps made setup worse and cost 159 more hold buffers, so both groups are
planned at 0 ps. Their built offsets are the residue of a balanced tree (-2.2 ps
at SS and -2.5 ps at FF for the decision group, 1.1 ps at SS and 0.7 ps at FF
for the read pointer group). The skew schedule view gives the details and the
trial's figures.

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
reports a link failure, and the port falls back by itself. From release 1.1,
LAST_FALLBACK tells why the last step was taken and from which rate and lanes,
and a write to it clears it for the next one. A stream is moved by
writing its STREAM_CFG with the new port, after which STREAM_STAT[13] stays set
until the move ends. A port that shows PORT_STATUS[10] (stopped) has no lower
step left and must be trained again with PORT_CTRL train, and its streams can
be moved to the other port meanwhile. After a port reset the port recovers
without software, and PORT_DROPS tells how many words the block discarded.
After a core reset the whole sequence is repeated.

The demux must keep a word on ``ing_*`` until ``ing_ready`` takes it. Note that
``ing_ready`` falls for every tag while the response queue could be full, so
``rsp_ready`` held low stops stream words too after a few reads.
