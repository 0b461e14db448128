source [file dirname [info script]]/flat_design.tcl

set mode $::env(MODE)
set report [open $::env(OUT_DIR)/timing_${mode}_$corner.rpt w]
set misses 0

if { $::env(PARASITICS) != "extracted" } {
  puts $report "note: parasitics are $::env(PARASITICS), not extracted, so this run can't sign off flat timing"
}
if { !$::clock_tree_built } {
  puts $report "note: clocks are ideal, because a level has no clock tree yet"
}

# SETUP AND HOLD
foreach {check kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst_paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  set worst [tcl::mathfunc::min 1e30 {*}[lmap path $worst_paths { get_property $path slack }]]
  if { $worst > 1e20 } {
    puts $report "MISS $kind: no timed path"
    incr misses
    continue
  }
  set verdict [expr {[llength $paths] == 0 ? "pass" : "MISS"}]
  if { $verdict != "pass" } {
    incr misses
  }
  puts $report [format "%-4s %s %s %s: worst slack %.1f ps, %d failing endpoints" $verdict $mode $corner $kind $worst [llength $paths]]
  foreach path [lrange $paths 0 19] {
    puts $report [format "     %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# CLOCK GATING CHECKS
# Each gate's enable is timed against the gate's own clock. These checks are part of the
# paths above and are listed apart, with the worst slack of each.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] > 0 } {
  foreach {check kind} {max setup min hold} {
    set worst 1e30
    set worst_pin ""
    set untimed 0
    foreach gate $gates {
      set pin [get_pins [get_full_name $gate]/ENA]
      set slack [get_property $pin slack_$check]
      if { $slack == "" || $slack > 1e20 } {
        puts $report "MISS clock gating $kind: no timed path to [get_full_name $pin]"
        incr misses
        incr untimed
        continue
      }
      if { $slack < $worst } {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if { $worst < 0 } {
      incr misses
    }
    puts $report [format "%-4s %s %s clock gating %s: %d gates, %d untimed, worst slack %s at %s" \
      [expr {$worst >= 0 && $untimed == 0 ? "pass" : "MISS"}] $mode $corner $kind [llength $gates] $untimed \
      [expr {$worst < 1e20 ? [format "%.1f ps" $worst] : "none"}] $worst_pin]
  }
}

# SCAN PORT HOPS
if { $mode == "shift" } {
  source [file dirname [info script]]/scan_ports.tcl
  incr misses [scan_port_hops $report "$mode $corner"]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(OUT_DIR)/setup_paths_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $::env(OUT_DIR)/hold_paths_${mode}_$corner.rpt

# REGISTERS WITHOUT A CLOCK
# A register that no clock reaches is in none of the paths above. One that a clock reaches
# once the mode's case analysis is lifted from every input is a miss. This comes last,
# because the design stays without its case analysis.
proc unclocked_registers {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival < -1e20 } {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
set registers [llength [all_registers -clock_pins]]
set in_mode [unclocked_registers]
foreach port [all_inputs] {
  unset_case_analysis $port
}
set lifted [unclocked_registers]
set cut [lmap pin $in_mode { expr {$pin in $lifted ? [continue] : $pin} }]
if { $registers == 0 } {
  puts $report "MISS $mode $corner registers: none found"
  incr misses
} elseif { $cut != {} } {
  incr misses
}
puts $report [format "%-4s %s %s registers: %d, %d without a clock in the mode, %d of them cut off by its case analysis" \
  [expr {$cut == {} ? "pass" : "MISS"}] $mode $corner $registers [llength $in_mode] [llength $cut]]
foreach pin [lrange $cut 0 19] {
  puts $report "     no clock in $mode: $pin"
}
close $report

set file [open $::env(OUT_DIR)/timing_${mode}_$corner.rpt]
puts -nonewline [read $file]
close $file
exit [expr {$misses > 0}]
