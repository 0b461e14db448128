# TIMING AT THE SLOW CORNER
# Placement parasitics, with the derates and uncertainty of the flow's constraints.
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [info script]]/read_libraries.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $::env(OUT_DIR)/timing.rpt
report_tns -digits 1 >> $::env(OUT_DIR)/timing.rpt
report_worst_slack -min -digits 1 >> $::env(OUT_DIR)/timing.rpt

# CELLS
set block [ord::get_db_block]
set counts [dict create cell 0 spare 0 tap 0 macro 0]
set vt_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict incr counts macro
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    dict incr counts tap
  } else {
    dict incr counts cell
    if { [string match spare_g* [$inst getName]] } {
      dict incr counts spare
    }
    dict incr vt_counts [regsub {.*_ASAP7_75t_} [$master getName] ""]
  }
}
set report [open $::env(OUT_DIR)/cells.rpt w]
puts $report "cells [dict get $counts cell] function [expr {[dict get $counts cell] - [dict get $counts spare]}] spares [dict get $counts spare] taps [dict get $counts tap] macros [dict get $counts macro]"
dict for {vt count} $vt_counts {
  puts $report [format "threshold %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / [dict get $counts cell]}]]
}
close $report

report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT_DIR)/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(OUT_DIR)/setup_paths.rpt
