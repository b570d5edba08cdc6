# Scan shift mode of the 1.1 GHz grade: the block's shift constraints, with the reset pins
# bounded by the grade's core period
set core_period 909
set functional_inputs_held 1
source constraints/mayenne_shift.sdc

# Functional inputs: the tester holds them while the chains shift, and scan_en keeps every
# scan flop on its scan input, so none of them is captured in this mode. They are bounded
# like asynchronous pins, by one core period, with no hold relation to scan_clk. Their only
# endpoints here are scan flop D pins, and the scan shift simulation changes them at random
# around every shift edge with every chain still shifting true. Timed against scan_clk with
# a minimum delay of 0, shift-mode hold repair put two or three delay cells on each ingress
# data input, which then cost those inputs about 200 ps of functional setup at SS.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]
# Functional inputs: held, no hold relation
set_false_path -hold -from [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]
