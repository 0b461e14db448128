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
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tcu_slice_$corner -cell_name tcu_slice $::env(OUT_LIB)
