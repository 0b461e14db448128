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

