# CHANGED NETS
# The metal route takes the wires of every net that gained or lost a pin, so their
# extracted parasitics no longer hold. They are cut from the start's SPEF, and the edited
# slice's placement estimate of exactly those nets is read in their place. That estimate
# lays Steiner trees over the placed pins and prices them at the wire values that the make
# rule gives. Without CHANGED_NETS the slice is timed on SLICE_SPEF as it stands, which
# times the routed metal pair on the same bits.
set changed [dict create]
if { [info exists ::env(CHANGED_NETS)] } {
  set file [open $::env(CHANGED_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed [string map {\\ ""} $name] 1
  }
  close $file
  if { [dict size $changed] == 0 } {
    error "no changed nets in $::env(CHANGED_NETS)"
  }
}

# Copies a SPEF with the sections of the changed nets alone (keep 1) or without them
# (keep 0), and returns the changed nets whose section it found.
proc copy_sections { from to keep } {
  set in [open $from]
  set out [open $to w]
  set names [dict create]
  set found {}
  set copy 1
  set in_map 0
  while { [gets $in line] >= 0 } {
    if { $line == "*NAME_MAP" } {
      set in_map 1
    } elseif { $in_map && [regexp {^(\*\d+) (\S+)$} $line -> index name] } {
      dict set names $index [string map {\\ ""} $name]
    } elseif { [string match {\*PORTS*} $line] } {
      set in_map 0
    } elseif { [regexp {^\*D_NET (\S+)} $line -> net] } {
      set name [expr {[dict exists $names $net] ? [dict get $names $net] : [string map {\\ ""} $net]}]
      set hit [dict exists $::changed $name]
      if { $hit } {
        lappend found $name
      }
      set copy [expr {$hit == $keep}]
    }
    if { $copy } {
      puts $out $line
    }
    if { [string match {\*END*} $line] } {
      set copy 1
    }
  }
  close $in
  close $out
  return $found
}

set work [file dirname $::env(OUT_REPORT)]
if { [dict size $changed] > 0 } {
  set held_spef $work/held_nets.spef
  set estimate_spef $work/changed_nets.spef
  set cut [copy_sections $::env(START_SPEF) $held_spef 0]
  set estimated [copy_sections $::env(ESTIMATE_SPEF) $estimate_spef 1]
  set ::env(SLICE_SPEF) $held_spef
}

# FLAT DESIGN
# flat_design.tcl reads the slice's parasitics from SLICE_SPEF.
source [file dirname [file normalize [info script]]]/../../checks/flat_design.tcl
if { [dict size $changed] > 0 } {
  foreach slice $slices {
    read_spef -path $slice $estimate_spef
  }
}
if { [info exists ::env(TIMING_EDITS)] } {
  source $::env(TIMING_EDITS)
}

set report [open $::env(OUT_REPORT) w]
set misses 0
set period [get_property [get_clocks core_clk] period]
puts $report [format "core_clk %.1f ps, %s, %s mode, slice parasitics %s" $period $corner $::env(MODE) $::env(PARASITICS)]
if { [dict size $changed] > 0 } {
  puts $report "changed nets [dict size $changed], cut from the start's parasitics [llength $cut], estimated [llength $estimated]"
}

# The placement estimate leaves out the nets of tie cells, which carry constants and start
# no timed path. Any other changed net without an estimate stops the trial.
foreach name [dict keys $changed] {
  if { $name in $estimated } {
    continue
  }
  set net [get_nets -quiet "[lindex $slices 0]/[string map {\[ \\\[ \] \\\]} $name]"]
  set drivers [expr {$net == "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
  set masters [lsort -unique [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]]
  if { [llength $masters] == 1 && [string match TIE* $masters] } {
    puts $report "note: changed net $name is tied by $masters and has no estimate"
  } else {
    puts $report "MISS changed net $name: no placement estimate"
    incr misses
  }
}

# READ DATA BITS
# Bit k of the read data is the D pin of register u_regs.response_data[k]. The width
# differs between the frozen and the ECO slice, so every bit from 0 to the highest one
# found in any slice must be found in each slice.
set registers [dict create]
set read_bits 0
foreach slice $slices {
  foreach cell [get_cells -quiet $slice/u_regs.response_data*] {
    if { [regexp {^[^/]+/u_regs\.response_data\\?\[(\d+)\\?\](\$|$)} [get_full_name $cell] -> bit] } {
      dict lappend registers "$slice $bit" $cell
      set read_bits [expr {max($read_bits, $bit + 1)}]
    }
  }
}
if { $read_bits == 0 } {
  puts $report "MISS no register u_regs.response_data in any slice"
  incr misses
}

set limit 10.0
set worst 1e30
set worst_pin ""
foreach slice $slices {
  for { set bit 0 } { $bit < $read_bits } { incr bit } {
    set label "$slice/u_regs.response_data\[$bit\]/D"
    set cells [expr {[dict exists $registers "$slice $bit"] ? [dict get $registers "$slice $bit"] : {}}]
    if { [llength $cells] != 1 } {
      puts $report "MISS $label: [llength $cells] registers found"
      incr misses
      continue
    }
    set pin [get_pins -quiet [get_full_name [lindex $cells 0]]/D]
    set slack [expr {$pin == "" ? "" : [get_property $pin slack_max]}]
    if { $slack == "" || $slack > 1e20 } {
      puts $report "MISS $label: no timed path"
      incr misses
      continue
    }
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    set start [get_full_name [get_property $path startpoint]]
    set verdict [expr {$slack < $limit ? "MISS" : "pass"}]
    if { $verdict == "MISS" } {
      incr misses
    }
    puts $report [format "%-4s %s slack %.1f ps from %s" $verdict $label $slack $start]
    if { $slack < $worst } {
      set worst $slack
      set worst_pin $pin
    }
  }
}

if { $worst_pin != "" } {
  report_checks -to $worst_pin -path_delay max -fields {slew cap fanout} > $work/worst_path.rpt
}
puts $report [format "%s read data at %.1f ps: %d bits in %d slices, worst setup slack %s ps, limit %.1f ps, %d misses" \
  [expr {$misses == 0 ? "pass" : "MISS"}] $period $read_bits [llength $slices] \
  [expr {$worst_pin == "" ? "none" : [format %.1f $worst]}] $limit $misses]
close $report

set file [open $::env(OUT_REPORT)]
puts -nonewline [read $file]
close $file
exit [expr {$misses > 0}]
