# LIBRARIES BY CORNER
# Each corner has the kit's libraries of its own and the slice view of that corner.
set ::liberty_corners {slow SS fast FF}
set ::liberty_macros [list $::env(SLICE_VIEWS)/tcu_slice_CORNER.lib]
source [file dirname [info script]]/../scripts/read_libraries.tcl

# DESIGN AND PARASITICS
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(OUT_DIR)/tcu_top.spef
    read_spef $::env(OUT_DIR)/tcu_top.spef
  }
}

# TIMING BY CORNER
set report [open $::env(OUT_DIR)/timing.rpt w]
puts $report "timing on $::env(PARASITICS) parasitics, slices by their views"
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000 -slack_max 1e9]
    set slacks [lmap path $paths { get_property $path slack }]
    if { $slacks == {} } {
      utl::error FLW 883 "no $label paths at $corner"
    }
    set negative [lmap slack $slacks { expr {$slack < 0 ? $slack : 0} }]
    set failing [llength [lsearch -all -exact -not $negative 0]]
    puts $report [format "%-5s %-5s worst %8.1f ps  total negative %9.1f ps  failing ends %d" \
      $corner $label [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$negative] $failing]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $::env(OUT_DIR)/setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(OUT_DIR)/hold_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $::env(OUT_DIR)/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} > $::env(OUT_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/electrical.rpt

source [file join [file dirname [info script]] clock_report.tcl]
report_clock_arrivals $::env(OUT_DIR)/clock_tree.rpt
