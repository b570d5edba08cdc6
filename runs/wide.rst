Wide-memory derivative: floorplan trials and the level's layout
===============================================================

Release 1.6 puts four ``fakeram7_256x256`` (33.25 by 84 um, all 523 signal pins on
the west edge in M4) on release 1.5's outline, a core of 187.272 by 144.72 um, with
release 1.5's pins in place. The macros cannot be stacked, so they stand side by side
along the north edge and leave 54.272 um of the core's width for channels. The level
was synthesized once (34,968 cells, 11,293 registers, 16,764 um2) and that netlist
was laid out in each trial.

The buffer
----------

Each stream's 512 words sit in one macro, word k in row (k / 2) mod 256, the even
word in the low half. The macro is single-port and a write puts a whole row, so the
channel holds each even word (128 flops) and writes the pair from a one-row stage
when the odd word comes; an even word whose partner has not come is written alone in
the first free cycle, and counts as written from then. Only an even word's read
reaches the macro. The channel captures the 256-bit row and serves the odd word from
it, or, when the odd word was written after its row was read, loads it into the
capture on its way to the macro, so no row is read twice and the read enable is
``rd_en`` and the registered address bit, as the even bank's was. Row reads of a
macro come at least two cycles apart and full rows at most every other cycle, so a
row waits at most one cycle and the stage needs one entry. The plan (*Wide-memory
derivative*) derives these rules, review R47 to R50 worked failing cases through it
before the RTL, and a check bound into every channel asserts them in every run,
with a scoreboard of every word read. The level's first synthesis gave 34,968 cells,
2,326 more than release 1.4's RTL, which restated the level's estimate to about
43,100 cells as placed.

Floorplan trials
----------------

Each trial ran the level's stages from the floorplan to the clock tree at four
threads, with ``sram_arrangement`` set to ``row`` (A) or ``shared`` (B), and then a
global route with the route stage's layers and adjustment, overflow allowed so that
it could be measured, followed by the router's pin access on every instance. No
detailed route was run. The channel figures count the vertical tracks across a
channel and the nets that join a pin inside it to one outside.

=========================================  ===================  ===================
figure                                     A: row of four MX    B: two facing pairs
=========================================  ===================  ===================
channels                                   4 of 13.568 um       2 of 27.136 um
placed setup WNS, slow corner              +85.2 ps             +91.5 ps
setup WNS after the tree, slow corner      +20.6 ps             +40.2 ps
first overflow of global routing           17,667 tracks on     16,412 tracks on
                                           7,086 edges          5,371 edges
overflow left after the extra rounds       none                 1 track on 1 edge
wire after global routing                  492,137 um           459,529 um
tightest global-route cell                 100%                 102%
setup WNS after global routing, SS         +7.6 ps              +35.0 ps
hold WNS after global routing, FF          +9.8 ps              +10.8 ps
read decision into the farthest macro      +7.6 ps              +49.1 ps
pins without an access point               0                    0
cells, spare cells included                43,225               42,648
=========================================  ===================  ===================

Trial A's channels, west to east (from ``trialA/gr.log``):

::

  channel 1.080 to 14.649 um, 13.569 wide: 2710 cells, 522 macro pins on nets, 368 nets leave; M3 376, M5 282 less 5 straps, M7 141 free of 212, vertical tracks 794
  channel 47.899 to 61.466 um, 13.567 wide: 2855 cells, 522 macro pins on nets, 417 nets leave; M3 376, M5 282 less 5 straps, M7 140 free of 211, vertical tracks 793
  channel 94.716 to 108.283 um, 13.567 wide: 3972 cells, 522 macro pins on nets, 788 nets leave; M3 376, M5 282 less 5 straps, M7 140 free of 211, vertical tracks 793
  channel 141.533 to 155.100 um, 13.567 wide: 3155 cells, 522 macro pins on nets, 394 nets leave; M3 376, M5 282 less 5 straps, M7 140 free of 211, vertical tracks 793

Trial B's two shared channels:

::

  channel 34.331 to 61.466 um, 27.135 wide: 5974 cells, 1044 macro pins on nets, 651 nets leave; M3 753, M5 565 less 10 straps, M7 282 free of 423, vertical tracks 1590
  channel 127.966 to 155.101 um, 27.135 wide: 5521 cells, 1044 macro pins on nets, 640 nets leave; M3 753, M5 565 less 10 straps, M7 282 free of 423, vertical tracks 1590

The macro pins counted are those on signal nets (522 of 523 per macro, the clock pin
aside). The read decision is the worst setup path into each macro's enable, write
enable and address pins. In both trials it ends at the east macro, stream 3's, from a
pacing accumulator about 135 um away:

::

  A  u_channel3.u_sram.u_macro    slack    7.6 ps  from u_pacing.u_pace.g_stream[0].pace_accumulator[0]$_DFFE_PP_/QN to u_channel3.u_sram.u_macro/addr_in[2], 134.2 um apart
  B  u_channel3.u_sram.u_macro    slack   49.1 ps  from u_pacing.u_pace.g_stream[1].pace_accumulator[0]$_DFFE_PP_/QN to u_channel3.u_sram.u_macro/addr_in[5], 136.6 um apart

In trial A that path ends in a hold cell of 111.5 ps on the address net
(``HB1xp67``, inserted for the macro's 50 ps hold), after an ``OA332x1`` and an
inverter that drive 8 to 11 fF of wire.

.. image:: wide_trial_a.png

.. image:: wide_trial_b.png

The placer fills trial A's third channel (94.7 to 108.3 um) with re-pacer logic
beside the stream channel, and 788 nets leave it against 793 vertical tracks. Trial
B keeps each pair's two stream channels in one block of rows, leaves less than half
of its channels' vertical tracks in use, needs 7% less wire and keeps 41.5 ps more on
the read decision. Its one track of overflow left lies in the west channel, beside
free tracks. The congestion maps below (A, then B) were drawn from OpenROAD's own
global route of each trial's DEF with the same layer adjustment, since the router
that the flow uses writes only the overflowed places. Macros show as crowded there
because they block M1 to M4. In B the busiest place above the row is the pair of
abutting middle macros, which the two pairs' nets cross on M5 to M7.

.. image:: wide_trial_a_congestion.png

.. image:: wide_trial_b_congestion.png

Trial B was chosen (``sram_arrangement shared``). The floorplan check passes on both
trials' placed layouts: the macros in channel order with the planned orientations,
the keep-outs, the pins on release 1.5's places, and every register within 16 um of
a spare cluster (13.6 um at most in A, 12.7 um in B).

Not run in the trials: detailed routing, the fast corner's hold repair after global
routing, and sign-off.

The chosen layout
-----------------

Trial B was then built from synthesis to the final GDS at eight threads with the
level's settings. The layout stages needed no change beyond the macro arrangement:
the spare grid, the chains stitched by clock gate, the skew schedule (no group names a
register of the stream channel) and the power grid are release 1.4's. The flow's
timer, after each stage:

==================================  ==========  ==========  ==========  ==========
stage                               setup SS    hold SS     setup FF    hold FF
==================================  ==========  ==========  ==========  ==========
placement (ideal clocks)            +91.5       n/a         n/a         n/a
clock tree, after repair            +40.2       +32.3       +275.7      +12.6
global route                        +34.0       +31.6       +269.7      +10.4
repair on global routes             +93.5       +48.0       +285.3      +16.3
final, extracted                    +112.3      +46.4       +298.4      +14.8
==================================  ==========  ==========  ==========  ==========

Global routing began with 16,307 tracks of overflow on 5,341 edges and ended with
none, its tightest cell at 101% in the west channel, and 459,438 um of wire. The
detailed router finished with no violation and no antenna fault, so the scripted
repair stage found nothing to do (``Repair changed 0 cells``). Shift mode has
+775.7 ps of setup at SS and +14.8 ps of hold at FF.

.. image:: wide_layout.png

The layout above is the routed level by unit (``runs/wide_layout.png``, with its
routed metal in ``runs/wide_metal.png``): the four macros along the north edge as two
facing pairs, the stream channels in the two shared channels and below them, and the
framers at the east edge as in release 1.5.

The targets that sign-off does not measure, from ``scripts/check_targets.tcl`` on
``12_final`` (the level's ``check-targets``):

::

  PASS insertion delay 308.2 ps at the latest sink with the late derate, 281.5 ps without (limit 350)
  PASS skew outside scheduled offsets 19.2 ps, from u_channel1.capture_low[117]$_DFF_P_/CLK (262.3) to u_channel3.u_sram.u_macro/clk (281.5) (limit 80)
  PASS skew group decision built at 0.8 ps against 0.0 planned (tolerance 15)
  PASS skew group read_pointer built at 0.4 ps against 0.0 planned (tolerance 15)
  PASS SRAM clock pins built at 4.5 ps against 0 planned (tolerance 15)
  PASS hold buffers 312.7 of 7319.7 um2 standard-cell area, 4.27% (limit 10%)
  PASS SLVT 1779 of 42872 cells, 4.15% (limit 35%)

At FF the insertion is 192.2 ps, the skew 13.7 ps and the offsets -0.7, -1.5 and
-3.4 ps. Against release 1.5:

==========================  ==================  ==================
figure                      release 1.5         release 1.6
==========================  ==================  ==================
setup, func SS (sign-off)   +68.7 ps            +122.3 ps
hold, func FF (sign-off)    +13.3 ps            +14.4 ps
power (sign-off)            49.64 mW            48.00 mW
static IR drop, VDD / VSS   1.12% / 1.33%       1.18% / 1.34%
wire (sign-off)             351,663 um          362,962 um
cells after synthesis       32,496              34,964
cells as placed             40,319              42,872
hold buffers                310.5 um2 (4.43%)   312.7 um2 (4.27%)
SRAM area                   11,235.8 um2        11,172.0 um2
placed utilization          68.2%               69.0%
==========================  ==================  ==================

Sign-off (``signoff run signoff/mayenne_wide.toml -j 4 --out
build/mayenne_wide/signoff_try``) passed every timing, layout, power, drop, DRC, LVS,
bench, gate-level and mutant check on the first run: 120 Gbps, 48.00 mW of which the
macros draw 35.42 (each counted at 8 mW) and the clock 3.20, drop 8.23 mV on VDD (at
``u_channel0.u_sram.u_macro``) and 9.37 mV on VSS. Against the 0.7 V supply that
sign-off takes, that is 1.18% and 1.34%; against the SS supply of 0.63 V at which the
plan states the 2% limit, 1.31% and 1.49%. Two checks failed:

::

  ERROR frozen       0 of 1 items passed, 115 s
          error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) for instance (u_channel0.u_bank_even.u_macro)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for mayenne_wide: run once with --record, and commit it

The frozen check reads release 1.5's routed layout, whose macros are the 256x128, and
the configuration named only the new macro. With ``fakeram_256x128`` added as a
second ``[[macro]]`` the check passed (ports, pins, pin order and outline as in
release 1.5), and a run with ``--record`` (run wide-record) wrote the level's rows of
``runs/signoff.csv`` and ended SIGNOFF PASS with the same figures.

The flow's own timer puts the read decision into the SRAM pins (``paths``) at
+139.3 ps at SS, from ``g_stream[2].share_active[0]`` to
``u_channel0.u_sram.u_macro/addr_in[5]`` through 23 cells, one of them a hold cell,
and the worst register path at +112.3 ps in the slot allocator. The early sign-off
checks on the stitched DEF (``early``) and the placed design's constraint, macro and
supply checks (``ci-flow``) pass.

The bump feed table written by ``scripts/bump_feed.py`` from ``12_final.def`` equals
the one in the configuration, since the grid is release 1.4's. The floorplan check
passes on the placed layout and refuses its five planted faults, the target check
refuses its five, and the stitched netlist is proved equal to the RTL (``EQUIVALENT``,
exit 0).

Hold at full fill
-----------------

The handover test ran the rate and lane fallbacks on the routed netlist with seeds 1
to 3, the project's macro model and the SRAM read window (the recipe of ``make
wide-handover``). All six runs are clean, with no word lost or repeated and no read
window error. The UHBR13.5 to UHBR10 step at 30 Gbps, beside release 1.5's runs:

======  =====================  =====================
seed    release 1.5            release 1.6
======  =====================  =====================
1       2,060 ns, 486 of 512   2,060 ns, 486 of 512
2       2,050 ns, 482 of 512   2,050 ns, 482 of 512
3       2,060 ns, 486 of 512   2,060 ns, 486 of 512
======  =====================  =====================

The hold and the peak fill (from 18 words at the start of the hold) are release
1.5's, so the buffer keeps its 512 words and 26 are left at the worst. The read
window counted, on stream 0 with seed 1, 1,540 row reads and 3,079 writes: every even
word of a 30 Gbps stream is written alone in the cycle after it comes and again with
its partner, so the SRAM takes one write per word.

Area and power against release 1.5
----------------------------------

From the target check (``area by class``) and sign-off's power on the workload at TT:

==========================  ================  ================
class                       release 1.5       release 1.6
==========================  ================  ================
SRAMs                       11,235.8 um2      11,172.0 um2
function cells              6,694.3 um2       7,007.0 um2
hold buffers                310.5 um2         312.7 um2
spare cells                 144.0 um2         145.7 um2
taps                        109.2 um2         72.3 um2
power                       49.64 mW          48.00 mW
SRAMs (8 mW or 4 mW each    36.81 mW          35.42 mW
flat, plus Liberty)
clock                       3.44 mW           3.20 mW
leakage                     1.06 mW           0.55 mW
==========================  ================  ================

The four macros' Liberty power is 3.42 mW against the eight's 4.81 mW (0.70 mW of
internal power per 256x256, clocked for every write and every row read, against 0.47
mW per 256x128), and half the macros leak half as much. The function cells grow by the
held words, the 256-bit stages and the counters.

Views
-----

``make wide-views`` (run by its recipe) wrote the level's views and passed the LEF
check and the constraint read-back. The LEF is byte-equal to release 1.5's, because
the abstract obstructs the whole core below the top's tracks, so the macros' new
places do not show in it. The target now fails on any difference.

Failed or not run
-----------------

The level's ``scan-sim`` target first failed before it simulated, because
``scripts/scan_shift_sim.py`` read only the 256x128 model. It now takes the macro
model as the other scripts do, and the level's scan shift simulation passes on all 20
chains (11,283 flops). The floorplan trials were not routed in detail, and their
congestion maps come from OpenROAD's global router. No second lone-word policy (a
write only when the reader has caught up) was tried.
