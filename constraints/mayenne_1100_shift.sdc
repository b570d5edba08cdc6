# Scan shift mode of the 1.1 GHz grade: the block's shift constraints, with the reset pins
# bounded by the grade's core period
set core_period 909
source constraints/mayenne_shift.sdc
