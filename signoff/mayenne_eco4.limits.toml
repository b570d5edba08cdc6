# Mayenne-LTC, release 1.5 (metal-only change of the compact derivative at 1.0 GHz, eight
# 256x128 SRAMs) with the port reset and lock-loss repairs: release 1.5's limits (same function
# as specified, same ports, pin places, outline, corners, uncertainties and port budgets)

kind = "block"
kit = "asap7"

# The first size estimate was about 52,000 cells as placed; this is a ceiling of twice that.
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[timing]
max_delay_ns = 1.0

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# Outline of the compact derivative, kept by the metal-only change

[[goal]]
figure = "die_area_um2"
max = 28000.0
