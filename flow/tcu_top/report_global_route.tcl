# REPAIR
# The flow's own repair at this step is skipped, and the slice's repair script runs here.
source [file dirname [info script]]/../scripts/grt_repair.tcl

# TIMING AT GLOBAL ROUTE
# Worst setup and hold over both corners on the global routes, before detailed routing.
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
