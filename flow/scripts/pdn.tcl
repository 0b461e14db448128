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

# M5 STRAP OFFSET
# Where an M5 strap crosses a macro's pin edge, the grid drops vias onto the macro's M4
# supply pins beside the signal pins, and their M4 pads come within 40 nm of the pins'
# wires (M4.S.2), which the router does not see. The offset therefore keeps both straps
# of each pair at least 0.5 um from every macro pin edge, stepping in M5 pitches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch 5.4
set pair_width [expr {0.12 + 0.072 + 0.12}]
set pin_edges {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend pin_edges [expr {$edge / double($dbu)}]
}
set m5_step [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set m5_offset {}
for {set candidate 0.3} {$candidate < 0.3 + $strap_pitch} {set candidate [expr {$candidate + $m5_step}]} {
  set clear 1
  foreach edge $pin_edges {
    set phase [expr {fmod($edge - $candidate, $strap_pitch)}]
    if { $phase < 0 } {
      set phase [expr {$phase + $strap_pitch}]
    }
    if { $phase < $pair_width + 0.5 || $phase > $strap_pitch - 0.5 } {
      set clear 0
      break
    }
  }
  if { $clear } {
    set m5_offset [expr {round($candidate * 1000) / 1000.0}]
    break
  }
}
if { $m5_offset eq {} } {
  utl::error FLW 720 "no M5 strap offset keeps 0.5 um from the macro pin edges $pin_edges"
}
utl::info FLW 721 "M5 straps at offset $m5_offset um, macro pin edges at $pin_edges um"
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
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
