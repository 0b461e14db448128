# MACRO COLUMNS
# The macro LEFs have their pins on the left edge, so columns 0 and 2, whose pins face
# east, are placed MY.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die gives the edges. The detailed bank stands on the south edge and the summary
# bank two M4 pitches (0.096 um) above it. Abutted, the summary bank's lowest pins lie
# within the 0.072 um that M4 keeps from wide metal, and one pitch leaves the two
# obstructions too close. The gap must be whole pitches to keep the pins on the tracks.
set die [$block getDieArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

set channel_width 12.0

# FIND THE BANKS
# The bank index comes from the instance name, as in g_bank[2].u_detail_bank.u_macro.
set detail_banks {}
set summary_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {bank[^0-9]*([0-3])} $name -> bank] } {
    utl::error FLW 701 "macro $name carries no bank index"
  }
  switch [$master getName] {
    fakeram_256x128 { dict lappend detail_banks $bank $inst }
    fakeram_256x64  { dict lappend summary_banks $bank $inst }
    default { utl::error FLW 702 "unexpected macro [$master getName] ($name)" }
  }
}

foreach bank {0 1 2 3} {
  foreach kind {detail_banks summary_banks} {
    if { ![dict exists [set $kind] $bank] || [llength [dict get [set $kind] $bank]] != 1 } {
      utl::error FLW 703 "expected exactly one macro for $kind $bank"
    }
  }
}

set macro_width [expr {[[[lindex [dict get $detail_banks 0] 0] getMaster] getWidth] / double($dbu)}]
set detail_height [expr {[[[lindex [dict get $detail_banks 0] 0] getMaster] getHeight] / double($dbu)}]
set summary_height [expr {[[[lindex [dict get $summary_banks 0] 0] getMaster] getHeight] / double($dbu)}]

set column_gap [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
if { $detail_height + $column_gap + $summary_height > $die_ury - $die_lly + 0.001 } {
  utl::error FLW 704 "die height [expr {$die_ury - $die_lly}] does not fit a column of $detail_height + $column_gap + $summary_height"
}

# COLUMN POSITIONS
set column_x(3) [expr {$die_urx - $macro_width}]
set column_x(2) [expr {$column_x(3) - $channel_width - $macro_width}]
set column_x(1) [expr {$column_x(2) - $macro_width}]
set column_x(0) [expr {$column_x(1) - $channel_width - $macro_width}]
set column_orient(0) MY
set column_orient(1) R0
set column_orient(2) MY
set column_orient(3) R0

if { $column_x(0) < $die_llx + 20.0 } {
  utl::error FLW 705 "the main logic region would be [expr {$column_x(0) - $die_llx}] um wide"
}

# PLACE
# place_macro keeps a macro inside the core, which the summary bank leaves by its
# overhang, so the positions are set directly.
proc place_column_macro { inst x y orient dbu } {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

foreach bank {0 1 2 3} {
  set detail [lindex [dict get $detail_banks $bank] 0]
  set summary [lindex [dict get $summary_banks $bank] 0]
  place_column_macro $detail $column_x($bank) $die_lly $column_orient($bank) $dbu
  place_column_macro $summary $column_x($bank) [expr {$die_lly + $detail_height + $column_gap}] $column_orient($bank) $dbu
  utl::info FLW 706 "column $bank at x [format %.3f $column_x($bank)] $column_orient($bank): [$detail getName], [$summary getName]"
}
