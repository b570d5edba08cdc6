# Fault case for the tree stage: the grade's settings with the budget on the latest sink
# after the tree lowered to the routed insertion limit, which no tree of the grade's
# placement meets before routing
source flow/mayenne_1100_settings.tcl
set tree_latest_budget 350.0
