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
    foreach gate $gates {
      set pin [get_pins [get_full_name $gate]/ENA]
      set slack [get_property $pin slack_$check]
      if { $slack == "" || $slack > 1e20 } {
        puts $report "MISS clock gating $kind: no timed path to [get_full_name $pin]"
        incr misses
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
    puts $report [format "%-4s %s %s clock gating %s: %d gates, worst slack %.1f ps at %s" \
      [expr {$worst >= 0 ? "pass" : "MISS"}] $mode $corner $kind [llength $gates] $worst $worst_pin]
  }
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(OUT_DIR)/setup_paths_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $::env(OUT_DIR)/hold_paths_${mode}_$corner.rpt

set file [open $::env(OUT_DIR)/timing_${mode}_$corner.rpt]
puts -nonewline [read $file]
close $file
exit [expr {$misses > 0}]
