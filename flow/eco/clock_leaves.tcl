# ONE CORNER
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(IN_ODB)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LEAVES THAT TOOK NEW REGISTERS
# The slowest transition at any sink of each leaf, and its latest and earliest arrival.
set report [open $::env(OUT_REPORT) w]
set leaves [open $::env(LEAVES)]
foreach line [split [read $leaves] "\n"] {
  if { $line == "" } {
    continue
  }
  set name [lindex $line 0]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error ECO 501 "no leaf net $name"
  }
  set sinks 0
  set slew 0.0
  set latest 0.0
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sinks
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  if { $sinks == 0 } {
    utl::error ECO 502 "leaf $name has no sinks"
  }
  puts $report [format "%s %-28s sinks %3d slew %5.1f arrival %6.1f to %6.1f" $corner $name $sinks $slew $earliest $latest]
}
close $leaves
close $report
