# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree is built, before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
source flow/buffer_chains.tcl
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source flow/connect_supplies.tcl
