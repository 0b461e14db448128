# KIT AND MACRO LEFS
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
  fakeram_256x128 fakeram_256x64} {
  read_lef $lef_dir/$lef.lef
}

# The violations of a router's report, none if it has not been written
proc report_violations { path } {
  if { ![file exists $path] } {
    return 0
  }
  set report [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
