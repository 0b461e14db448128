# PROJECT CONSTRAINTS
source [file dirname [info script]]/level_timing.tcl

# MACROS
# The constraints' procedure leaves the macros out of the mean arrival by their Liberty
# mark in the router, but by the class of their abstract in OpenROAD, so a block without
# the mark moves the router's mean and its reference register away from OpenROAD's.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] in $blocks && ![get_property $cell is_macro] } {
    utl::error FLW 983 "[get_full_name $cell] is a block, but its Liberty view does not mark [get_property $cell ref_name] as a macro"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# REFERENCE OUTSIDE THE CLOCK GATES
# The stand-alone timer passes no clock edge through a clock gate whose test enable is
# held at 1, so where the constraints hold scan_en at 1 it times no register behind a
# gate, the reference among them. There a reference pin behind a gate moves to the
# register outside every gate whose early and late arrivals lie nearest its own at each
# corner.
proc behind_gate { pin } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] == 0 } {
      return 0
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return 0
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return 0
}

# {corner {early late}} of the rising edge at a register clock pin
proc edge_arrivals { clock pin } {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set found {}
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if { $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2 } {
      return {}
    }
    dict set found $scene [list $early $late]
  }
  return $found
}

# The tree cells from a clock pin up to the port
proc clock_path { pin } {
  set cells {}
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] == 0 } {
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    lappend cells [get_full_name $cell]
    set pin [get_pins -quiet [get_full_name $cell]/A]
    if { $pin eq "" } {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if { $pin eq "" } {
      break
    }
  }
  return $cells
}

# The moved reference shares as much of the original's clock path as a register within
# 2 ps of the nearest arrival can, because the timer's pessimism removal between a port's
# register and the reference follows the path that the two share. The nearest arrival
# alone left up to 5.9 ps between the slacks of one scan output.
proc ungated_reference { clock pin } {
  set target [edge_arrivals $clock $pin]
  if { $target eq {} } {
    utl::error FLW 981 "no arrival at the reference pin [get_full_name $pin]"
  }
  set path [clock_path $pin]
  set found {}
  foreach candidate [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if { [get_property [$candidate instance] is_macro] || [behind_gate $candidate] } {
      continue
    }
    set arrivals [edge_arrivals $clock $candidate]
    if { $arrivals eq {} } {
      continue
    }
    set gap 0.0
    dict for {scene times} $arrivals {
      foreach time $times reference [dict get $target $scene] {
        set gap [expr {max($gap, abs($time - $reference))}]
      }
    }
    lappend found [list $candidate $gap]
  }
  if { $found eq {} } {
    utl::error FLW 979 "no register of $clock lies outside the clock gates"
  }
  set nearest [lindex [lsort -real -index 1 $found] 0 1]
  set best ""
  set best_shared -1
  set best_gap 1e9
  foreach entry [lsort -real -index 1 $found] {
    lassign $entry candidate gap
    if { $gap > $nearest + 2.0 } {
      break
    }
    set shared [llength [lmap cell [clock_path $candidate] { expr {$cell in $path ? $cell : [continue]} }]]
    if { $shared > $best_shared } {
      set best $candidate
      set best_shared $shared
      set best_gap $gap
    }
  }

  # No register outside the gate shares the path below it, so a port register behind the
  # same gate loses the pessimism removal on that part: its late less early arrival.
  set gate_pin [gate_clock_pin $pin]
  set below [edge_arrivals $clock $gate_pin]
  set pessimism 0.0
  dict for {scene times} $target {
    lassign $times early late
    lassign [dict get $below $scene] gate_early gate_late
    set pessimism [expr {max($pessimism, ($late - $early) - ($gate_late - $gate_early))}]
  }
  utl::info FLW 980 [format "%s lies behind a clock gate, %s arrives within %.3f ps of it at every corner, %.3f ps of pessimism below the gate" \
    [get_full_name $pin] [get_full_name $best] $best_gap $pessimism]
  lappend ::moved [format "# Reference moved out of the clock gates, from %s to %s, within %.3f ps at every corner, and %.3f ps of clock pessimism below the gate." \
    [get_full_name $pin] [get_full_name $best] $best_gap $pessimism]
  return $best
}

# The clock pin of the gate ahead of a register's clock pin
proc gate_clock_pin { pin } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if { [string match ICG* [get_property $cell ref_name]] } {
      return [get_pins [get_full_name $cell]/CLK]
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  utl::error FLW 982 "no clock gate ahead of [get_full_name $pin]"
}

set channel [open $::env(SDC)]
set gates_held_open [regexp -line {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]} [read $channel]]
close $channel

# RESOLVED OPTIONS
# Each option list that at_mean_arrival returned becomes its literal words.
proc literal_options { name words } {
  set literal {}
  foreach {option value} $words {
    switch -- $option {
      -clock {
        if { [get_clocks -quiet $value] eq "" } {
          utl::error FLW 971 "\$$name names no clock: $value"
        }
        lappend literal "-clock $value"
      }
      -reference_pin {
        if { $::gates_held_open && [behind_gate $value] } {
          set value [ungated_reference [dict get $words -clock] $value]
        }
        lappend literal "-reference_pin \[get_pins {[get_full_name $value]}\]"
      }
      default {
        utl::error FLW 972 "\$$name holds an option that the hand-off cannot write: $option"
      }
    }
  }
  if { ![string match "*-reference_pin*" $literal] } {
    utl::error FLW 973 "\$$name has no reference pin, so the clock tree was not timed: $words"
  }
  return [join $literal " "]
}

set channel [open $::env(SDC)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set arrivals [dict create]
set sourced 0
set named [expr {[llength $corners] == 1 ? $corners : "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end] together"}]
set text [list "# Generated from $::env(SDC) by [info script] on [file tail $::env(NETLIST)]." \
  "# The port delays count from the register nearest the mean clock arrival at $named." ""]
foreach line $lines {
  if { [regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line] } {
    lappend text "# The clock trees are built, so the clocks are propagated." "set_propagated_clock \[all_clocks\]"
    incr sourced
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock] } {
    dict set arrivals $name [literal_options $name [set ::$name]]
    utl::info FLW 974 "$name: [dict get $arrivals $name]"
    continue
  }
  dict for {name words} $arrivals {
    regsub -all "\\{\\*\\}\\\$$name\\M" $line $words line
  }
  lappend text $line
}
if { $sourced != 1 || [dict size $arrivals] == 0 } {
  utl::error FLW 975 "$::env(SDC) sources the SDC procedures $sourced times and sets [dict size $arrivals] arrivals"
}
if { [info exists ::moved] } {
  set text [linsert $text 2 {*}[lsort -unique $::moved]]
}
set written [join $text "\n"]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival} {
  if { [string first $word $written] >= 0 } {
    utl::error FLW 976 "$::env(SDC) still calls $word after the arrivals are resolved"
  }
}
dict for {name words} $arrivals {
  if { [regexp "\\\$$name\\M" $written] } {
    utl::error FLW 977 "$::env(SDC) uses \$$name other than as {*}\$$name"
  }
}

set channel [open $::env(OUT_SDC) w]
puts $channel $written
close $channel
utl::info FLW 978 "wrote $::env(OUT_SDC) with [dict size $arrivals] arrivals resolved"
