# Scan shift mode of the wide-memory level (ps, fF)

# Core period, which bounds the reset pins here too: a speed grade's own file sets it
if {![info exists core_period]} {
    set core_period 1000
}

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode on: every clock mux passes scan_clk, so the three trees shift together
set_case_analysis 1 [get_ports test_mode]
# Scan enable on: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Functional clocks still: the hub's PLL and the PHYs are held while the chains shift
set_case_analysis 0 [get_ports {core_clk lnk0_clk lnk1_clk}]

source constraints/mayenne_wide_common.sdc
source /opt/signoff/sdc.tcl

# Scan chains, against the scan clock pin
set_input_delay -clock scan_clk -max 2000 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 2000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0 [get_ports {scan_out[*]}]

# Functional pins, held by the tester while it shifts and timed like the scan pins, but
# against the mean arrival of scan_clk at the registers. A speed grade may take the
# inputs as held instead (functional_inputs_held) and bound them in its own file.
set scan_outside [at_mean_arrival scan_clk]
if {![info exists functional_inputs_held]} {
    set_input_delay {*}$scan_outside -max 2000 [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]
    set_input_delay {*}$scan_outside -min 0 [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]
}
set_output_delay {*}$scan_outside -max 2000 [get_ports {ing_ready rsp_valid rsp_data[*] tx0_* tx1_* phy0_rate_req phy0_rate[*] phy0_lane_count[*] phy0_ffe_preset[*] phy1_rate_req phy1_rate[*] phy1_lane_count[*] phy1_ffe_preset[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {ing_ready rsp_valid rsp_data[*] tx0_* tx1_* phy0_rate_req phy0_rate[*] phy0_lane_count[*] phy0_ffe_preset[*] phy1_rate_req phy1_rate[*] phy1_lane_count[*] phy1_ffe_preset[*]}]

# Resets: asynchronous assertion into the reset synchronizers, whose outputs test mode holds released
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n lnk0_rst_n lnk1_rst_n}]
# Resets: asynchronous, no hold relation
set_false_path -hold -from [get_ports {core_rst_n lnk0_rst_n lnk1_rst_n}]
