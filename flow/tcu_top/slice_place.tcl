# SLICE PLACEMENT
# Two stacked slices on each side of the spine. u_slice_0 (south) and u_slice_1 (north)
# stand R0 with their outer edge west, u_slice_3 (south) and u_slice_2 (north) are their
# mirror images (MY). The lower slices sit on the south die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set margin [expr {round(2.0 * $dbu)}]
set max_channel [expr {round(10.0 * $dbu)}]

# FIND THE SLICES
set slices [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] != "tcu_slice" } {
    utl::error FLW 811 "unexpected block [$master getName] ([$inst getName])"
  }
  if { ![regexp {^u_slice_([0-3])$} [$inst getName] -> index] } {
    utl::error FLW 812 "slice [$inst getName] carries no index"
  }
  dict set slices $index $inst
}
if { [dict size $slices] != 4 } {
  utl::error FLW 813 "expected four slices, found [dict size $slices]"
}

set master [[dict get $slices 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# STACKING PITCH
# The upper slices go on the first height that is a whole number of rows (0.27 um) and
# of M6 tracks (0.064 um), so that their M6 pins land on the top's tracks.
proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitchY]
set grid [expr {$row_height * $m6_pitch / [gcd $row_height $m6_pitch]}]

set lower_y [$die yMin]
set upper_y [expr {$lower_y + (($height / $grid) + 1) * $grid}]
set channel [expr {$upper_y - $lower_y - $height}]
if { $channel > $max_channel } {
  utl::error FLW 814 "channel between stacked slices is [expr {$channel / double($dbu)}] um"
}
# The core is cut to whole rows, and the upper slices must stay inside it.
set core [$block getCoreArea]
set top_y [expr {$upper_y + $height}]
if { $top_y > [$core yMax] || [$die yMax] - $top_y >= $row_height } {
  utl::error FLW 815 "die height [expr {[$die dy] / double($dbu)}] um, stacked slices need [expr {($top_y - $lower_y) / double($dbu)}] um"
}

set west_x [expr {[$die xMin] + $margin}]
set east_x [expr {[$die xMax] - $margin - $width}]
set spine [expr {$east_x - $west_x - $width}]
if { $spine < round(20.0 * $dbu) } {
  utl::error FLW 816 "spine is [expr {$spine / double($dbu)}] um wide"
}

# PLACE
set places [dict create \
  0 [list $west_x $lower_y R0] \
  1 [list $west_x $upper_y R0] \
  2 [list $east_x $upper_y MY] \
  3 [list $east_x $lower_y MY]]

dict for {index place} $places {
  lassign $place x y orient
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    utl::error FLW 817 "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 818 [format "%s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 819 [format "spine %.3f um, channel %.3f um" \
  [expr {$spine / double($dbu)}] [expr {$channel / double($dbu)}]]
