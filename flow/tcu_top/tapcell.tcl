# ROWS
# Rows are cut around the slices, and then every row piece outside the spine goes: the
# outer margins carry only the wires to the source pins, and the channel between stacked
# slices stays plain.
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

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y
