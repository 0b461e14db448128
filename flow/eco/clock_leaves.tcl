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

# LEAVES OF THE NEW REGISTERS
# The slowest transition at any sink of each new leaf and of the frozen leaf beside it,
# and its latest and earliest arrival. The frozen slice holds only the frozen one.
proc report_leaf { report net } {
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
    utl::error ECO 502 "leaf [$net getName] has no sinks"
  }
  puts $report [format "%s %-28s sinks %3d slew %5.1f arrival %6.1f to %6.1f" $::corner [$net getName] $sinks $slew \
    $earliest $latest]
}

set report [open $::env(OUT_REPORT) w]
set leaves [open $::env(LEAVES)]
foreach line [split [read $leaves] "\n"] {
  if { $line == "" } {
    continue
  }
  set nets {}
  foreach name [lrange $line 0 1] {
    if { [$block findNet $name] != "NULL" } {
      lappend nets [$block findNet $name]
    }
  }
  if { $nets == {} } {
    utl::error ECO 501 "no leaf net of '$line'"
  }
  foreach net $nets {
    report_leaf $report $net
  }
}
close $leaves
close $report
