# Scan shift mode of the clock-gate case, as in constraints/mayenne_shift.sdc (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode on, scan enable on, functional clock still
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports core_clk]

# Drivers, loads and derates of constraints/mayenne_common.sdc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports scan_out]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan pins
set_input_delay -clock scan_clk -max 2000 [get_ports scan_in]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in]
set_output_delay -clock scan_clk -max 2000 [get_ports scan_out]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out]

# Functional pins, held by the tester while it shifts, against scan_clk at a register as
# the block's at_mean_arrival gives it
set_input_delay -clock scan_clk -reference_pin [get_pins open_flop/CLK] -max 2000 [get_ports {gate_en din}]
set_input_delay -clock scan_clk -reference_pin [get_pins open_flop/CLK] -min 0 [get_ports {gate_en din}]
