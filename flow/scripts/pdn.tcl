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

# ROW END STRAPS
# The rails stop at the rows' ends beside the macro columns, so a rail end is fed from one
# side only, and the regular pitch leaves up to 5 um of it beyond the last strap. The
# clock tree buffers placed there took the slice's worst static drop at the capture
# window. Every row end beside a macro column that lies farther than STRAP_END_REACH from
# a pair on the rows gets a pair of its own just inside it. The ends at the die edge keep
# the regular pitch, to leave the M6 pins there their way down.
# A strap's offset is its centre, so a pair spans from half a strap width before it.
set end_reach $::env(STRAP_END_REACH)
set end_inset 0.1
set half_width 0.06
set core_width [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if { [lsearch -exact $row_spans $span] < 0 } {
    lappend row_spans $span
  }
}
set pairs {}
for {set x [expr {$m5_offset - $half_width}]} {$x + $pair_width <= $core_width} {set x [expr {$x + $strap_pitch}]} {
  lappend pairs $x
}
set end_pairs {}
foreach span $row_spans {
  lassign $span low high
  set inside {}
  foreach x $pairs {
    if { $x >= $low && $x + $pair_width <= $high } {
      lappend inside $x
    }
  }
  set inside [lsort -real $inside]
  if { $low > 0 && ($inside eq {} || [lindex $inside 0] - $low > $end_reach) } {
    lappend end_pairs [expr {ceil(($low + $end_inset + $half_width - $m5_offset) / $m5_step) * $m5_step + $m5_offset}]
  }
  if { $high < $core_width && ($inside eq {} || $high - [lindex $inside end] - $pair_width > $end_reach) } {
    lappend end_pairs [expr {floor(($high - $end_inset - $pair_width + $half_width - $m5_offset) / $m5_step) * $m5_step + $m5_offset}]
  }
}
foreach x $end_pairs {
  set x [expr {round($x * 1000) / 1000.0}]
  foreach edge $pin_edges {
    if { $x - $half_width < $edge + 0.5 && $x - $half_width + $pair_width > $edge - 0.5 } {
      utl::error FLW 722 "the row end pair at $x um comes within 0.5 um of the macro pin edge at $edge um"
    }
  }
  utl::info FLW 723 "M5 row end pair at $x um"
  add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $x \
    -number_of_straps 1
}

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
