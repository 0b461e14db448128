# PORT DELAYS ON THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now.
set scripts [file dirname [info script]]
estimate_parasitics -placement
source $scripts/clock_report.tcl
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_tree_built.rpt
source $scripts/slice_clock_delay.tcl

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_tree.rpt

# SETUP AND HOLD REPAIR
set_dont_use $::env(DONT_USE_CELLS)
source $scripts/../scripts/delay_cells.tcl
repair_timing_helper -setup
with_delay_cells { repair_timing_helper -hold }
detailed_placement
check_placement
estimate_parasitics -placement

# Repair moves the registers' clock arrivals, so the port delays' reference register is
# taken again from the repaired tree for the stages that follow.
source $::env(TOP_SDC_FILE)
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt
