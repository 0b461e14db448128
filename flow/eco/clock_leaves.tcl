# ONE CORNER
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros srams
source [file dirname [info script]]/../scripts/read_libraries.tcl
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
