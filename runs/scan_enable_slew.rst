Slew on the scan enable tree
============================

The first clean-checkout sign-off of the layout with the BUFx12f at the SRAM
clock pins failed one check::

    FAIL  electrical   11 of 13 items passed, 284 s
            fail slew/func/SS: 24 pins over; worst rebuffer64/A 0.3817 ns (at most 0.32), rebuffer116/A 0.3817 ns (at most 0.32)
            fail slew/shift/SS: 24 pins over; worst rebuffer64/A 0.3817 ns (at most 0.32), rebuffer116/A 0.3817 ns (at most 0.32)

The pins lie on the scan enable tree. ``rebuffer6``, which drives them over
about 84 um of wire from the top of the SRAM channels to the middle of the
core, was an INVx2 after scan stitching and an INVx1 after the clock tree
stage. Timing repair there sizes every cell for slack and area. The scan enable
is a constant in both modes (0 in functional mode, 1 in shift), so the timer
computes no slew on its tree, and repair was free to shrink its drivers. The
sign-off command judges the slew of those nets all the same.

A plain ``repair_design`` after the timing repair, and then one with
``-case_ports``, changed nothing (16 pins over, worst 0.4126 ns), for the same
reason. The clock tree and route stages now lift the case analysis on
``scan_en`` around a final ``repair_design`` and set it again afterwards. The
clock tree stage then found 3 slew violations and repaired them, and
``signoff run --only electrical,placement,slack`` passed::

    PASS  electrical   13 of 13 items passed, 209 s

=============================  ==========  ==========
figure (SS, routed)            before      after
=============================  ==========  ==========
pins over the slew limit       24          0
setup WNS, func (ps)           +85.1       +83.7
hold WNS, FF (ps)              +12.5       +12.2
latest sink, late-derated      326.5       326.5
hold buffers, share of area    8.39%       8.39%
standard cells                 46,282      46,327
=============================  ==========  ==========

The flow's own reports do not show slew on nets held constant by case
analysis, so only sign-off's electrical check guards those nets. The earlier
layouts passed it because repair happened to leave the stitched sizes.
