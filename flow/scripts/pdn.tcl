# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps upright and M6 straps across, with the
# M6 straps as the block's supply pins. The top joins the slice on them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# SRAM GRID
# The banks' supply pins run across each macro on M4, under the M5 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
