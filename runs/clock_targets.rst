Clock and cell-mix targets of the routed design
===============================================

This record settles how the targets that sign-off does not measure are read, and
gives the first figures of the project's target check (``make check-targets``,
``scripts/check_targets.tcl``). The check ran on the routed design of run
route-scanclk (sources of commit ``e28cb42``), in the build folder that run left.

What looked like a skew miss
----------------------------

The flow's latency report at the end of the final stage read::

      0.0     0.0 source latency
    168.8         network latency u_channel0.capture_even[117]$_DFF_P_/CLK
            360.1 network latency u_pacing.g_port[1].u_repacer.owner_record[125]$_DFFE_PP_/CLK
    168.8   360.1 latency
            191.4 skew

The final stage loads the slow and the fast corner in one session. The first
column is the earliest arrival over all loaded corners, which is the fast one,
with the 5% early derate; the second is the latest, at the slow corner with the
5% late derate. The 191.4 ps is therefore the distance between two corners, not
a spread of the tree, and the README's skew row was marked open on that figure.

Diagnosis: each corner has to be read in a session of its own, and the derates
have to be kept out of the tree's own figures.

How the check measures
----------------------

- One corner is loaded per run, with the routed DEF, the extracted SPEF and the
  functional constraints, and every loaded net must carry parasitics (nets
  without a load, such as unused carry outputs, are counted apart).
- Sinks of ``core_clk``: the clock pins of all edge-triggered registers on its
  rising edge, and the eight SRAM clock pins (9,092 pins). The clock-gate
  latches are not tree sinks.
- A sink's insertion delay is midway between its early and late arrival at
  that corner, which removes the symmetric 5% derates. The late arrival is
  printed beside it.
- Skew outside the scheduled offsets: the spread of (insertion minus planned
  offset) over all sinks, global rather than between launch and capture pairs.
- A group's built offset: its mean insertion against the mean of all sinks.
- Hold buffers: the instances that hold repair names ``hold<number>``, against
  the standard-cell area without the SRAMs, taps and fill. SLVT: cells whose
  master ends in ``_SL``, against all standard cells.

Each limit is written in the script, not taken from the schedule. A fault case
for each kind of figure is refused (``make check-targets-fault``): a leaf clock
buffer and its feed swapped for BUFx2 (insertion 511.4 ps, skew 201.1 ps), all
cells swapped to SLVT (100%), the hold buffers swapped for BUFx16f (21.05%), and
a schedule that plans the decision group at -40 ps (built at -2.0 ps).

Figures
-------

On the routed design of run route-scanclk:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, earliest / mean / latest
     - 310.3 / 319.4 / 331.9 ps
     - 183.4 / 192.0 / 200.8 ps
     - 350 ps at the latest
   * - latest late arrival, with the 5% derate
     - 360.1 ps
     - 217.1 ps
     - none
   * - skew outside scheduled offsets
     - 21.6 ps
     - 17.4 ps
     - 80 ps
   * - decision group, planned 0
     - -2.0 ps
     - -2.6 ps
     - within 15 ps
   * - read pointer group, planned 0
     - +0.8 ps
     - +2.2 ps
     - within 15 ps
   * - SRAM clock pins, planned 0
     - +7.7 ps
     - +4.8 ps
     - within 15 ps
   * - hold buffers, share of cell area
     - 6.47% (5,582 buffers, 464.8 of 7,179.0 um2)
     - same
     - 10%
   * - SLVT, share of cells
     - 2.37% (1,027 of 43,295)
     - same
     - 35%
   * - placed utilization
     - 57.60%
     - same
     - figure only

The earliest sink at SS is an ingress word register and the latest a re-pacer
owner register, 21.6 ps apart. Sign-off's clock skew figure for the same design
reads 62.7 ps; the check does not try to reproduce it.

Decision
--------

The skew target is met on this measure at both corners. The insertion target is
read as the tree's own delay, without the 5% derates; with the late derate the
latest register is clocked at 360.1 ps at SS, which the README states beside the
figure. Both limits stay as the specification gives them. ``make check-targets``
runs in CI on the design that CI routes, and ahead of the whole sign-off run in
``make signoff``.

The whole sign-off run on a clean checkout of commit ``b4b1f12`` (run
release-b4b1f12) rebuilt the same layout and the target check gave the same
figures at both corners.
