# Functional mode of the wide-memory level (ps, fF)

# Core period: a speed grade's own file sets it before it reads this one
if {![info exists core_period]} {
    set core_period 1000
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lnk0_clk -period 3300 [get_ports lnk0_clk]
create_clock -name lnk1_clk -period 3300 [get_ports lnk1_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks {lnk0_clk lnk1_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lnk0_clk lnk1_clk}]

# Test mode off: each clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Scan enable off: every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]
# Scan clock still: the test controller drives it only in shift mode
set_case_analysis 0 [get_ports scan_clk]
# Scan inputs held: only the scan input of each chain's first flop reads them, and
# scan_en keeps that one off
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/mayenne_wide_common.sdc
source /opt/signoff/sdc.tcl

# Ingress and response, against the mean arrival of core_clk at the registers
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready}]
set_output_delay {*}$core_outside -max 450 [get_ports {ing_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing_ready rsp_valid rsp_data[*]}]

# Lanes, against the link clock pins
set_output_delay -clock lnk0_clk -max 1300 [get_ports {tx0_*}]
set_output_delay -clock lnk0_clk -min 0 [get_ports {tx0_*}]
set_output_delay -clock lnk1_clk -max 1300 [get_ports {tx1_*}]
set_output_delay -clock lnk1_clk -min 0 [get_ports {tx1_*}]

# PHY control: the PHY synchronizes phyN_rate_req and samples rate, lane count and
# presets only after it has seen the request, which takes at least two of its clocks.
# Request and data are bounded alike so that the data settle long before that.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {phy0_rate_req phy0_rate[*] phy0_lane_count[*] phy0_ffe_preset[*] phy1_rate_req phy1_rate[*] phy1_lane_count[*] phy1_ffe_preset[*]}]
# PHY control: held data, so no hold check against the PHY's clock
set_false_path -hold -to [get_ports {phy0_rate_req phy0_rate[*] phy0_lane_count[*] phy0_ffe_preset[*] phy1_rate_req phy1_rate[*] phy1_lane_count[*] phy1_ffe_preset[*]}]

# PHY status: lock and switch done are asynchronous and enter two-flop synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports {phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]
# PHY status: asynchronous, no hold relation
set_false_path -hold -from [get_ports {phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]

# Resets: asserted asynchronously into the reset synchronizers, released on their clocks
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n lnk0_rst_n lnk1_rst_n}]
# Resets: asynchronous, no hold relation
set_false_path -hold -from [get_ports {core_rst_n lnk0_rst_n lnk1_rst_n}]

# Scan output: the last flop of a chain drives it, but nothing outside observes it in
# this mode, so it is only bounded
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Scan output: not observed, no hold relation
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossing FIFO write pointers: Gray code from core_clk into the link synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_framer*.u_fifo.u_write_sync.stage1*/D}]
# Crossing FIFO write pointers: one bit changes per step, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_framer*.u_fifo.u_write_sync.stage1*/D}]

# Crossing FIFO read pointers: Gray code from each link clock into core synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {lnk0_clk lnk1_clk}] -to [get_pins {u_framer*.u_fifo.u_read_sync.stage1*/D}]
# Crossing FIFO read pointers: one bit changes per step, so no hold relation
set_false_path -hold -from [get_clocks {lnk0_clk lnk1_clk}] -to [get_pins {u_framer*.u_fifo.u_read_sync.stage1*/D}]

# Crossing FIFO storage: an entry is written on core_clk and passes the link side's read
# mux only once the synchronized write pointer shows it, two link cycles or more later
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_framer0.u_fifo.g_entry*}] -to [get_clocks lnk0_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_framer1.u_fifo.g_entry*}] -to [get_clocks lnk1_clk]
# Crossing FIFO storage: held while the link reads it, so no hold relation
set_false_path -hold -from [get_cells {u_framer0.u_fifo.g_entry*}] -to [get_clocks lnk0_clk]
set_false_path -hold -from [get_cells {u_framer1.u_fifo.g_entry*}] -to [get_clocks lnk1_clk]

# Mode handshake: the request into the link domain and the acknowledge back, each through a synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_framer*.u_handshake.u_request_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {lnk0_clk lnk1_clk}] -to [get_pins {u_framer*.u_handshake.u_ack_sync.stage1*/D}]
# Mode handshake: four-phase, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_framer*.u_handshake.u_request_sync.stage1*/D}]
set_false_path -hold -from [get_clocks {lnk0_clk lnk1_clk}] -to [get_pins {u_framer*.u_handshake.u_ack_sync.stage1*/D}]

# Mode handshake: mode, lanes and CDS count are held on core_clk while the request is up
# and taken on the link clock on the synchronized request's rising edge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_framer*.u_handshake.next_mode*/D u_framer*.u_handshake.next_lanes*/D u_framer*.u_handshake.cds_left*/D}]
# Mode handshake: held data, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_framer*.u_handshake.next_mode*/D u_framer*.u_handshake.next_lanes*/D u_framer*.u_handshake.cds_left*/D}]
