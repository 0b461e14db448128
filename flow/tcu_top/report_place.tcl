# TIMING AT THE SLOW CORNER
# Placement parasitics, the derates and uncertainty of the flow's constraints, and the
# slices by their slow-corner view. Paths through a slice pin rest on that view.
set ::liberty_corners SS
set ::liberty_macros [list $::env(SLICE_LIB)]
source [file dirname [info script]]/../scripts/read_libraries.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(OUT_DIR)/timing.rpt w]
puts $report "setup at SS after placement, ideal clocks, estimate on the slice abstract"
foreach clock {core_clk ring_clk} {
  set slacks [lmap path [find_timing_paths -path_delay max -to [get_clocks $clock]] { get_property $path slack }]
  if { $slacks == {} } {
    utl::error FLW 851 "no timed path ends at $clock"
  }
  puts $report [format "worst slack to %-8s %8.1f ps" $clock [tcl::mathfunc::min {*}$slacks]]
}
close $report
report_worst_slack -max -digits 1 >> $::env(OUT_DIR)/timing.rpt
report_tns -digits 1 >> $::env(OUT_DIR)/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(OUT_DIR)/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(OUT_DIR)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/electrical.rpt

# FLOORPLAN
# The spine's row area, the cell area on it, and where the drain engine and the ring
# master landed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}

set cell_area 0.0
set counts [dict create cell 0 spare 0 tap 0 slice 0]
set vt_counts [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict incr counts slice
    continue
  }
  if { [$master getType] == "CORE_WELLTAP" } {
    dict incr counts tap
    continue
  }
  dict incr counts cell
  if { [string match spare_g* [$inst getName]] } {
    dict incr counts spare
  }
  dict incr vt_counts [regsub {.*_ASAP7_75t_} [$master getName] ""]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if { [regexp {^(u_drain_engine|u_regs)\.} [$inst getName] -> group] } {
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

set report [open $::env(OUT_DIR)/floorplan.rpt w]
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $report [format "%-10s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts $report [format "spine rows %.1f um2, cells %.1f um2, utilization %.1f%%" \
  [expr {$rows / $area_unit}] [expr {$cell_area / $area_unit}] [expr {100.0 * $cell_area / $rows}]]
dict for {group ys} $groups {
  set ys [lsort -integer $ys]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set high [lindex $ys [expr {int(0.9 * ([llength $ys] - 1))}]]
  puts $report [format "%-15s %5d registers, median y %.1f um, 90%% below %.1f um" $group [llength $ys] \
    [expr {$median / double($dbu)}] [expr {$high / double($dbu)}]]
}
close $report

set report [open $::env(OUT_DIR)/cells.rpt w]
puts $report "cells [dict get $counts cell] function [expr {[dict get $counts cell] - [dict get $counts spare]}] spares [dict get $counts spare] taps [dict get $counts tap] slices [dict get $counts slice]"
dict for {vt count} $vt_counts {
  puts $report [format "threshold %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / [dict get $counts cell]}]]
}
close $report
