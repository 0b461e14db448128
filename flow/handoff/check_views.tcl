# ABSTRACT
set cell $::env(CELL)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $cell]
if { $master == "NULL" } {
  utl::error FLW 961 "$::env(LEF) holds no macro $cell"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend lef_pins "[$mterm getName] [string tolower [$mterm getIoType]]"
  }
}
set lef_pins [lsort $lef_pins]

# PIN ORDER
set pin_file [open $::env(PINS)]
set order_pins {}
set lines [lsearch -all -inline -not -regexp [split [read $pin_file] "\n"] {^#|^$}]
close $pin_file
foreach line [lrange $lines 1 end] {
  lappend order_pins [lindex $line 0]
}
if { [lsort $order_pins] != [lsort [lmap pin $lef_pins { lindex $pin 0 }]] } {
  utl::error FLW 962 "$::env(PINS) lists [llength $order_pins] pins, the LEF [llength $lef_pins], and they differ"
}

# TIMING VIEWS
# Every corner's view must name the same pins, in the same directions, as the abstract.
foreach lib_file $::env(LIBS) {
  set lib_channel [open $lib_file]
  set text [read $lib_channel]
  close $lib_channel
  if { ![regexp {library \(\s*"?(\w+)"?\s*\)} $text -> library] } {
    utl::error FLW 966 "$lib_file has no library line"
  }

  # The timer names the bits of a bus by its range and passes a wrong bit name in silence,
  # so the file's own pin names are compared too.
  set text_pins [lsort [lmap {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] { set name }]]
  if { $text_pins != [lsort [lmap pin $lef_pins { lindex $pin 0 }]] } {
    utl::error FLW 967 "$lib_file names [llength $text_pins] pins, the LEF [llength $lef_pins], and they differ"
  }
  read_liberty $lib_file
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if { $lib_cell == "" } {
    utl::error FLW 963 "$lib_file holds no cell $cell"
  }
  set lib_pins [lsort [lmap pin [get_lib_pins $library/$cell/*] {
    string cat [get_name $pin] " " [get_property $pin direction]
  }]]
  if { $lib_pins != $lef_pins } {
    set only_lib [lmap pin $lib_pins { if { $pin in $lef_pins } continue; set pin }]
    set only_lef [lmap pin $lef_pins { if { $pin in $lib_pins } continue; set pin }]
    utl::error FLW 964 "$lib_file and the LEF differ: [lrange $only_lib 0 5] against [lrange $only_lef 0 5]"
  }
  utl::info FLW 965 "$library: $cell with [llength $lib_pins] pins, as in the LEF and the pin order"
}
