# STOCK TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL ROWS
# The stock command may leave row pieces beside the macros under 14 um with no tap. Every
# row piece is checked here, and a tap goes where a site would lie more than 25 um from
# the nearest one, inside the kit's 30 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr {round(25.0 * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}

proc add_tap { block master row x index } {
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master TAP_CHANNEL_$index]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_start [$box xMin]
  set row_end [$box xMax]
  set y [$box yMin]
  set row_taps {}
  if { [dict exists $taps_by_row $y] } {
    foreach x [dict get $taps_by_row $y] {
      if { $x >= $row_start && $x < $row_end } {
        lappend row_taps $x
      }
    }
  }
  set row_taps [lsort -integer $row_taps]

  if { $row_taps == {} } {
    add_tap $block $tap_master $row $row_start [incr added]
    set row_taps [list $row_start]
    if { $row_end - $tap_width - $row_start > $reach } {
      add_tap $block $tap_master $row [expr {$row_end - $tap_width}] [incr added]
      lappend row_taps [expr {$row_end - $tap_width}]
    }
  }

  set previous $row_start
  foreach x [concat $row_taps [list $row_end]] {
    while { $x - $previous > 2 * $reach && $x - $previous - 2 * $reach >= $tap_width } {
      set previous [expr {$previous + 2 * $reach}]
      add_tap $block $tap_master $row $previous [incr added]
    }
    set previous $x
  }
}
utl::info FLW 761 "$added taps added in row pieces that the stock command left short"
