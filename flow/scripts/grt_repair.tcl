# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR), so that hold is
# repaired here with the delay cells and setup without them.
source [file dirname [info script]]/delay_cells.tcl

# ESTIMATES
# The platform's per-layer values priced the clock nets' wires 22% above the final
# extraction, so that the tree's gated branches looked 10 ps further apart at FF than
# they end, and hold repair here added 893 delay cells of the 2,070 a slice in release 1.3.
# ESTIMATE_TCL makes the estimates foretell the extraction (clock wires within 1.3%).
if { [info exists ::env(ESTIMATE_TCL)] } {
  source $::env(ESTIMATE_TCL)
}
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# REFERENCE ON THE REPAIRED TREE
# In the slice the port delays count from a register chosen at the mean arrival, and the
# repair's own hold buffers and sizes move that mean. In a first build the chosen register
# ended 35 ps late, so the input hold looked 35 ps better than it was. The constraints
# named in GRT_REFERENCE_SDC are read again before setup and hold are repaired.
if { [info exists ::env(GRT_REFERENCE_SDC)] } {
  set ::clock_tree_built 1
  read_sdc $::env(GRT_REFERENCE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
report_worst_slack -min -digits 1

# RING INPUTS
# Where RING_INPUT_HOLD_SIDE is set, the ring inputs' hold is repaired here against that
# side in place of the constraints' own, which is set back after the repair.
set ring_in [get_ports -quiet {ring_in_data[*] ring_in_valid ring_in_sof}]
if { [info exists ::env(RING_INPUT_HOLD_SIDE)] } {
  set ring_reference [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_reference -min $::env(RING_INPUT_HOLD_SIDE) $ring_in
}

# SETUP, THEN HOLD
global_route -start_incremental
repair_timing_helper -setup
with_delay_cells { repair_timing_helper -hold }
if { [info exists ::env(RING_INPUT_HOLD_SIDE)] } {
  set_input_delay {*}$ring_reference -min 0 $ring_in
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
