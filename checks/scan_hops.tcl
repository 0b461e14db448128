# SCAN PORT HOPS OF ONE LEVEL
# One level at one corner on its own parasitics, a top with the slice views it was built on.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros $::env(LIBERTY_MACROS)
source [file dirname [info script]]/../flow/scripts/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
if { $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/scan_ports.tcl
set report [open $::env(OUT_REPORT) w]
set misses [scan_port_hops $report "$::env(LEVEL) shift $corner"]
close $report

set file [open $::env(OUT_REPORT)]
puts -nonewline [read $file]
close $file
exit [expr {$misses > 0}]
