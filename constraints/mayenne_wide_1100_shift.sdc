# Scan shift mode of the 1.1 GHz grade of the wide-memory level: release 1.6's shift
# constraints, with the reset pins bounded by the grade's core period
set core_period 909
source constraints/mayenne_wide_shift.sdc
