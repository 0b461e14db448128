source [file dirname [info script]]/flat_design.tcl

set max_insertion 595.0
set max_skew 100.0
set max_gate_slew 60.0
set mode $::env(MODE)
set report [open $::env(OUT_DIR)/clock_${mode}_$corner.rpt w]
set misses 0

proc note { report text } {
  puts $report $text
  puts $text
}

if { $::env(PARASITICS) != "extracted" } {
  note $report "note: parasitics are $::env(PARASITICS), not extracted, so these figures are estimates"
}
if { !$::clock_tree_built } {
  note $report "MISS no clock tree is built at both levels yet, so insertion and skew can't be measured"
  close $report
  exit 1
}

# CLOCK-PATH SLEW
# The specification asks for this only where the constraints limit the clock-path slew.
set limited 0
foreach sdc [concat $::env(SDC) $::env(LEVEL_SDCS)] {
  set file [open $sdc]
  if { [regexp -line {^\s*set_max_transition\s.*-clock_path} [read $file]] } {
    note $report "MISS $sdc limits the clock-path slew, which this check does not measure yet"
    incr misses
  }
  close $file
}

# CLOCK GATES
# The slew at every gate's clock input and gated output, in the four slices and the top,
# is held to the kit's clock slew limit in each mode and corner.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set worst_slew 0.0
set worst_pin ""
foreach gate $gates {
  foreach pin_name {CLK GCLK} {
    set pin [get_pins [get_full_name $gate]/$pin_name]
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew > 1e9 } {
      note $report "MISS no slew at [get_full_name $pin] in $mode"
      incr misses
      continue
    }
    if { $slew > $max_gate_slew } {
      note $report [format "MISS clock gate slew %.1f ps (limit %.0f) at %s in %s" $slew $max_gate_slew [get_full_name $pin] $mode]
      incr misses
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
note $report [format "%s clock gates %s %s %d, worst slew %.1f ps (limit %.0f) at %s" \
  [expr {$worst_slew <= $max_gate_slew ? "pass" : "MISS"}] $mode $corner [llength $gates] $worst_slew $max_gate_slew $worst_pin]

# Insertion and skew are the specification's targets for the functional clocks.
if { $mode != "func" } {
  close $report
  exit [expr {$misses > 0}]
}

# SINKS
# Every flop and SRAM clock pin of the four slices and the top, by clock. The late
# arrival carries the OCV derate and gives the insertion. Skew is taken on the midway
# arrival, as the port budgets count it, so that the derate on the shared trunk does not
# count twice.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
foreach clock {core_clk ring_clk} {
  set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
  if { $clock == "core_clk" } {
    foreach sram $srams {
      lappend pins [get_pins [get_full_name $sram]/clk]
    }
  }
  if { [llength $pins] == 0 } {
    note $report "MISS no sink of $clock"
    incr misses
    continue
  }
  set latest -1e9
  set earliest 1e9
  set highest -1e9
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" || $late > 1e9 } {
      note $report "MISS $clock reaches no arrival at [get_full_name $pin]"
      incr misses
      continue
    }
    set midway [expr {($early + $late) / 2.0}]
    if { $late > $latest } {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if { $midway > $highest } {
      set highest $midway
      set highest_pin [get_full_name $pin]
    }
    if { $midway < $earliest } {
      set earliest $midway
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$highest - $earliest}]
  set verdict [expr {$latest <= $max_insertion ? "pass" : "MISS"}]
  if { $verdict != "pass" } {
    incr misses
  }
  note $report [format "%-4s %s %s insertion %.1f ps (limit %.0f) at %s, %d sinks" $verdict $clock $corner $latest $max_insertion $latest_pin [llength $pins]]
  set verdict [expr {$skew <= $max_skew ? "pass" : "MISS"}]
  if { $verdict != "pass" } {
    incr misses
  }
  note $report [format "%-4s %s %s skew %.1f ps (limit %.0f), earliest %.1f ps at %s, latest %.1f ps at %s" $verdict $clock $corner $skew $max_skew $earliest $earliest_pin $highest $highest_pin]
}
close $report
exit [expr {$misses > 0}]
