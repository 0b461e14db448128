# ONE CORNER
set ::liberty_corners $::env(CORNER)
set ::liberty_macros srams
source [file dirname [file normalize [info script]]]/../scripts/read_libraries.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]

# ARRIVAL AT EACH SINK
# Every clock pin of a register, clock gate or macro, with its latest and earliest rising
# arrival.
set report [open $::env(OUT_ARRIVALS) w]
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $report [format "%s %s %.3f %.3f" $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $report

# THROUGH THE SPARES USED
# The worst setup and hold slack through each spare's output, and the spare flop's data
# input.
if { [info exists ::env(OUT_SPARES)] } {
  set report [open $::env(OUT_SPARES) w]
  set worst_setup 1e9
  set worst_hold 1e9
  set list [open $::env(SPARES)]
  foreach line [split [read $list] "\n"] {
    if { $line == "" } {
      continue
    }
    set inst [$block findInst [lindex $line 0]]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { !([$iterm isOutputSignal] || $pin_name == "D") || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins [lindex $line 0]/$pin_name]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      puts $report [format "%-22s %-3s %-18s setup %8.1f hold %8.1f" [lindex $line 0] $pin_name [lindex $line 2] $setup $hold]
    }
  }
  close $list
  puts $report [format "%s worst through the spares: setup %.1f, hold %.1f" $::env(CORNER) $worst_setup $worst_hold]
  close $report
}
