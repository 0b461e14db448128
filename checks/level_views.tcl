# NETLIST AND PARASITICS OF ONE LEVEL
# The netlist leaves out taps, fill and decap. A level that has no extracted parasitics
# yet gets the placement estimate, with clock wires on M5 as the flow estimates them.
# SIGNAL_WIRE_RC, in kohm and fF per um, replaces the platform's signal wire values.
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [info script]]/../flow/scripts/read_libraries.tcl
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
  if { [info exists ::env(SIGNAL_WIRE_RC)] } {
    lassign $::env(SIGNAL_WIRE_RC) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement -spef_file $::env(OUT_DIR)/estimate.spef
}
