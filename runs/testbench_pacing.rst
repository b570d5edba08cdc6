Testbench source pacing at the grade's period
=============================================

The testbench's stream sources count core cycles. A source started at R Gbps offers R
words every 128 core cycles, which is R Gbps only at 1.0 ns. Sign-off runs the grade at
``+period_ns=0.909``, so there every 30 Gbps stream offered 33 Gbps, and the three
fallback runs overfilled their holds against bounds that are written in nanoseconds
(release-1.2, ``signoff/pending``). The testbench in ``tb/`` stayed as it was for every
release, so the correction was a patch, ``tests/cases/testbench_sources_paced_in_time.patch``,
that make applied to copies of it.

The testbench in ``tb/`` has since been renewed from this correction, and the patch,
its copies in ``build/paced`` and the make targets named below were retired with it.
The patch can be read at commit ``fdbb91c``. This record keeps the figures that
justified the renewal. Release 1.2.1 is signed off under the renewed testbench
(``runs/release_1_2_1.rst``).

The first diagnosis
-------------------

The earlier form of the patch paced the sources in nanoseconds. It passed the three
fallback runs at 909 ps, but only those were run. The steps run fails under it, at 1.0 ns
and at 0.909 ns alike::

    [10215000] ERROR stream 2: peak fill 136 in a fallback in an underrun, bound 87

The steps run slows the core clock to 2.0, 2.5 and 3.0 ns on purpose, so that the
crossing FIFO underruns and a fallback must close its packet through a starved FIFO.
Paced in nanoseconds, the sources then offered their full rate to a core running at a
third of its speed, while the bound of that fallback counts the source's words per core
cycle. Since it changed the steps run at 1.0 ns too, it would also have changed the
bench of releases 1.0 and 1.1.

The correction
--------------

The correction keeps the count in core cycles and scales it by the nominal period:

* ``start_source`` sets ``source_rate128`` to R x P words every 128 core cycles, where P
  is the ``+period_ns`` that the run started with (``nominal_period_ns``). At 909 ps a
  30 Gbps stream offers 27.27 words every 128 cycles, which is 30 Gbps. The count and the
  source's accumulator become ``real``.
* Phases that slow the core clock keep the words per core cycle. That is the relation
  that the underrun phase was written for: a slowed core is starved at the lanes, not
  flooded at ingress, and the bound of the fallback in an underrun
  (``source_rate128`` x hold / (128 x core period)) counts in the source's own unit, so
  it needs no change. The comment at ``set_core_period`` says so.
* The write burst of the overflow run stays at one word every core cycle (96 and 32 of
  128), since it tests back-to-back writes, not a rate. Stream 1's return to 30 Gbps
  after the burst is scaled like a start.
* The overflow run reads the drop count after the burst only once the source has handed
  over the burst's last words. With fractional counts at 909 ps, one word of stream 0 was
  still waiting in the source when the burst ended. The configuration read overtook it,
  and the word was dropped after the read::

      [6673000] stream 0: 555 words dropped in the burst
      [8690000] ERROR OVERFLOW of stream 0 after its burst ended: register 018 reads 0000022c, expected 0000022b

  The design counted that word correctly (556 lost, no gap), so the race was in the
  check. With the wait, the run reads 556 at 6674000 and passes.

The patch adds 18 lines, 8 of them comments and one blank, and removes 6, in three files.

At 1.0 ns nothing changes
-------------------------

``make bench-paced-compare`` runs sign-off's bench (``--only design,bench``) four times
at 1.0 ns: release 1.0's RTL under ``tb/`` and under the correction, and the patched RTL
under ``tb/`` with ``eco/bench.patch`` and under the correction with ``eco/bench.patch``.
It compares each of the twelve runs' logs, with file paths, line numbers and the
simulator's wall and processor times taken out. On commit ``fdbb91c`` all 24 pairs were
the same (run paced-compare)::

    block workload: same log, 60 lines
    block steps: same log, 126 lines
    eco config: same log, 181 lines
    eco steps: same log, 126 lines
    (24 of 24 the same)

The comparison was seen to fail on a bad input. With a copy of the correction as of
commit ``d86c31c`` whose sources run 1% fast (``PACED_PATCH`` naming it), 22 of the 24
pairs differed. The two config runs, which start no source, stayed the same (run
paced-off-nominal)::

    block workload: logs differ
    > [10339000] stream 2: peak fill 59 words in the hold, 15 at its start (bound 86)

``eco/bench.patch`` applies on top of the correction with ``--fuzz=0`` (offsets of one to
five lines only), as make applies it. Applying the correction on top of the released
patched testbench instead gives the same six files byte for byte, so the two patches
touch separate lines and the combination is the released patched testbench plus the
correction and nothing else. No re-based ``eco/bench.patch`` is needed.

At 909 ps
---------

``make grade-bench-paced GRADE_PACED_CHECKS=design,bench,coverage,mutants THREADS=7``
ran sign-off on a scratch configuration, which is ``signoff/mayenne_1100.toml`` with its
design file naming the corrected copy of the patched testbench (run grade-paced-bench).
All twelve runs passed on the patched RTL at 0.909 ns. Release 1.1's figures are from
run release-1.1 at 1.0 ns under the released patched testbench.

==========================================  ==========================  =====================
figure                                      grade, 909 ps, correction   release 1.1, 1.0 ns
==========================================  ==========================  =====================
runs passing                                12 of 12                    12 of 12
``FIGURE stream_gbps``                      120                         120
workload note line                          119.675 Gbps                119.854 Gbps
coverage, lines                             99.58% (1,197 of 1,202)     99.4%
coverage, branches                          98.28% (687 of 699)         98.1%
mutants, all                                27 of 30                    27 of 30
mutants, control                            18 of 20                    18 of 20
==========================================  ==========================  =====================

The five survivors are the five of release 1.1 (``runs/mutants.rst``). Under the locked
testbench at 909 ps the workload read 131.910 Gbps (``FIGURE stream_gbps 132``), 10% high.
At 1.0 ns the window of 64 packets a port holds 3,166 and 3,162 stream words, and at
909 ps 3,161 and 3,158, over the same 6,758 ns at the lanes.

Peak fills in the holds (words against the run's bound) at 909 ps:

===========================================  ==================  ==================
hold                                         locked testbench    correction
===========================================  ==================  ==================
fallback_rate, UHBR20 to 13.5, stream 0      494 of 480, fails   450 of 480
fallback_rate, UHBR13.5 to 10, stream 0      512 of 512, fails   483 of 512
fallback_lanes, four to two lanes, stream 0  477 of 466, fails   433 of 463
fallback_slow, first step, stream 0          494 of 480, fails   444 of 473
steps, fallback in an underrun, stream 2     60 of 86            54 of 80
===========================================  ==================  ==================

The handover test on the grade's routed netlist under the correction
(``make grade-handover-paced``) passed both fallback runs with seeds 1, 2 and 3, every
stream's words accepted, delivered and counted with none lost, repeated or out of order
(fallback_rate stream 0: 3,080, 3,080 and 3,077 words; fallback_lanes stream 0: 2,923,
2,923 and 2,933). Its peak fills were within one word of the RTL's above (482 or 483 of
512 in the UHBR13.5 to UHBR10 hold).

Not run
-------

* Sign-off's gate simulation under the correction. It runs only in a whole sign-off of
  a configuration, and the grade's configuration names the locked testbench.
* The four-state check under the correction. It has four runs (workload and the resets),
  which the pacing does not reach beyond the rate of the workload's sources.
* Coverage and mutants under the correction at 1.0 ns. The logs are the same there, so
  the figures would be those of releases 1.0 and 1.1, but that was not run.

The grade's rows stay in ``signoff/pending`` until the testbench is renewed from the
correction and the grade is signed off with it.
