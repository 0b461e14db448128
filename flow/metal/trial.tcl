# SESSION
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [file normalize [info script]]]/../scripts/read_libraries.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
if { [info exists ::env(TRIAL_EDITS)] } {
  source $::env(TRIAL_EDITS)
}
source [file dirname [file normalize [info script]]]/queries.tcl
source [file dirname [file normalize [info script]]]/spares.tcl

# TRIAL
# What the drop status change would take of this database's spares.
set report [open $::env(OUT_REPORT) w]
dict for {name signal} $signals {
  if { $signal != {} && [lindex $signal 0] != "" } {
    puts $report [format "net %-28s %-5s %s" $name [lindex $signal 1] [[lindex $signal 0] getName]]
  }
}
foreach item $gates {
  lassign $item name kind inputs
  puts $report [format "gate %-24s %-6s %s" $name $kind [join [lmap input $inputs {join $input :}] " "]]
}
set short 0
foreach kind [lsort [dict keys $gate_kinds]] {
  set free [expr {[dict exists $free_spares $kind] ? [llength [dict get $free_spares $kind]] : 0}]
  puts $report [format "spares %-6s needed %2d free %3d" $kind [dict get $gate_kinds $kind] $free]
  if { $free < [dict get $gate_kinds $kind] } {
    query_miss "$kind: [dict get $gate_kinds $kind] needed, $free free"
  }
}
foreach miss $query_misses {
  puts $report "MISS $miss"
}
puts $report "spares needed [llength $gates], groups [llength $spare_groups], misses [llength $query_misses]"
close $report
exit [expr {[llength $query_misses] > 0}]
