SRAM clocks on the register tree
================================

The eight SRAM clock pins are taken off the core clock net before the tree is
built and joined to the register tree afterwards, so that they are balanced to
the flops. In the first clock tree run (cts-leaf) each pin was joined to the
nearest ungated leaf net of the tree. Both runs started from the same placement
of the working tree after commit ``746ff10``, before the scan chains were
stitched.

Cause
-----

The SRAM clock pin loads 25 fF, as much as about fifty flop clock pins, and a
leaf of the tree already drives up to 64 pins. Two SRAMs of channel 3 also
landed on the same leaf. The leaves that took an SRAM slowed down, and the SRAMs
were clocked about 100 ps after the flops beside them, which moved the hold of
every SRAM input by that much and made the SRAM the latest sink of the tree::

    Clock core_clk
      378.9 source latency u_channel3.u_bank_odd.u_macro/clk ^
     -281.2 target latency u_channel3.capture_odd[58]$_DFF_P_/CLK ^
       85.3 setup skew

Fix
---

Each SRAM clock pin now gets a buffer of its own, of the same cell as the
nearest ungated leaf buffer, placed beside it and fed from the net that feeds
that leaf. Its path has the same number of stages as the flops' paths, and the
buffer drives the SRAM pin alone. The stage prints the SRAM clocks' mean
arrival against the mean of all ``core_clk`` registers.

Results
-------

Both runs repair setup and hold at both corners with a 10 ps margin, at the
slow corner with estimated parasitics.

==========================  ===============  ================
figure                      cts-leaf         cts-sram
==========================  ===============  ================
SRAM clocks against mean    about +100 ps    +9.5 ps (FF +5.5)
core setup skew             85.3 ps          67.4 ps
setup WNS (SS)              +18.3 ps         +11.6 ps
hold WNS (SS, FF)           +32.6, +13.5 ps  +32.9, +13.3 ps
hold buffers                3,857            3,343
hold buffer area            329.5 um2        288.7 um2
cells after repair          41,607           41,088
==========================  ===============  ================

The hold buffers fell by 514. Setup is 7 ps lower because the SRAMs are no
longer clocked late, which had given the address paths that much extra time.
The worst setup path is now the read decision into the SRAM address pins, and
two hold buffers on the address net take about 75 ps of it::

    u_pacing.u_pace.g_stream[3].share_active[0]$_DFFE_PP_/CLK  345.7
    ...
    hold7832/Y (BUFx2_ASAP7_75t_R)                              1192.6
    hold7833/Y (BUFx2_ASAP7_75t_R)                              1235.6
    u_channel3.u_bank_even.u_macro/addr_in[2]                   1236.1
    slack (MET)                                                   11.6

The SRAM clocks still arrive about 10 ps after the mean at the slow corner,
within the 15 ps that the plan allows a scheduled offset. The 25 fF pin on a
single buffer has a slower edge than a full leaf, and that is what remains.
