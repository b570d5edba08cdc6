Functional setup slack at SS: hand-off views against sign-off
=============================================================

On the routed database of release 1.0 the constraint writer of the hand-off
views (``flow/views_sdc.tcl``, functional mode, slow corner) reported a setup
WNS of +78.2 ps, while sign-off reported +83.8 ps. Both worst paths are the
same path. It runs from ``ing_data[16]`` through ``input3242`` and three hold
buffers into ``u_ingress.word_data[16]$_DFF_P_/D``. Both sessions read the
committed ``constraints/mayenne_func.sdc``, so derates (1.05 late, 0.95 early on
cells and nets), the 30 ps setup uncertainty, case analysis, the driving cell
and the port loads are the same, and the path has no reconvergence credit in
either. The term that differs is the launch. The input delay of ``ing_data``
counts from the late clock arrival at a reference register, which sign-off's
procedure ``at_mean_arrival`` picks as the register nearest the mean clock arrival
of ``core_clk``.

Cause
-----

``flow/views_sdc.tcl`` read the SDC first and the SPEF afterwards. The layout
tool times no wires until ``read_spef`` brings them, so ``at_mean_arrival``
measured a clock tree without wire delay (mean arrival 210.5 ps instead of
289.9 ps) and picked ``u_channel2.stage_odd_data[0]$_DFFE_PP_/CLK``. Once the
parasitics are in, that register sits 1.6 ps past that procedure's mean and its late
arrival is 319.05 ps. (The writer prints 1.7 ps, because its own mean counts a
slightly different set of sinks, the SRAM clock pins among them.) Sign-off reads
its SPEF before the SDC and picked
``u_pacing.g_port[1].u_repacer.owner_record[176]$_DFFE_PP_/CLK``. In sign-off's
timer the two registers arrive at 318.99 ps and 314.23 ps late, so the views'
pick moves every ``core_clk`` input 4.8 ps later. That is most of the 5.6 ps.
The rest comes from the two timers and the two extractions on the data path and
the capture clock.

The terms of the worst path, from the release views run and from the sign-off
session rerun in OpenROAD (ps):

==================================  ==============================  ==============================  ==============
term                                views, release 1.0              sign-off                        slack change
==================================  ==============================  ==============================  ==============
reference register                  ``u_channel2.stage_odd_data``   ``u_pacing...owner_record``
                                    ``[0]``                         ``[176]``
late arrival at the reference       319.05                          314.23                          +4.82
input delay                         450.00                          450.00                          0
``ing_data[16]`` to D               358.98                          356.73                          +2.25
capture clock, early                260.80                          259.48                          -1.32
uncertainty                         30.00                           30.00                           0
library setup                       24.59                           24.71                           -0.12
slack                               78.18                           83.81                           +5.63
==================================  ==============================  ==============================  ==============

Lines from the release 1.0 reports::

    views_work/sdc_func_SS.log:
    Routed session, func mode at the slow corner: setup WNS 78.2 ps at 23290 endpoints
    Port delays on core_clk resolved against u_channel2.stage_odd_data[0]$_DFFE_PP_/CLK: 264.06 ps early, 319.05 ps late

    signoff/mayenne/timing/func/SS/setup.rpt:
                        0.0322    0.0010    0.3142 ^ u_pacing.g_port[1].u_repacer.owner_record[176]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.4500    0.7642 v input external delay
                                        0.0838   slack (MET)

Evidence
--------

To separate the order of reading from the timer and the parasitics, the same
path was timed with each of the two timers and each of the two SPEF files, once
with the SDC read before the SPEF (as the views were written) and once after (as
sign-off and the fixed writer do). The layout tool ran a scratch script
(``$(layout) probe.tcl``, kept in the build folder, not in the repository) on
``build/flow/10_final.odb`` with the slow libraries. OpenROAD ran a scratch
script (``openroad -threads 4 -exit probe_openroad.tcl``) on sign-off's own
``layout/final.odb`` and Liberty list. The worst endpoint was
``u_ingress.word_data[16]$_DFF_P_/D`` in every run.

===========  =============  ===========  ============================================================  ======  =====
timer        parasitics     SDC read     reference register                                            late    WNS
===========  =============  ===========  ============================================================  ======  =====
layout tool  10_final.spef  before SPEF  ``u_channel2.stage_odd_data[0]$_DFFE_PP_``                    319.05  78.18
layout tool  10_final.spef  after SPEF   ``u_config.entry[2][18]$_DFFE_PP_``                           316.46  80.77
layout tool  SS.spef        before SPEF  ``u_channel2.stage_odd_data[0]$_DFFE_PP_``                    320.85  77.38
layout tool  SS.spef        after SPEF   ``u_framer0.u_fifo.g_entry[4].entry_data[33]$_DFF_P_``        317.11  81.11
OpenROAD     10_final.spef  before SPEF  ``u_channel2.stage_odd_data[0]$_DFFE_PP_``                    317.26  79.79
OpenROAD     10_final.spef  after SPEF   ``u_framer0.u_fifo.g_entry[3].entry_data[119]$_DFF_P_``       315.46  81.59
OpenROAD     SS.spef        before SPEF  ``u_channel2.stage_odd_data[0]$_DFFE_PP_``                    318.99  79.04
OpenROAD     SS.spef        after SPEF   ``u_pacing.g_port[1].u_repacer.owner_record[176]$_DFFE_PP_``  314.23  83.81
===========  =============  ===========  ============================================================  ======  =====

Times are in ps. The late arrival is that of the reference register's clock pin.

Whenever the SDC came first, every combination picked the same register,
because the pick was made before any parasitics were read. The last row
reproduces sign-off to the last digit it reports (0.083806 ns in its
``sta.tsv``). In sign-off's own timer and parasitics the order of reading alone
costs 4.77 ps (83.81 against 79.04). With the same reference register, the
layout tool on the flow's SPEF and OpenROAD on sign-off's SPEF differ by
0.86 ps (78.18 against 79.04).

The two extractions are not the same. Sign-off extracts with the kit's
``rcx_patterns.rules`` after setting the cut resistances (17.2 ohm on V1 to V3,
11.8 on V4 and V5, and so on), and wrote 447,216 segments and 584,653 coupling
capacitors. The flow's ``extract_parasitics`` in ``flow/final.tcl`` sets no cut
resistances (the technology LEF holds none, and the layout tool reported guessing
those of M8, M9, Pad and V9), and wrote 556,232 pieces of metal and 267,448
coupling capacitors. With the same reference register and timer, that comes to
1 to 2 ps of clock arrival and about 2 ps of data delay on this path.

The release flow's own figure, +83.7 ps in ``10_final.log``, comes from a
session with both corners that also reads the SDC before the parasitics. There
the pick was ``u_channel0.capture_even[102]$_DFF_P_/CLK`` (313.57 ps late), the
register nearest the no-wire mean at both corners together. Its closeness to
sign-off is a coincidence (``$(layout) probe.tcl`` with both corners, 83.66 ps).

Fix
---

``flow/views_sdc.tcl`` now reads the SPEF before the committed SDC, as sign-off
does, so the reference register is picked from the routed tree. A second
``read_spef`` after the SDC, as sign-off has, was tried on the functional mode
at SS and gave identical endpoint slacks and the same SDC, because both SDCs set
their loads before they ask for an arrival. It was left out.

The functional mode at SS was rerun with ``$(layout) flow/views_sdc.tcl``, then
``scripts/check_sdc.tcl`` and ``flow/views.tcl``, with the environment of the
``view`` macro and outputs in ``build/views`` and ``build/views_work``:

=====================================  ==============================  ==============================
figure (func, SS)                      before (release 1.0)            after
=====================================  ==============================  ==============================
reference register                     ``u_channel2.stage_odd_data``   ``u_config.entry[2][18]``
                                       ``[0]``
its offset, as the writer prints it    1.7 ps                          0.0 ps
its arrival, early and late            264.06, 319.05 ps               263.35, 316.46 ps
``ing_data[16]`` max input delay       769.05 ps                       766.46 ps
setup WNS, routed session              +78.2 ps                        +80.8 ps
hold WNS, routed session               +34.9 ps                        +34.9 ps
read-back                              SDC PASS                        SDC PASS
output hold pessimism (allowed)        29.0 ps (55.0)                  46.3 ps (53.1)
=====================================  ==============================  ==============================

Lines from the rerun::

    Routed session, func mode at the slow corner: setup WNS 80.8 ps at 23290 endpoints
    Port delays on core_clk resolved against u_config.entry[2][18]$_DFFE_PP_/CLK: 263.35 ps early, 316.46 ps late
    Read back, mayenne_func_SS.sdc at the slow corner: setup WNS 80.8 ps against 80.8 ps in the routed session
    PASS hold: 23184 of 23218 endpoints equal within 0.10 ps, 34 output ports up to 46.3 ps more pessimistic (allowed 53.1), 0 differ
    SDC PASS

After the fix, 3.0 ps remain between the views (80.8 ps) and sign-off
(83.8 ps). Each timer and extraction now picks its own register nearest the
mean, four different ones in the table above, with late arrivals from 314.23 to
317.11 ps, and the port slack follows the pick. On the flow's SPEF the two
timers differ by 0.8 ps (80.77 against 81.59), and in OpenROAD the two SPEF
files differ by 2.2 ps (81.59 against 83.81). The writer cannot remove this
while it hands off the flow's SPEF, because the SDC must match the SPEF it is
handed off with.

Which figure to trust
---------------------

An integrator should take +83.8 ps from sign-off. It comes from the sign-off
timer on sign-off's own extraction, and it applies the port budget rule as
intended, with the reference register picked on the extracted, propagated tree.
The +78.2 ps of the views is not a more careful figure. It only counts from a
different register, one chosen on a tree without wires. The released
``mayenne_func_SS.sdc`` carries that choice into every ``core_clk`` port. Its
input budgets are 4.8 ps tighter than sign-off's and its output budgets 1.3 ps
looser (450 ps minus an early arrival of 264.06 ps, against 262.80 ps at
sign-off's register), so it is not pessimistic everywhere. The views should be
written again with the fix before they are handed off.

Not checked
-----------

- Only the functional mode at SS was rerun. The FF corner and shift mode
  (``at_mean_arrival scan_clk``) go through the same code. At FF the release
  views picked ``u_channel0.capture_even[102]`` and sign-off picked
  ``u_channel3.stage_even_data[60]``. Their figures after the fix were not
  measured, and the full ``make views`` was not run.
- ``signoff run --only slack`` was not run. Sign-off's figure was reproduced
  instead by the OpenROAD session above, on sign-off's database, libraries
  and SPEF.
- The rebuilt Liberty model of the functional mode at SS was not compared with
  the release one.
- The read-back (``scripts/check_sdc.tcl``) cannot catch this fault, because the
  routed session and the read-back share the reference register. No check was
  added that compares the pick with sign-off's. After the fix the output hold
  pessimism of the read-back is 46.3 ps against an allowance of 53.1 ps, much
  closer to the limit than before.
- ``scripts/check_targets.tcl`` also reads the SDC before the SPEF. Whether
  any of its figures depend on the reference register was not examined.
  ``flow/final.tcl`` does the same, but it builds the database and was left
  unchanged.
