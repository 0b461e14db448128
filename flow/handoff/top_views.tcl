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
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(SLICE_VIEWS)/tcu_slice_${corner}.lib

read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tcu_top_$corner -cell_name tcu_top $::env(OUT_LIB)
