# ONE CORNER
# The top with the slice view of the same corner, in a session of its own.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros [list $::env(SLICE_VIEWS)/tcu_slice_CORNER.lib]
source [file dirname [info script]]/../scripts/read_libraries.tcl
read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# TIMING
set report [open $out/timing_$corner.rpt w]
puts $report [format "%s setup wns %.1f hold wns %.1f" $corner [worst_slack -max] [worst_slack -min]]

# HOLD AT THE SLICE INPUTS
# Every slice input pin that misses hold, with its slack, for the repair of the top.
set misses [open $out/slice_hold_$corner.txt w]
set count 0
set worst 1e9
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if { $slack == "" || $slack == "INF" || abs($slack) > 1e20 } {
      continue
    }
    incr count
    set worst [expr {min($worst, $slack)}]
    if { $slack < $::env(TOP_HOLD_TARGET) } {
      puts $misses [format "%s %.2f" [get_full_name $pin] $slack]
    }
  }
}
close $misses
if { $count == 0 } {
  utl::error ECO 601 "no timed slice input pins"
}
puts $report [format "%s slice inputs %d worst hold %.1f" $corner $count $worst]
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $out/hold_paths_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends_$corner.rpt
