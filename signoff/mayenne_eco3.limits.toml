# Mayenne-LTC, release 1.7 (1.1 GHz grade of release 1.6, four 256x256 SRAMs) with the port
# reset and lock-loss repairs: release 1.7's limits, with core_clk at 909 ps (same function as
# specified, same ports, pin places, outline, corners, uncertainties and port budgets)

kind = "block"
kit = "asap7"

# The estimate of release 1.6, restated at its first synthesis, is about 43,100 cells as placed;
# this is a ceiling of twice that.
cells = 86200

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The specification counts each 256x128 SRAM at 4 mW at full activity. A 256x256 SRAM moves
# twice the bits in an access, so each counts at 8 mW: the four hold what the eight held.
macro_mw = { fakeram7_256x256 = 8.0 }

[timing]
# A crossing or asynchronous-input bound is at most one core period of this grade
max_delay_ns = 0.909

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lnk0_clk", "lnk1_clk"]
modes = ["func"]
period_ns = 3.3
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Port budgets

[[timing.port]]
name = ["ing_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func"]
output_ns = [0.0, 1.3]
against = "pin"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput

[[goal]]
figure = "bench_stream_gbps"
min = 120.0

# Outline of the compact derivative, kept by the derivative on the wider SRAMs

[[goal]]
figure = "die_area_um2"
max = 28000.0
