Release 1.9: release 1.8's two repairs on eight 256x128 SRAMs
=============================================================

Release 1.9 (level ``mayenne_eco4``) is release 1.5 with the two repairs of the RTL
that release 1.8 made on four 256x256 SRAMs (reviews R52 and R53, ``runs/eco3.rst``).
Release 1.5 and every release before it carry both faults. The RTL is release 1.5's
with ``eco/eco3.patch``, which applies to it as it stands, since the three files that
the patch changes (``cdc_fifo.v``, ``port_framer.v`` and ``training_sequencer.v``) are
the same in releases 1.5 and 1.7. The testbench is release 1.5's with
``eco/eco3_bench.patch``, whose hunks in ``mayenne_tb.sv`` apply 86 lines earlier than
in release 1.7's testbench, which has release 1.6's single-word tasks. The level is
synthesized afresh at 1,000 ps and laid out by release 1.4's stages and settings on
release 1.5's outline, pins and floorplan. Release 1.5 changed metal alone, so its
pins are release 1.4's and are read from release 1.4's placed layout, as releases 1.6
to 1.8 read them.

Tests
-----

The runs ``reset_link1`` (short port and core reset pulses) and ``reset_link0`` (lock
losses around the end of a CDS burst, after a change and after a port reset) end with
the phases of release 1.8, each after a long core reset. ``make eco4-runs-on-1.5``
runs both on release 1.5's RTL and requires a bench fail with the fault's message
(``tests/cases/eco4_runs_on_release_1_5.txt``). On release 1.5's RTL:

::

  reset_link0: fails on release 1.5's RTL as it should
  [31194000] ERROR port 0: lock lost at block 31 of the CDS run after a change (31 CDS blocks sent): no fallback step, FALLBACKS 7, LAST_FALLBACK 00, PORT_STATUS 0000014a
  reset_link0: FAILED (simulator exit 1; BENCH FAIL: 6 errors)
  reset_link1: fails on release 1.5's RTL as it should
  [58265000] ERROR port 1: data blocks follow the zero of a reset with no CDS block between them
  reset_link1: FAILED (simulator exit 1; BENCH FAIL: 32 errors)

16 of the 50 port reset pulses fail, at 40.5 to 64.5 ns after CDS block 26, as on
release 1.7, and the losses of lock at blocks 31 to 33 after a change and after a port
reset take no step ("6 of 26 losses of lock took no step: 31c 32c 33c 31r 32r 33r").
Release 1.5's FIFO assertions fail 47 times in ``reset_link1`` (23 times
``read_pointer_synchronized_steps_one_bit``, 21 ``read_pointer_steps_one_bit`` and 3
``write_pointer_steps_one_bit``). The target was also run with the repaired RTL in
release 1.5's place (``make eco4-runs-on-1.5 'ECO2_RTL=$(ECO4_RTL)'``), and failed as
it should, with "reset_link0: passed on release 1.5's RTL" and the same for
``reset_link1``.

On the repaired RTL, ``make eco4-bench`` passed all twelve runs (94 s at four
threads), with "0 of 50 reset pulses left less than a whole CDS burst before data" and
"0 of 26 losses of lock took no step", and the four-state check (``make
eco4-xcheck``) passed its four runs, which include both runs with the new phases, with
no unknown value.

Layout
------

One run at eight threads (run eco4-1), with release 1.4's settings and release 1.5's
pins (``flow/mayenne_eco4_settings.tcl``). Synthesis gave 32,612 cells and 10,769
registers (release 1.5's fresh synthesis: 32,496 and 10,761; the change adds four
registers per port). The flow's timer after each stage:

==================================  ==========  ==========  ==========  ==========
stage                               setup SS    hold SS     setup FF    hold FF
==================================  ==========  ==========  ==========  ==========
clock tree, after repair            +8.3        +31.6       +247.4      +13.3
global route                        +5.3        +31.6       +246.6      +7.3
repair on global routes             +62.4       +48.6       +287.6      +12.9
final, extracted                    +65.1       +43.1       +288.8      +13.2
==================================  ==========  ==========  ==========  ==========

The detailed router finished with no violation. The repair stage resized one cell and
rerouted two nets. After global routing, hold repair found no violation but padded the
ends that meet hold by only a few ps at FF: 2,503 of them here against 318 in release
1.4, so it added 1,895 hold buffers against 622. The hold-buffer share is 5.48%
against release 1.5's 4.43%, within its 10%.

.. image:: eco4_layout.png

The units stand where they stand in release 1.4 (``runs/eco4_layout.png``, metal in
``runs/eco4_metal.png``). Path classes at SS with the flow's extraction (``make
eco4-paths``, and ``make paths FINAL=build/mayenne_eco2/flow/14_final`` for release
1.5, worst 400 endpoints of each group):

====================  ==========  ==========
class                 1.5         1.9
====================  ==========  ==========
input                 +61.0 ps    +84.8 ps
output                +79.9 ps    +150.5 ps
into the SRAMs        +69.5 ps    +79.7 ps
decision              +82.2 ps    +106.3 ps
crossing              +396.5 ps   +381.8 ps
allocator             +57.2 ps    +121.4 ps
re-pacers             +104.3 ps   +123.2 ps
framer, core side     +156.6 ps   +127.8 ps
other registers       +81.5 ps    +65.1 ps
====================  ==========  ==========

The worst path is the 32-bit overflow counter of stream 3 in the configuration
registers (``u_config.overflow_count[3]``, +65.1 ps), a carry chain of 27 cells. The
worst path into the SRAM address pins keeps one hold cell, as in release 1.5.

The target check (``make eco4-check-targets``):

::

  PASS insertion delay 331.0 ps at the latest sink with the late derate, 301.2 ps without (limit 350)
  PASS skew outside scheduled offsets 22.8 ps, from u_pacing.g_port[0].u_repacer.owner_record[123]$_DFFE_PP_/CLK (278.5) to u_channel3.stage_odd_data[102]$_DFF_P_/CLK (301.2) (limit 80)
  PASS hold buffers found: 4961, of which 0 from the SRAM hold pass
  PASS hold buffers 387.1 of 7063.0 um2 standard-cell area, 5.48% (limit 10%)
  PASS SLVT 859 of 41466 cells, 2.07% (limit 35%)

At FF the insertion is 209.3 ps and the skew 21.9 ps. The decision and read pointer
groups were built at +0.7 and -0.5 ps at SS and +0.4 and -0.6 ps at FF, and the SRAM
clock pins at -0.5 and -4.8 ps, against 0 ps planned. ``make eco4-check-floorplan``
passed, with the chains balanced within one flop, and ``make eco4-scan-sim`` shifted
all 20 chains (10,759 scan flops). ``make eco4-equivalence`` proved the placed netlist
equal to the repaired RTL. ``make eco4-gated-scan-hops`` found 6,207 of 10,739 scan
hops behind a clock gate, with +18.4 ps of hold on their scan inputs at FF in both
modes.

Sign-off
--------

Run eco4-record (``signoff run signoff/mayenne_eco4.toml -j 8 --record``, 33 minutes)
ended SIGNOFF PASS with 29 checks and wrote the level's rows of ``runs/signoff.csv``.
Against release 1.5, whose figures are from run release-1.8, which rebuilt release
1.5 bit for bit (``runs/release_1_8.rst``):

==========================  ==================  ==================
figure                      release 1.5         release 1.9
==========================  ==================  ==================
setup, func SS / FF         +68.7 / +280.9 ps   +74.8 / +291.0 ps
setup, shift SS / FF        +7172.3 / +7624.1   +7256.7 / +7660.8
hold, func SS / FF          +38.2 / +13.3 ps    +43.5 / +12.9 ps
power                       49.64 mW            49.49 mW
SRAMs, clock, leakage       36.81, 3.44, 1.07   36.81, 3.13, 1.05
static drop, VDD / VSS      1.12% / 1.33%       1.12% / 1.26%
cell area                   7,148.8 um2         7,208.6 um2
wire                        351,663 um          365,038 um
cells after synthesis       32,496              32,612
cells as placed             40,337              41,466
hold buffers                4.43%               5.48%
SLVT cells                  4.44%               2.07%
coverage, lines / branches  99.4% / 98.1%       99.4% / 98.1%
mutants, all / control      27 / 18 of 30 / 20  27 / 18 of 30 / 20
==========================  ==================  ==================

Sign-off's mutant draw left the same five survivors on release 1.9 as on release 1.5
(run release-1.9): numbers 0, 8 and 24 of all and 96 and 106 of control, the
sequencer's TRAIN SWITCH result, ``enter_data``, ``drained``, ``sink_status_req`` and
``job_wanted`` of ``runs/mutants.rst``, where the third is number 25 of release 1.0's
draw. No new line of the repair is among them. Cells as placed are 1.6% over the plan's
estimate of about 40,800 for this line. The
level's build folder took 1,553 MiB and the sign-off's folder 1,944 MiB. The
LEF is byte-equal to release 1.5's (``make eco4-views``). The handover test on the
routed netlist (``make eco4-handover``) passed both fallback runs with seeds 1 to 3,
with no word lost or repeated and the same holds as release 1.5's netlist on the same
seeds (``make eco2-handover``): the fallback from UHBR13.5 to UHBR10 held 2,050 and
2,060 ns against 2,060 ns, with a peak fill of 486 of 512. The change from UHBR20 x4
to UHBR10 x4 held 905 ns on seeds 1 and 3, over its budget of 896 ns and within the
testbench's allowance of five core cycles, 4 ns and two word clocks, on both levels.

Not done
--------

An ECO on release 1.5's routed database was not tried (``doc/plan.rst``). Power is
judged on the workload run, which has no reset pulse. Release 1.2.1 (eight 256x128
SRAMs at 1.1 GHz) was not repaired and is not offered to new chips.
