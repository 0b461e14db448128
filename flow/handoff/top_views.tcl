# LEF OF THE ROUTED TOP
if { [info exists ::env(OUT_LEF)] } {
  read_db $::env(IN_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  exit
}

# LIBERTY OF ONE CORNER
# One corner a session, with the slice view of the same corner, because with two loaded
# the fast view takes the slow clock to output.
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros [list $::env(SLICE_VIEWS)/tcu_slice_CORNER.lib]
source [file dirname [info script]]/../scripts/read_libraries.tcl

read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tcu_top_$corner -cell_name tcu_top $::env(OUT_LIB)
