Shift hold behind the clock gates
=================================

Design review R21 had it that in shift mode, with ``scan_en`` held at 1, the timer
drops every check behind a clock gate, so that the hops through the 204 gated
branches of release 1.3 would be timed only in the functional scenes. The cause
was never shown. We took it apart on a small case and then counted the hops on
the routed databases.

The small case (``tests/cases/shift_hold_gate.v`` and ``.sdc``, run by ``make
shift-hold-gate``) has the block's test clock mux, one ICGx4DC and three scan
flops: one ahead of the gate, one behind it and one after that, on a scan chain.
It is timed at FF under the shift constraints as they stand (the first row) and
five variants of them: ``scan_en`` left free, ``SE`` of the gate alone held at 1,
``scan_en`` set to logic one, the gate's enable held low, and both enables held
low. ``make shift-hold-gate`` prints the hold slack at every scan and data input,
in ps, and "none" where no hold check is left::

    variant            ENA  SE  GCLK gated_CLK   open_flop/SI    open_flop/D  gated_flop/SI   gated_flop/D   last_flop/SI    last_flop/D
    shift              X    1   X    scan_clk           -64.4          -25.7           12.7          -27.5           21.5          -25.7
    scan_en_free       X    X   X    scan_clk           -64.4          -25.7           12.7          -27.5           21.5          -25.7
    gate_se_only       X    1   X    scan_clk           -64.4          -25.7           12.7          -27.5           21.5          -25.7
    scan_en_logic_one  X    1   X    scan_clk           -64.4          -25.7           12.7          -27.5           21.5          -25.7
    enable_low         0    1   X    scan_clk           -64.4          -25.7           12.7          -27.5           21.5          -25.7
    gate_off           0    0   0    none               -64.4          -25.7           none           none           none          -25.7

Every variant but the last keeps the hold check behind the gate. The kit's ICG
gives ``GCLK`` only as ``CLK & IQ``, with ``IQ`` from its latch's state table, so
the timer has no logic function for ``GCLK`` and never takes it as a constant.
``scan_en`` at 1 turns off one of the three ``CLK`` to ``GCLK`` arcs, the one
conditioned on ``!ENA*!SE``, and leaves the other two. Only with both enables at
0 does the clock stop at the gate, and shift never has that state. The negative
slacks are those of a case without hold buffers and do not depend on the gate.

On the routed databases (``make lp-gated-scan-hops``, ``make
compact-gated-scan-hops``) every sink behind a gate is reached by ``scan_clk`` in
shift mode, and every scan input behind a gate is timed in both modes:

=============================================  ==============  ==============
figure (FF, extracted)                         release 1.3     compact
=============================================  ==============  ==============
scan hops with a gated end                     6,406 / 10,730  6,207 / 10,730
worst hold on their scan inputs, func / shift  +12.2 / +12.2   +13.7 / +13.7
worst hold at the inputs of the gated SRAMs    +18.7 ps        +17.4 ps
=============================================  ==============  ==============

R21 now says that shift hold behind the gates is timed, in every release that has
the gates. Both scripts stop with an error on a missing input, an unparsed chain
line or a chain whose flops are not joined from QN to SI, which was seen on a
missing chain file and on a chain file with two flops swapped. The slow corner was
not run here.
