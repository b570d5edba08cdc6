# Power recovery level: settings that differ from the block's

# Each SRAM's clock gate takes the place of the BUFx12f that the block hangs beside the
# nearest ungated leaf buffer, so the gated branch keeps the block's number of stages. An
# ICGx8DC drives the macro pin and its wire; with ICGx4 the SRAM clock pins came about
# 20 ps later at the slow corner.
set sram_clock_gates 1
set sram_clock_gate_cell ICGx8DC_ASAP7_75t_L
