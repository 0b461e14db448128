# SOURCE PORT BUFFERS
# Global placement spreads the source ports' buffers into the spine, because the margin
# rows are too narrow for its density bins. Each buffer is therefore moved into a margin
# row on its port's side, the row nearest the port's height first, and fixed there.
# The buffer is a delay cell (HB4xp67, about 35 ps at FF and 70 ps at SS), because the
# top's registers arrive about 20 ps ahead of the slices' at FF and the source pins then
# miss hold. Hold buffers in their place filled the margin rows and its wires overflowed,
# while the source paths have over 130 ps of setup slack at SS.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

# Free room of each margin row, by side: {y orient next_x end_x}.
set margin(west) {}
set margin(east) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] < $die_centre } {
    set side west
  } elseif { [$box xMin] > $die_centre } {
    set side east
  } else {
    continue
  }
  lappend margin($side) [list [$box yMin] [$row getOrient] [expr {[$box xMin] + $tap_width}] \
    [expr {[$box xMax] - $tap_width}] [$box dy]]
}

set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match src_* [$bterm getName]] } {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer == "" } {
    utl::error FLW 891 "[$bterm getName] has no buffer"
  }
  set pin_box [$bterm getBBox]
  set side [expr {[$pin_box xMin] < $die_centre ? "west" : "east"}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer swapMaster $delay_master
  set width [$delay_master getWidth]

  set best -1
  set best_distance 0
  set index 0
  foreach row $margin($side) {
    lassign $row y orient next_x end_x height
    set distance [expr {abs($y + $height / 2 - $port_y)}]
    if { $next_x + $width <= $end_x && ($best < 0 || $distance < $best_distance) } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if { $best < 0 } {
    utl::error FLW 892 "no room in the $side margin rows for [$buffer getName]"
  }
  lassign [lindex $margin($side) $best] y orient next_x end_x height
  $buffer setOrient $orient
  $buffer setLocation $next_x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  lset margin($side) $best 2 [expr {$next_x + $width}]
  incr moved
}
utl::info FLW 893 "$moved source port buffers fixed in the margin rows"
