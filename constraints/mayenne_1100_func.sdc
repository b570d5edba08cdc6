# Functional mode of the 1.1 GHz grade: the block's constraints at a 909 ps core period.
# The crossing and asynchronous-pin bounds follow the period, as they are one core cycle.
set core_period 909
source constraints/mayenne_func.sdc
