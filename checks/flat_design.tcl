# FLAT DESIGN
# The top's netlist with every slice instance linked to the slice's own netlist, at one
# corner, each level's parasitics read under its own instance path.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros srams
source [file dirname [info script]]/../flow/scripts/read_libraries.tcl

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tcu_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == tcu_slice" *] { get_full_name $cell }]]
if { [llength $slices] != 4 } {
  error "the top holds [llength $slices] slice instances, not 4"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# The top's constraints name only its own ports and clocks, so they hold on the flat
# design. The slices' SRAMs have a typical view only and take the slice's 10% derate.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
puts "flat design: tcu_top and [join $slices {, }] at $corner, parasitics $::env(PARASITICS), clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
