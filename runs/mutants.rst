Surviving mutants of the testbench
==================================

Sign-off's mutant check draws 30 mutants over all modules, of which 26 must be
caught, and 20 in control logic, of which 14 must be caught. On the sources of
commit ``528253b`` the testbench caught 26 and 16, exactly at the first bar. Each
of the eight survivors was read, the testbench got three new checks, and the
check ran again on the changed testbench. Both runs used
``signoff run signoff/mayenne.toml --only design,bench,mutants -j 4`` with its
own output folder (runs mutants-before and mutants-after).

Before and after
----------------

Run mutants-before::

    PASS  mutants      2 of 2 items passed, 419 s
    pass all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Run mutants-after::

    PASS  mutants      2 of 2 items passed, 356 s
    pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The draw was the same in both runs, since no RTL changed.

=============  ========================  =====================================  ==========================================
mutant         place                     change                                 outcome
=============  ========================  =====================================  ==========================================
0 (all)        training_sequencer.v:360  TRAIN SWITCH never takes               survives, no change at the sequencer's
                                         ``phy_result`` (port 0)                ports (proof below)
8 (all)        mode_handshake.v:63       ``enter_data`` on every mode taken,    survives, no reachable change (below)
                                         not only data (port 0)
19 (all)       repacer.v:337             bit 4 of stream 2's level stuck at     caught by run training (spare order)
                                         1 in port 0's spare choice
25 (all)       port_framer.v:138         ``drained`` always high, so idle       survives, no reachable change (below)
                                         need not wait for the FIFO (port 0)
96 (control)   config_regs.v:207         ``sink_status_req`` set instead of     survives, no change at the sequencer's
                                         cleared in core reset                  ports (proof below)
98 (control)   slot_allocator.v:357      stream 0's share load waits for no     caught by run move (rate change in force
                                         read in flight, even when it stays     at the next packet)
                                         on its port
99 (control)   training_sequencer.v:376  in LANE EQ, lock low stops the port    caught by run training (lock dip in a
                                         even while a PHY handshake is open     preset handshake)
                                         (port 1)
106 (control)  training_sequencer.v:304  ``job_wanted`` keeps its value in      survives, one extra share job after a
                                         core reset (port 0)                    core reset (below)
=============  ========================  =====================================  ==========================================

New checks
----------

**Rate change in force at the next packet** (task ``rate_change``, runs move,
fallback_lanes and fallback_rate). The section Stream moves of *Mayenne-LTC
interface* says that a rate change on the stream's own port loads at the port's
next packet boundary, marked by the allocation-change bit. The testbench now times
the allocation-change header at the sink from the accepted write. It allows one
packet time plus 150 ns for the allocator's job, the FIFO and the lanes. The
unmutated design takes 88 ns (bound 256 ns) in run move, 136 ns (bound 361 ns) in
fallback_lanes and 133 ns (bound 306 ns) in fallback_rate. Mutant 98 holds stream
0's new share back at every boundary at which a read of stream 0 is still in
flight, and in run move that goes on past the bound::

    ERROR stream 0: rate change to 25000 Mbps not in force 256 ns after the request (packet 106 ns)

**Lock dip inside a preset handshake** (run training). The PHY model can now drop
lock for 10 ns in the first half of a preset handshake and raise it again 20 ns
before ``phy1_switch_done``. The section PHY handshake of *Mayenne-LTC interface*
judges a handshake in the cycle in which ``switch_done`` is first seen, so port 1
must go on training. Mutant 99 stops the port instead (``PORT_STATUS 00000488``,
state 8).

**Spare-slot order** (task ``spare_order``, end of run training). Streams 3 and 2
get 300 and 207 words while they are disabled and are then enabled on port 0 at
200 Mbps, so nearly every word leaves through a spare slot. Both fills are read
in consecutive cycles every 50 ns. While stream 3 holds more than 6 words above
stream 2, stream 2 must keep all but 6 of its words, and neither may fall more
than 6 words below the other. The unmutated design keeps the two within 2 words
once they have met (132 pairs read at UHBR13.5 x1). Mutant 19 sees stream 2 as
16 words fuller while bit 4 of its fill is 0::

    ERROR spare order: stream 2 is down to 199 words while stream 3 still holds 215

Note that the section Shares and pacing of *Mayenne-LTC interface* leaves the
choice among eligible streams free and says that the testbench does not check the
order of slots. This check holds the design to the rule that the re-pacer
implements, the largest fill above the target first, so that sentence of the
document no longer holds and needs the rule instead.

Survivors left
--------------

Mutants 0 and 96 were checked by a proof of their own. Two copies of
``training_sequencer``, one with the mutant, take the same free inputs from a start
of zeros, and every output of the two must agree in every cycle. For 96 both copies
sit behind a model of the configuration registers' ``sink_event``, ``sink_preset``
and ``sink_status_req`` of one port, with the mutant's register set in reset. The
property-directed reachability engine of ABC (through SymbiYosys) proved both, in
under 15 s each. The same set-up fails mutant 99 in frame 7, and a
model of 96 with a deliberately wrong request fails in frame 7, so it can fail.

- 0: ``phy_result`` stays high one cycle longer after a successful training switch,
  and LANE EQ takes it in its first cycle with ``phy_result_ok`` high. After a
  failed switch it stays high in state 8, where nothing reads it, and the next PHY
  start clears it in the same cycle in which the step moves on.
- 96: in the cycle after core reset the sequencer, which is in state 0, sees an
  empty sink status event. The event only reloads ``event_presets`` and
  ``apply_preset``, which every preset request of LANE EQ writes before it uses
  them.

Mutants 8, 25 and 106 change the outputs of their own module, so no
module-level proof applies, and whether a difference reaches a pin depends on the
rest of the design.

- 8 and 25: both act only when an idle request reaches the link side while data
  blocks can still start. The sequencer asks for idle in state 5 only after the
  closing header and the fill entry are written and the core side has seen the
  FIFO empty, with the re-pacer held, so the link side has already read every
  entry. Idle requests of state 8 and of a port reset come with the FIFO empty for
  the same reason. The seed reloads of mutant 8 in the other modes are overwritten
  by the reload at the next data mode.
- 106: after a core reset that finds a share job wanted, port 0 asks for one more
  job, at the reset rate and lanes and with no stream enabled. It changes no share
  and no flag that the first job of the next training does not set anyway, but it
  holds the allocator for a few core cycles, so a stream request right after the
  reset is answered that much later. The interface sets no latency for a share
  job, so there is no rule for a test to hold.

For all five, every testbench run also ran with the mutated and the unmutated
netlist side by side, driven by the same testbench, and compared every output of
the top at each edge of the three clocks, from an all-zeros and an all-ones start.
No output differed in any of the 12 runs. The same comparison shows 480,332
differing samples in four runs for mutant 1, which the testbench catches. The
proofs and the side-by-side netlists were built outside the repository from the
files of run mutants-before and are not kept.

Run times
---------

The runs in Verilator, from sign-off's bench check (``walltime`` of each log):

===============  ===============  ==============
run              mutants-before   mutants-after
===============  ===============  ==============
workload         0.217 s, 12 us   0.111 s, 12 us
fallback_rate    0.252 s, 18 us   0.153 s, 18 us
fallback_lanes   0.214 s, 16 us   0.150 s, 16 us
fallback_slow    0.250 s, 18 us   0.243 s, 18 us
reset_core       0.141 s, 12 us   0.094 s, 12 us
reset_link0      0.127 s, 9 us    0.084 s, 9 us
reset_link1      0.098 s, 12 us   0.125 s, 12 us
config           0.010 s, 1 us    0.016 s, 1 us
overflow         0.151 s, 11 us   0.141 s, 11 us
move             0.174 s, 10 us   0.095 s, 10 us
training         0.376 s, 31 us   0.503 s, 41 us
steps            0.280 s, 23 us   0.179 s, 23 us
all twelve       2.29 s           1.89 s
===============  ===============  ==============

Only training grew in simulated time. The other differences come from the load
of the machine, and all twelve stay far inside the 40 s budget.

Not checked
-----------

The three new checks were run against the mutants of this draw only, and the
mirror case of the spare order (the larger backlog on stream 2) is not run. The
lost reset of mutant 106 is not caught by the four-state check either: its four
runs passed the RTL with that reset removed, because an unknown ``if`` condition
keeps the old value.

Releases 1.5 and 1.6
--------------------

Release 1.5's STATUS checks run inside the config run, since sign-off allows twelve
runs, and no mutant of sign-off's draw falls on the new lines. ``make eco2-mutants``
runs 43 mutants of them, written afresh because the 27 hand-made mutants that the
release's records count were not kept, and the bench catches 40. The three survivors
stay alive on release 1.5's own locked testbench. Release 1.6's testbench kills two of
them (both ports stopped at once, a write to an unmapped word).

Sign-off's mutant runs leave out the level's bound checks, so its draw on release 1.6
keeps one new control survivor (17 of 20 against release 1.5's 18): the owed flag's
reset value. It changes no port, since the first full-row write clears the flag or the
first row read sets it right, and the capture it writes is overwritten by that row's
read. The same mutant is number 41 of ``make wide-mutants``, where the access check
catches it. Of that target's four survivors, three were first judged equivalent by
reasoning, and one (STATUS[6] showing a stop a cycle early) differs only in a cycle
that the interface leaves open.

Proofs of the buffer survivors
------------------------------

``make wide-mutant-proofs`` decides the three survivors and mutant 41 with SymbiYosys
on the stream channel (``tests/proofs``). Each mutant is applied to a copy of release
1.6's RTL as ``make wide-mutants`` applies it, and the mutated channel runs beside the
design's on the same inputs. From the first reset on, the proof asserts in every cycle
that ``wr_commit``, ``overflow``, ``occupancy`` and the SRAM pins agree, and that
``rd_data`` agrees in every cycle in which a re-pacer takes it. A few helper assertions
per mutant name the registers that may differ, so k-induction closes at depth 6. The
rules that the comparisons assume are proved in runs of their own: on the channel, that
the report count stays within three and that no lone-word write falls while an odd word
is owed; on the whole ``pacing_core``, that ``rd_addr`` counts reads since reset, that a
read comes only while pace_state's fill shows a word, and that a re-pacer takes a
channel's word only two cycles after a read made outside reset. Cover runs reach the
cases that each proof is about (a count of three, a write-through, a lone write, the
select or the odd half differing). Mutant 52, which the testbench kills, is the
control and must come out refuted.

==========  =======================================  ================================
mutant      fault                                    outcome
==========  =======================================  ================================
30          report count two bits wide               proved
45          write-through on a lone-word write too   proved
53          select loaded in every cycle             proved
41          owed flag set out of reset               proved, no output of the channel
                                                     sees it
52          select from the wrong address bit        refuted (control), at cycle 8
==========  =======================================  ================================

``make wide-mutant-proofs`` took 39 s on commit ``7fe9561``. The macro is cut at its pins with free
read data, shared by both copies while their pins agree, and both copies start from one
power-up state. Scan, the project's macro model and the gate-level netlists are outside
the proofs. That a re-pacer uses ``rd_data`` nowhere else than in the cycle proved was
read from ``repacer.v``, not proved. The target was seen to fail on a missing solver,
on a control made equivalent (undecided, 223 s) and on a mutant with a syntax error.
Before the helper assertions, plain PDR runs proved mutant 30 in 727 s and gave no
answer for the others within 20 minutes each.
