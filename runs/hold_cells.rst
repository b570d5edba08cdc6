Delay cells for hold repair
===========================

The flow's dont_use list (``*xp*_ASAP7*`` among others) keeps weak cells out of
synthesis and repair, and it also bars the kit's hold delay cells
(``HB1xp67`` to ``HB4xp67``), so hold repair used BUFx2 and BUFx4. One A/B run
decided whether to let hold repair alone use the RVT delay cells. Both runs
start from the same stitched placement with the integrated clock gates and the
core mux at the centre, and differ only in the hold repair of the clock tree and
global route stages (``unset_dont_use`` on the delay cells around
``repair_timing -hold``, then ``set_dont_use`` again).

=======================================  ==============  ==============
figure (routed, extracted)               buffers only    delay cells
=======================================  ==============  ==============
run                                      icg-mux-centre  icg-hb
hold cells after the clock tree stage    8,055           5,107
hold-cell area after that stage (um2)    644.0           347.8
hold cells in the routed block           9,328           6,814
hold-cell share of cell area             10.02%          6.19%
setup WNS, func, SS (ps)                 +54.1           +73.0
hold WNS, func, FF (ps)                  +11.9           +14.2
hold WNS, shift, FF (ps)                 +11.9           +11.6
standard cells                           47,045          44,531
=======================================  ==============  ==============

The delay cells take a third fewer hold cells and 41% less area, and setup and
the functional FF hold are better too. Shift hold at FF is 0.3 ps lower, within
what repair moves from run to run. Without them the run also failed the
hold-buffer limit (10.02% against 10%). The delay cells are kept for hold
repair alone; setup repair and synthesis still do without them.

The release build uses them with the core mux beside its pin: 8,723 hold cells,
628.8 um2, 8.55% (*Clock gates and insertion delay*).
