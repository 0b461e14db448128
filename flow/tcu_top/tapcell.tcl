# ROWS
# Rows are cut around the slices, and then every row piece outside the spine goes, so the
# channel between stacked slices stays plain. The outer margins get rows of their own for
# the source ports' buffers.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]

set spine_x1 [$die xMin]
set spine_x2 [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMax] <= $die_centre } {
      set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    } elseif { [$box xMin] >= $die_centre } {
      set spine_x2 [expr {min($spine_x2, [$box xMin])}]
    } else {
      utl::error FLW 821 "[$inst getName] straddles the spine"
    }
  }
}

# Rows at the height of the channel run across the whole die. Their spine part is
# made again as a row of its own, inside the halo, so that the spine keeps every row.
set kept 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $spine_x1 && [$box xMax] <= $spine_x2 } {
    incr kept
    continue
  }
  if { [$box xMin] < $spine_x1 && [$box xMax] > $spine_x2 } {
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set halo [expr {round($halo_x * $dbu)}]
    set first_site [expr {($spine_x1 + $halo - $origin_x + $site_width - 1) / $site_width}]
    set last_site [expr {($spine_x2 - $halo - $origin_x) / $site_width}]
    odb::dbRow_create $block [$row getName]_spine $site [expr {$origin_x + $first_site * $site_width}] \
      [lindex [$row getOrigin] 1] [$row getOrient] [$row getDirection] [expr {$last_site - $first_site}] $site_width
    incr kept
  }
  odb::dbRow_destroy $row
  incr removed
}
utl::info FLW 822 [format "spine rows from x %.3f to %.3f um: %d kept, %d row pieces outside removed" \
  [expr {$spine_x1 / double($dbu)}] [expr {$spine_x2 / double($dbu)}] $kept $removed]

# MARGIN ROWS
# A row runs along each outer margin at the height of every spine row, from the die edge
# to 0.5 um short of the slice, which leaves room for a tap and four BUFx2 in each row.
set west_edge [$die xMax]
set east_edge [$die xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMax] <= $die_centre } {
      set west_edge [expr {min($west_edge, [$box xMin])}]
    } else {
      set east_edge [expr {max($east_edge, [$box xMax])}]
    }
  }
}
set margin_gap [expr {round(0.5 * $dbu)}]
set margin_rows 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set y [lindex [$row getOrigin] 1]
  set west_sites [expr {($west_edge - $margin_gap - [$die xMin]) / $site_width}]
  set east_first [expr {($east_edge + $margin_gap + $site_width - 1) / $site_width}]
  set east_sites [expr {[$die xMax] / $site_width - $east_first}]
  odb::dbRow_create $block [$row getName]_west $site [$die xMin] $y [$row getOrient] [$row getDirection] \
    $west_sites $site_width
  odb::dbRow_create $block [$row getName]_east $site [expr {$east_first * $site_width}] $y [$row getOrient] \
    [$row getDirection] $east_sites $site_width
  incr margin_rows 2
}
utl::info FLW 823 [format "%d margin rows, west to x %.3f um, east from x %.3f um" $margin_rows \
  [expr {($west_edge - $margin_gap) / double($dbu)}] [expr {($east_edge + $margin_gap) / double($dbu)}]]

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The tap command skips rows this short beside a macro, so a margin row without a tap
# gets one at its die edge end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} } {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $taps_by_y [$box yMin]] } {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { $tapped } {
    continue
  }
  if { [$box xMin] < $die_centre } {
    set x [$box xMin]
  } else {
    set x [expr {[$box xMax] - [$tap_master getWidth]}]
  }
  set tap [odb::dbInst_create $block $tap_master TAP_[$row getName]]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::info FLW 824 "$added taps added in rows that the tap command skipped"
