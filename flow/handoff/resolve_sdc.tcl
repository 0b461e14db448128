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
