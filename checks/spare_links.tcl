# SPARE FLOP CHAIN LINKS
# Hold in shift mode at one corner on the level's own extraction, on the link into each
# spare flop's scan input and on the link out of it, which its QN launches. The check
# fails on a link below zero, on a spare flop without both links and on none found.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros $::env(LIBERTY_MACROS)
source [file dirname [info script]]/../flow/scripts/read_libraries.tcl
read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A test case may add a hold margin, to show that the check stops a short link.
if { [info exists ::env(LINK_EDITS)] } {
  source $::env(LINK_EDITS)
}

proc hold_slack { args } {
  set paths [find_timing_paths -path_delay min {*}$args]
  if { $paths == {} } {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set failures {}
set report [open $::env(OUT_REPORT) w]
puts $report [format "%-24s %12s %12s" flop in_ps out_ps]
set flops [get_cells -quiet spare_g*_flop_*]
if { [llength $flops] == 0 } {
  lappend failures "no spare flops"
}
set worst ""
foreach flop $flops {
  set name [get_full_name $flop]
  set in [hold_slack -to [get_pins $name/SI]]
  set out [hold_slack -from [get_pins $name/CLK]]
  puts $report [format "%-24s %12s %12s" $name $in $out]
  foreach slack [list $in $out] side {in out} {
    if { $slack == "" } {
      lappend failures "$name has no timed link $side"
    } else {
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        lappend failures "$name misses hold on its link $side by [expr {-$slack}] ps"
      }
    }
  }
}
puts $report "$corner shift hold at the spare links: [llength $flops] flops, worst $worst ps"
foreach failure $failures {
  puts $report "MISS $failure"
}
puts $report "[llength $failures] failures"
close $report
if { $failures != {} } {
  utl::error CHK 301 "spare links: [llength $failures] failures, the first: [lindex $failures 0]"
}
