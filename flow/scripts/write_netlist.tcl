read_db $::env(IN_ODB)
set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUT_VERILOG)
