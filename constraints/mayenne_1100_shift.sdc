# Scan shift mode of the 1.1 GHz grade: the block's shift constraints, with the reset pins
# bounded by the grade's core period
set core_period 909
source constraints/mayenne_shift.sdc

# Functional inputs: while the chains shift the tester holds them, and scan_en keeps every
# scan flop on its scan input, so none of them is captured in this mode. Their only
# endpoints here are scan flop D pins, and the scan shift simulation changes them at random
# around every shift edge with every chain still shifting true. Without this, shift-mode
# hold repair put two or three delay cells on each ingress data input, which then cost the
# functional setup of those inputs about 200 ps at SS.
set_false_path -hold -from [get_ports {ing_valid ing_tag[*] ing_data[*] rsp_ready phy0_lock phy0_switch_done phy1_lock phy1_switch_done}]
