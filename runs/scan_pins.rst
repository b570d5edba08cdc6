Scan pins at the chain ends
===========================

The scan pins were placed with the other pins, before any cell, so the pin
placer put 19 of the 20 ``scan_in`` pins at the east corner of the south edge
and every ``scan_out`` pin within 2 um of the middle. The chains were then cut
into strips from west to east and each strip given to the chain whose pins lay
nearest, so most chains started or ended 50 to 200 um from their pins.

The stitcher now gives the strips to the chains in number order, runs each
chain north on the west half of its strip and south on the east half, and
places its two pins on the south edge below its first and last flop, on free
M5 tracks at least 1 um apart. One A/B run judged it: both runs start from the
same global placement with the integrated clock gates, the core mux at its pin
and delay cells for hold, and differ only in the stitch stage.

=======================================  ==============  ==============
figure                                   pins first      pins at ends
=======================================  ==============  ==============
run                                      scan-pins-old   icg-core-mux
stitched scan wire, Manhattan (um)       21,873          19,984
routed wire of scan nets (um)            59,165          59,795
hold cells on scan inputs                5,579           5,547
hold-cell area on scan inputs (um2)      332.4           331.0
hold cells in the block                  8,745           8,723
setup WNS, func, SS (ps)                 +56.6           +65.5
hold WNS, worst mode, FF (ps)            +9.9            +9.6
global route overflow                    0               0
router DRC violations                    0               0
=======================================  ==============  ==============

The scan wire measured at stitching falls by 9%, but the routed scan nets
(the chain hops and the hold cells on them, found from each scan input back
through its hold cells) hardly change, and neither does the hold repair. The
chain bodies set the scan wiring, not the ends: a strip of 567 flops is about
12 um wide and the height of the core, and its serpentine alone is about
800 um. The new placement is kept because both ends of every chain now lie at
its pins, which the top's test routing sees.

Most hold cells on scan inputs (4,493 of 5,547) sit in front of FIFO entry
flops. The same bit of the seven entries lies side by side, so the chain hops
from entry to entry, and each entry has its own clock gate and gate subtree.
A hop between two subtrees carries the on-chip variation of both, about
20 ps at FF. Ordering each strip by clock gate would keep hops in one subtree,
at the cost of one pass over the strip per gate. That was not tried.

In release 1.0 as built, 4,376 of the 5,432 hold cells on scan inputs sit before FIFO
entry flops. Releases 1.1 to 1.3 keep these chains, and only release 1.4 orders its
chains by clock gate (``runs/compact.rst``).
