# Compact derivative: release 1.3's settings on a smaller outline
source flow/mayenne_lp_settings.tcl

# Outline: 536 rows and 3,468 sites give a core of 187.272 x 144.720 um and a die of
# 189.432 x 146.880 um (27,824 um2, 1.29:1), the largest at that ratio under 28,000 um2
# whose row count keeps the SRAM pins on their M4 grid.
set core_rows 536
set core_sites 3468

# SRAM row: eight macros of 16.72 um leave 53.512 um of the core's width, which the four
# channels share (13.378 um each, down from 14.04 um), with the row flush at both ends
set channel_width fill

# Pins keep their edges and order from the release, at new places
set pin_remap 1

# Spare cells: per cluster two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
# OAI21, an XOR2 and a scan flop, all inputs and the flop's clock on one tie low
set spare_mix {
    NAND2x1_ASAP7_75t_R 2 nand2_
    NOR2x1_ASAP7_75t_R 2 nor2_
    INVx1_ASAP7_75t_R 2 inv_
    BUFx2_ASAP7_75t_R 1 buf_
    AOI21x1_ASAP7_75t_R 1 aoi21_
    OAI21x1_ASAP7_75t_R 1 oai21_
    XOR2x2_ASAP7_75t_R 1 xor2_
    SDFHx1_ASAP7_75t_R 1 flop_
}
set spare_pitch_x 12.48
set spare_pitch_y 13.15

# Scan chains run gate by gate, so that few scan hops cross between gated branches
set scan_order_by_gate 1
