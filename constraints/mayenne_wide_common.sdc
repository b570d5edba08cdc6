# Drivers, loads and derates common to both modes of the wide-memory level (ps, fF)

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {tx0_* tx1_*}]
set_load 5 [get_ports {ing_ready rsp_valid rsp_data[*] phy0_rate_req phy0_rate[*] phy0_lane_count[*] phy0_ffe_preset[*] phy1_rate_req phy1_rate[*] phy1_lane_count[*] phy1_ffe_preset[*] scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
