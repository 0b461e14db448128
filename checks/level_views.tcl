# NETLIST AND PARASITICS OF ONE LEVEL
# The netlist leaves out taps, fill and decap. A level that has no extracted parasitics
# yet gets the placement estimate, with clock wires on M5 as the flow estimates them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(IN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/netlist.v

if { $::env(ESTIMATE) } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(OUT_DIR)/estimate.spef
}
