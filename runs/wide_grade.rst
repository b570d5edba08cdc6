1.1 GHz grade of the wide-memory level: budget, trials and the level's layout
==============================================================================

Release 1.7 is release 1.6 with ``core_clk`` at 909 ps: the same RTL, checks, outline,
pins, floorplan (two facing pairs of ``fakeram7_256x256`` around two shared channels),
spare grid, chains by clock gate, power grid and bump feed, synthesized afresh at the
grade's period and laid out by release 1.6's stages. The plan (*Speed grade of the
wide-memory level*) gives the timing budget that the layout started from: release
1.6's routed slack per path class less the 91 ps, with the slot allocator (+21.3 ps)
and the channels' report count (+25.0 ps) the tightest classes, and the read decision
into the SRAM pins at +48.3 ps with a hold cell on its last net.

Synthesis at 909 ps gave 34,874 cells (release 1.6: 34,968) and 11,293 registers, and
the placed layout had +41.6 ps of setup at SS with ideal clocks.

Trials
------

The two routed trials (runs wide-grade-1 and wide-grade-2) share synthesis, floorplan
and placement, and differ from the
clock tree stage on in the flow's SRAM hold pass alone. Trial 1 took the block's
setting for it (10 ps of hold at FF, four rounds); trial 2, the level as built, takes
40 ps and twelve rounds (``flow/mayenne_wide_1100_settings.tcl``). Slacks are the
flow's, with its extraction, on the routed database; the path classes come from
``scripts/paths_by_class.tcl`` with the worst 12,000 endpoints of each clock.

====================================  ================  ================
figure                                trial 1           trial 2 (built)
====================================  ================  ================
delay cells on the short branches     12                315
setup WNS after the tree, SS          +10.8 ps          +2.2 ps
setup WNS after global routing, SS    +7.0 ps           -2.1 ps
setup WNS routed, SS                  +36.2 ps          +55.7 ps
hold WNS routed, FF                   +15.4 ps          +15.4 ps
read decision into the SRAM pins      +74.2 ps          +120.0 ps
slot allocator                        +58.2 ps          +88.6 ps
capture and re-pacers                 +67.3 ps          +75.9 ps
other registers                       +36.2 ps          +61.9 ps
ingress and response inputs           +68.4 ps          +58.6 ps
cells as placed                       43,319            43,504
hold buffers                          4.62%             4.51%
====================================  ================  ================

In trial 1 the read decision into the east macro ends in a hold cell on the address
net, as in release 1.6:

::

  _37290_/Y (INVx1_ASAP7_75t_SL)      48.7  925.1 ^
  hold5319/Y (HB1xp67_ASAP7_75t_R)   106.7 1031.7 ^
  u_channel3.u_sram.u_macro/addr_in[7] (fakeram7_256x256)
  slack (MET) 74.2

The flow's SRAM hold pass had left every address pin of that macro with 10 to 18 ps
of hold at FF, on the short branches. We printed the pins' slack around the hold
repair that follows (one rerun of the tree stage on trial 1's placement, with
reports added): repair raised their hold to 38 to 46 ps and took their setup from
106 to 112 ps down to 28 to 34 ps at SS, because it pads ends that meet hold by a
few ps, and at these pins the padding went to the pin. A rerun with a 40 ps margin
and the block's four rounds left the pins at 16 to 22 ps and was padded the same way:
the synthesized address mux is one complex gate (``OA332``-like) with up to five
short inputs (read pointers, write stage row, write pointer), and the pass mends one
input a round. With twelve rounds (and 50 ps) the pins kept 32 to 46 ps, repair left
them alone, and their setup stayed at 106 to 112 ps. Twelve rounds with 40 ps is the
level's setting. Its 315 delay cells sit on the short branches, which have over 500 ps
of setup slack at SS.

Trial 2's worse setup after the tree and global route came from other paths, which
repair on global routes recovered (+51.0 ps). Trial 1's picture is in
``runs/wide_grade_trial_1.png``. Its placement is trial 2's, and the pictures differ
only in the repair cells.

No skew offset was tried: with the read decision at +120.0 ps no class called for
one, so the decision and read pointer groups stay at 0 ps, as in release 1.6.

The level's layout
------------------

The flow's timer, after each stage of trial 2:

==================================  ==========  ==========  ==========  ==========
stage                               setup SS    hold SS     setup FF    hold FF
==================================  ==========  ==========  ==========  ==========
placement (ideal clocks)            +41.1       n/a         n/a         n/a
clock tree, after repair            +2.2        +35.4       +204.4      +12.7
global route                        -2.1        +34.8       +195.3      +11.2
repair on global routes             +51.0       +48.1       +219.4      +16.9
final, extracted                    +55.7       +47.7       +226.0      +15.4
==================================  ==========  ==========  ==========  ==========

Global routing began with 13,761 tracks of overflow on 4,124 edges and ended with
none, its tightest cell at 98% of what detailed routing can fill, and 457,688 um of
wire (release 1.6: 459,438 um). The detailed router finished with no violation and no
antenna fault, so the scripted repair stage found nothing to do.

.. image:: wide_grade_layout.png

The layout above is the routed level by unit (``runs/wide_grade_layout.png``, with its
routed metal in ``runs/wide_grade_metal.png``). The units stand where they stand in
release 1.6. On the west side the placer put the slot allocator higher, beside the
first pair's channel, and the configuration registers lower.

Path classes against the budget, at SS with the flow's extraction:

==================================  ==========  ==========  ==========
class                               budget      release     FF
==================================  ==========  ==========  ==========
read decision into the SRAM pins    +48.3 ps    +120.0 ps   +425.2 ps
SRAM read data into the capture     +555.7 ps   +576.4 ps   +602.3 ps
capture and re-pacers               +51.2 ps    +75.9 ps    +437.2 ps
slot allocator                      +21.3 ps    +88.6 ps    +446.8 ps
decision registers                  +71.1 ps    +118.5 ps   +476.2 ps
framers, core side                  +48.3 ps    +174.4 ps   +521.3 ps
other registers                     +25.0 ps    +61.9 ps    +421.6 ps
ingress and response inputs         +27.3 ps    +58.6 ps    +226.8 ps
response and ready outputs          +62.4 ps    +130.7 ps   +274.2 ps
crossing bounds                     +247.3 ps   +269.9 ps   +587.7 ps
==================================  ==========  ==========  ==========

The worst path of the level is now an input, ``rsp_ready`` into the configuration
registers through three delay cells that hold repair put there for shift mode, where
release 1.6's constraints time the functional inputs against ``scan_clk``. Release
1.2.1 holds those inputs in shift mode instead. The grade keeps release 1.6's shift
constraints, since the input keeps +58.6 ps. The worst hold at FF is +15.4 ps, into a
framer's link-side register, and into the SRAM pins +27.9 ps.

The targets that sign-off does not measure (``make wide-grade-check-targets``):

::

  PASS insertion delay 308.3 ps at the latest sink with the late derate, 280.0 ps without (limit 350)
  PASS skew outside scheduled offsets 13.9 ps, from u_channel0.u_sram.u_macro/clk (266.2) to u_pacing.g_port[1].u_repacer.owner_record[90]$_DFFE_PP_/CLK (280.0) (limit 80)
  PASS hold buffers 330.8 of 7341.8 um2 standard-cell area, 4.51% (limit 10%)
  PASS SLVT 982 of 43504 cells, 2.26% (limit 35%)

At FF the insertion is 193.1 ps and the skew 13.6 ps. The schedule's two groups,
both planned at 0 ps, were built at +0.5 and +1.6 ps at SS and -0.1 and -0.7 ps at
FF, and the SRAM clock pins at -2.6 and -6.6 ps.

Sign-off
--------

Run wide-grade-record (``signoff run signoff/mayenne_wide_1100.toml -j 8 --record``,
on the layout above with the grade's testbench) ended SIGNOFF PASS with 29 checks and
wrote the level's rows of ``runs/signoff.csv``. A first run on the same layout with
release 1.6's testbench unchanged had failed the bench and gate-level checks on one
link reset run, a stimulus race of the testbench (review R51), and passed every other
check it ran. Against release 1.6, from sign-off:

==========================  ==================  ==================
figure                      release 1.6         release 1.7
==========================  ==================  ==================
core period                 1000 ps             909 ps
setup, func SS              +122.3 ps           +61.5 ps
setup, func FF              +303.8 ps           +230.4 ps
hold, func FF               +14.4 ps            +15.0 ps
setup, shift SS             +7223.8 ps          +7259.7 ps
power                       48.00 mW            48.53 mW
SRAMs, clock, leakage       35.42, 3.20, 0.55   35.41, 3.43, 0.54
static drop, VDD / VSS      1.18% / 1.34%       1.18% / 1.28%
at 0.63 V, VDD / VSS        1.31% / 1.49%       1.31% / 1.42%
cell area                   7,465.4 um2         7,487.5 um2
wire                        362,962 um          362,096 um
cells after synthesis       34,964              34,870
cells as placed             42,872              43,504
hold buffers                312.7 um2 (4.27%)   330.8 um2 (4.51%)
SLVT cells                  4.15%               2.26%
coverage, lines / branches  99.5% / 98.2%       99.5% / 98.2%
mutants, all / control      27 / 17 of 30 / 20  26 / 17 of 30 / 20
==========================  ==================  ==================

The worst setup path at SS is ``rsp_ready`` into ``u_config.entry``, and the worst
output ``rsp_valid`` from the core reset's retiming flop (+156.1 ps). Power rises by
0.53 mW (1.1%), 0.23 mW of it in the clock tree, which runs 10% faster. The SRAMs draw
the same, as sign-off counts each at a flat figure and the workload's stream rate is
unchanged. The drop is at ``u_channel0.u_sram.u_macro`` on both rails: 8.27 mV on VDD
and 8.97 mV on VSS. Cells as placed are 0.9% over release 1.6's estimate of about
43,100, which is the level's estimate too.

Sign-off's own mutant draw catches 26 of 30. Its survivors are the sequencer's step
test, the mode handshake's data-mode test, the framer's mode test and the sequencer's
FIFO-empty test; its control survivors are the configuration registers' sink status
request out of reset, the owed flag's reset value (mutant 41 of ``make wide-mutants``,
proved invisible at the channel's outputs) and one of the sequencer's reset conditions.
