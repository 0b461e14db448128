# LIBRARIES AND LAYOUT
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [info script]]/../flow/scripts/read_libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_cmd_units -time ns

# The timer gives every pin of a clock network the clock's own activity, which a gated
# or stopped clock would not have. The clocks are removed once the constraints have set
# the drivers and loads, so that the clock pins take the simulated activity as well.
delete_clock [all_clocks]

# ACTIVITY OF THE WINDOW
# The activity names nets only, so every pin of a net takes that net's toggle density
# and duty.
set activity [dict create]
set file [open $::env(ACTIVITY)]
gets $file header
if { $header ne "net\tdensity_per_ns\tduty" } {
  error "$::env(ACTIVITY): the header is not net, density_per_ns, duty"
}
while { [gets $file line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
       || ![string is double -strict [lindex $fields 2]] } {
    error "$::env(ACTIVITY): unparsed line: $line"
  }
  lassign $fields name density duty
  dict set activity $name [list $density $duty]
}
close $file

set matched 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if { ![dict exists $activity $name] } {
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] > 0 } {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr matched
}

# PINS LEFT WITHOUT ACTIVITY
# Only pins of the logic count, the macros' own pins aside.
set logic_pins 0
set unannotated [open $::env(OUT_DIR)/unannotated.txt w]
set left 0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if { $cell eq "NULL" } {
    error "[get_full_name $inst] has no Liberty cell"
  }
  if { [string match fakeram* [get_name $cell]] } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    incr logic_pins
    set origin [lindex [get_property $pin activity] 2]
    if { $origin ne "user" } {
      puts $unannotated "[get_full_name $pin]\t$origin"
      incr left
    }
  }
}
close $unannotated

set counts [open $::env(OUT_DIR)/annotation.txt w]
puts $counts "activity_nets\t[dict size $activity]"
puts $counts "matched_nets\t$matched"
puts $counts "logic_pins\t$logic_pins"
puts $counts "unannotated_pins\t$left"
close $counts

# POWER BY INSTANCE
set table [open $::env(OUT_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst]] \t]
}
close $table

report_power > $::env(OUT_DIR)/power.rpt
puts "power window: [dict size $activity] nets in the activity, $matched found, $left of $logic_pins logic pins without activity"
