First functional ECO: LAST_FALLBACK
===================================

Release 1.1 adds one read-only register to each port block, LAST_FALLBACK at
offset 0x0A, which tells firmware the cause of the last fallback step and the
rate and lanes that it left (*Mayenne-LTC interface*, Port registers). It is
an ECO on the routed database of release 1.0. The released RTL, testbench
and scripts are unchanged, so ``make`` still rebuilds release 1.0 exactly.
The change is two patches, ``eco/rtl.patch`` and ``eco/bench.patch``, which
``make`` applies to a copy in ``build/eco/src``. The copy is synthesized with
the release's synthesis script (``build/eco/synth``) and proved equal to the
patched RTL (``make eco-equivalence``, EQUIVALENT). The patched netlist is
then the reference that the ECO stage copies from.

The RTL patch adds, per port, two registers that remember which requests are
waiting in data mode (PORT_CTRL fallback, SINK_STATUS failure) and the seven
bits of LAST_FALLBACK in the training sequencer, and one clear request per port
in the register block, whose read mux gets offset 0x0A. No other register
changes its next-state function. Synthesis of the patched RTL gave 33,737
cells against the release's 33,671 (sign-off's synth_cells), with 10,760
registers against 10,740; the
registers of both netlists match by name, fate and polarity except the 20 new
ones.

How the ECO stage works
-----------------------

``flow/eco_cones.py`` reads both synthesized netlists. A register is taken
as changed when it is new or when its fan-in cone, traced back to registers,
macros and ports, reads a new register. The proof of the final netlist against
the patched netlist (sign-off's equiv) shows whether any other register
changed. It found:

=======================================  =========================================
patched cone                             cells in it (patched netlist)
=======================================  =========================================
``u_config.port_selected[6:0]``          64 each, 7 registers, sharing the decode
``u_config.last_fallback_clear[1:0]``    15 and 16
``u_sequencer.last_fallback[6:0]``       40 to 44 (port 0), 44 to 50 (port 1)
``u_sequencer.pending_control``          12 (port 0), 11 (port 1)
``u_sequencer.pending_failure``          12 (port 0), 11 (port 1)
all cones together                       257 combinational cells, 20 registers
=======================================  =========================================

``flow/eco.tcl`` then works on ``build/flow/10_final.odb``:

#. Fill comes out, and the incremental global router starts following edits.
#. Each changed register's D pin is freed, and the gates that then drive
   nothing are swept back to the registers, ports and shared gates (64 gates,
   the release's read-mux cones of ``port_selected[6:0]``).
#. The 257 cells and 20 registers are created from the patched netlist, with
   their names prefixed ``eco1_`` (registers keep the patched netlist's names),
   and joined to the released registers' outputs by name.
#. Each new cell is placed at the mean of the pins it connects to, then
   legalized by the detailed placer with every released cell locked. The
   farthest moved 3.0 um.
#. Each new register joins the clock leaf of the nearest released register
   that the patched netlist puts on the same clock net (all on ``core_clk``
   leaves, within 1.6 um of that register).
#. The nets whose pins changed (471) lose their wires, and the incremental
   global route and the detailed router route them again. The router started
   with 119 violations and ended with 0 after three passes, in 2 s.
#. Fill goes back, and ``flow/final.tcl`` writes the final views exactly as
   for the release (``build/eco/flow/12_final.*``).

The whole ECO stage takes about 25 s, and the final views about 35 s.

Sign-off's frozen figures for the ECO database of run release-1.1, against the
goals in ``signoff/mayenne_eco1.toml``:

=================  ======  ==========================================================
figure             value   goal and where it comes from
=================  ======  ==========================================================
cells_added        277     at most 277: the 257 copied cells and 20 new registers
cells_removed      64      at most 116: the cells of the released cones of
                           ``port_selected[6:0]``, which are the only ones that can
                           fall dead
cells_resized      0       none asked; no repair ran
cells_moved        0       at most 0
nets_rerouted      576     at most 714: 446 nets of the new cones, 248 of the
                           released cones and one clock leaf per new register
=================  ======  ==========================================================

The stage's own list had 471 nets whose pins changed; sign-off also counts
the nets of the swept gates, which are gone, and any net whose wires the
router touched while it cleared its violations.

The except list names the swept gates as the release database built them, and a
database built at another thread count sweeps gates of other names. The layout stages
now run at a fixed eight threads, and the ECO stage compares the gates it sweeps with
the except list of ``signoff/mayenne_eco1.toml`` and stops when they differ. Run with
a list of three names in place of the 64, it stopped with "the swept gates differ from
the except list of the ECO's sign-off configuration: swept but not listed: _38378_
_38379_ ...", and with the real list it printed "Swept gates equal the except list" and
rebuilt the ECO database bit for bit.

Scan
----

The 20 new registers stay out of the scan chains. They are plain
``DFFHQNx1`` flops on existing leaves, so the chains, their order, their
lengths and the scan pins of release 1.0 stay as they are, and
``build/flow/7_stitch.chains`` still describes the ECO netlist. Joining them
would have rewired at least one chain, moved its scan output timing and
changed the chain table that the tester holds.

The cost is test coverage. ``flow/eco_cones.py`` counts the copied cells whose
outputs reach no released register and no output port: 49 of the 257, which
with the 20 new registers have 247 pins, or 494 stuck-at faults that only the
new registers observe. Against about 134,000 pins in the ECO netlist
(268,000 stuck-at faults), that is 0.18% of the faults. The new registers are
also not controllable from the chains, so the port_selected cones' faults
behind them need a functional load of LAST_FALLBACK. No ATPG ran on either
netlist, so no coverage figure is measured.

The scan shift simulation ran through all 20 chains of the ECO netlist
(``make eco-scan-sim``)::

    SCAN SHIFT PASS
    10730 scan flops in 20 chains: passed (simulator exit 0, log build/scan_sim/eco/scan_shift_sim.log)

Timing before and after
-----------------------

Sign-off's slack of the release database (run release-1.1, first sign-off) and
of the ECO database (the same run, second sign-off), in ps. Shift mode times
the 10 ns ``scan_clk``:

================  ===============  ===============  ===============  ===============
check             func SS          func FF          shift SS         shift FF
================  ===============  ===============  ===============  ===============
setup, release    +83.8            +286.9           +7125.3          +7606.5
setup, ECO        +82.8            +286.5           +7125.3          +7606.5
hold, release     +32.8            +10.1            +32.8            +10.1
hold, ECO         +32.8            +10.1            +32.8            +10.1
================  ===============  ===============  ===============  ===============

The worst paths are the release's own and did not move: setup at SS from
``ing_data[16]`` into ``u_ingress.word_data[16]``, and hold from
``u_channel3.stage_even_data[32]`` into the next scan input. The setup path's
cells and clock leaf are unchanged. Its 1.0 ps comes from the input budget's
reference register, which sign-off picks nearest the mean arrival of
``core_clk``: the 20 new sinks moved the mean, and the pick moved from
``u_pacing.g_port[1].u_repacer.owner_record[176]`` (314.2 ps) to
``u_framer0.u_fifo.g_entry[4].entry_data[169]`` (315.1 ps), as
``runs/views_setup_difference.rst`` describes for the views. The flow's own
extracted timing (``flow/final.tcl``) read the same before and after, +83.7 ps
setup and +12.2 ps hold at FF, with shift setup at FF 0.1 ps apart.

The paths that the ECO built, from sign-off's endpoint slacks in the same run:

=============================================  ===================  ===================
endpoint                                       setup at SS          hold at FF
=============================================  ===================  ===================
``port_selected[6:0]``, D                      +208.8 before,       +35.8 before,
                                               +277.6 after         +37.8 after
new registers, D                               +334.7               +24.7
``rsp_ready`` into the response queue          +87.5 before,        n/a
                                               +86.5 after
=============================================  ===================  ===================

The response path to ``rsp_*`` was read as well as the totals, because its
output budget is 450 ps. The ECO changes no cell on it: the queue's head
register ``entry[0]`` drives ``rsp_data`` directly, and the copied read mux
feeds ``port_selected``, two register stages ahead. The worst response-side
endpoint is the queue's pop logic from ``rsp_ready``, 1.0 ps lower than
before. ``rsp_ready`` is an input with a budget too, so it moved with the
reference register as the worst path did. The new cones met timing
without repair, so the ECO stage runs no timing repair and adds no buffer.

What failed on the way
----------------------

- The layout tool has no JSON package, so the cone description is written as a
  Tcl dict (``build/eco/flow/cones.tcl``).
- The first sweep kept net objects in a list. A gate with two inputs on one net
  destroyed that net twice and stopped the stage; the sweep now keeps names.
- The first complete ECO database failed sign-off's parasitics check on 45
  nets, and its power and IR checks stopped, "net ...last_fallback\\[3\\]...
  not found". The new registers had been created under their plain names
  (``u_pacing.g_port[0]...``), while the released ones keep the netlist
  reader's escaped brackets (``u_pacing.g_port\[0\]...``). In the DEF the
  plain names read as bus bits, and sign-off's extraction and power analysis
  did not join those instances' pins to their nets. The new registers now take
  escaped names; parasitics, power and IR then passed. Neither the flow's own
  extraction nor the target check had reported it.
- The first report of the release's timing in the ECO stage was taken before
  any parasitics were read (the layout tool times no wires until read_spef),
  so it was not the release's timing. The stage now reads the release's SPEF
  first.

Checks and what they did not cover
----------------------------------

Sign-off's equiv and rtl checks proved the ECO netlist against the patched
netlist and the patched RTL, so no other register changed; the frozen check
found 20 clock-tree changes (the new registers) and 64 placement changes (the
swept gates), all listed under ``except`` in ``signoff/mayenne_eco1.toml``
with the reason. The bounds in its goals are printed by ``flow/eco_cones.py``
and are loose by design: the sweep could have removed up to 116 gates of the
released cones, and it removed 64, because the decode of ``cfg_addr`` is
shared with the other bits.

The testbench change was written from the specification
(``doc/interface.rst``) and adds no run. Its model works from the pins only.
Two weaknesses are known. The order of a PORT_CTRL fallback and a failure
event waiting together cannot be seen at the ports, because configuration
words act one per cycle and the step is taken on the first, so a fault that
swaps their priority passes the bench. And the calibration of the lock sweep
was added after the patched sequencer's cause logic had been read for a fault
test, although it follows from the specification. Three planted faults were
tried on a scratch copy of the patched RTL: a clear that drops a step in its
own cycle and lock taking priority were caught by the config run; the swapped
priority was not.

The testbench patch also gives the handover test something to vary. With
``+seed``, each link clock's first edge moves within one UHBR20 period
(``(seed * 977 + port * 331) mod 3300`` ps after its fixed start) and the
first step of the two fallback runs starts up to 63 ns later
(``(seed * 37) mod 64`` ns). Without ``+seed``, which is how sign-off and CI
run the bench, every run is as before. A first ``make eco-handover`` on the
ECO netlist of commit ``3cb1984`` gave the same counts and holds for seeds 1,
2 and 3, because the fallback runs drew nothing from the seed; that was the
reason for the change. The results by seed are in ``runs/handover.rst``.
