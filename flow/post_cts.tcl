# Constraints again on the built tree, then timing repair

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(UMQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
