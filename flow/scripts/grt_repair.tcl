# REFERENCE ON THE REPAIRED TREE
# The global route repair counts the port delays from a register chosen at the mean
# arrival before it, and its own hold buffers and sizes move that mean. In a first build
# the chosen register ended 35 ps late, so the input hold looked 35 ps better than it was.
# The constraints are read again and repair runs once more against them.
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reference.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
