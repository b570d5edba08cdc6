# Scan shift mode of release 1.8: release 1.7's shift constraints
set core_period 909
source constraints/mayenne_wide_shift.sdc
