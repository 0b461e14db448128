# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With two corners loaded, the fast view
# would take the slow clock to output and hide hold misses at the top.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros srams
source [file dirname [info script]]/../scripts/read_libraries.tcl

# SLICE DATABASE
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    incr placed
  }
}
if { $placed > 0 } {
  estimate_parasitics -placement
}

# A slice with its clock tree passes the tree's insertion into the view.
set_propagated_clock [all_clocks]
utl::info FLW 809 "$corner view of [[ord::get_db_block] getName] from $placed placed cells"

# VIEWS
write_timing_model -library_name tcu_slice_$corner -cell_name tcu_slice $::env(OUT_LIB)
if { [info exists ::env(OUT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
