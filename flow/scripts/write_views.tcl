# LEF OF THE ROUTED SLICE
if { [info exists ::env(OUT_LEF)] } {
  read_db $::env(IN_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  exit
}

# LIBERTY OF ONE CORNER
# Each corner is written in a session of its own. With two corners loaded, the fast view
# would take the slow clock to output and hide hold misses at the top.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros srams
source [file dirname [info script]]/read_libraries.tcl

read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tcu_slice_$corner -cell_name tcu_slice $::env(OUT_LIB)

# MEAN REGISTER INSERTION
# The view gives only the earliest and latest sink, and the earliest is an SRAM clock pin
# that leads by design. The top balances the slices to their register mean, so it is
# written beside the view, midway between early and late as in the constraints.
set mean_file [open [file rootname $::env(OUT_LIB)].mean w]
foreach clock {core_clk ring_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![get_property [$pin instance] is_macro] } {
      lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  puts $mean_file [format "%s %.2f" $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $mean_file
