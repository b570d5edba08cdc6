# Functional mode of the 1.1 GHz grade of the wide-memory level: release 1.6's constraints
# at a 909 ps core period. The crossing and asynchronous-pin bounds follow the period, as
# they are one core cycle.
set core_period 909
source constraints/mayenne_wide_func.sdc
