# CLOCK ARRIVALS AT THE SLICES AND THE TOP
# A slice clock pin's arrival is read from the tree, and the slice's own insertion from
# the min and max clock tree path of its view for that corner. The top's registers are
# the clock's register pins outside the slices.
proc slice_insertion { lib_file pin } {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    set start [string first "pin($pin)" $text]
  }
  if { $start < 0 } {
    utl::error FLW 871 "no pin $pin in $lib_file"
  }
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if { $at < 0 || ![regexp -start $at {values\("([-0-9.eE]+)[,"]} $text -> value] } {
      utl::error FLW 872 "no $kind on $pin in $lib_file"
    }
    lappend found $value
  }
  return $found
}

# The slice's mean register insertion from its clock pin, written beside its view.
proc slice_mean { mean_file clock } {
  set channel [open $mean_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    if { [lindex $line 0] eq $clock } {
      return [lindex $line 1]
    }
  }
  utl::error FLW 874 "no $clock mean in $mean_file"
}

proc clock_arrival { pin clock scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2 } {
    utl::error FLW 873 "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# The top's register mean less the slices' mean sink, for one clock and scene.
proc clock_offset { clock scene } {
  set inside [slice_mean $::env(SLICE_VIEWS)/tcu_slice_[dict get {slow SS fast FF} $scene].mean $clock]
  set slice_means {}
  foreach slice [get_cells u_slice_?] {
    lassign [clock_arrival [get_pins [get_full_name $slice]/$clock] $clock $scene] early late
    lappend slice_means [expr {($early + $late) / 2.0 + $inside}]
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if { ![get_property [$pin instance] is_macro] } {
      lassign [clock_arrival $pin $clock $scene] early late
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] \
    - [tcl::mathop::+ {*}$slice_means] / [llength $slice_means]}]
}

proc report_clock_arrivals { out_file } {
  set report [open $out_file w]
  set libs [dict create slow $::env(SLICE_VIEWS)/tcu_slice_SS.lib fast $::env(SLICE_VIEWS)/tcu_slice_FF.lib]
  set slices [lsort [lmap inst [get_cells u_slice_?] { get_full_name $inst }]]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach clock {core_clk ring_clk} {
      puts $report "$clock at $scene, ps (early:late at the pin, insertion inside the slice, mean sink)"
      set slice_means {}
      set slice_lates {}
      foreach slice $slices {
        lassign [clock_arrival [get_pins $slice/$clock] $clock $scene] early late
        lassign [slice_insertion [dict get $libs $scene] $clock] inside_min inside_max
        set inside [slice_mean [file rootname [dict get $libs $scene]].mean $clock]
        set mean [expr {($early + $late) / 2.0 + $inside}]
        lappend slice_means $mean
        lappend slice_lates [expr {$late + $inside_max}]
        puts $report [format "  %-10s %7.1f:%-7.1f inside %5.1f:%-5.1f mean sink %7.1f" \
          $slice $early $late $inside_min $inside_max $mean]
      }
      set spread [expr {[tcl::mathfunc::max {*}$slice_means] - [tcl::mathfunc::min {*}$slice_means]}]
      set slice_mean [expr {[tcl::mathop::+ {*}$slice_means] / [llength $slice_means]}]

      set arrivals {}
      foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if { [get_property [$pin instance] is_macro] } {
          continue
        }
        lassign [clock_arrival $pin $clock $scene] early late
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
      set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "  slice mean sinks spread %6.1f, mean %7.1f" $spread $slice_mean]
      puts $report [format "  top registers %5d: %7.1f to %7.1f, mean %7.1f, %+6.1f on the slices' mean" \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        $top_mean [expr {$top_mean - $slice_mean}]]
      puts $report [format "  latest sink, slices' view included %7.1f" \
        [tcl::mathfunc::max [tcl::mathfunc::max {*}$slice_lates] [tcl::mathfunc::max {*}$arrivals]]]
    }
  }
  close $report
}
