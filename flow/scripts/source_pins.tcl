# SOURCE PINS
# Each source's pins form one group on the outer (west) edge on M6, the sources in order
# from the south, src_valid lowest and the record bits ascending above it. The pins are
# fixed, so the pin placer and the later stages leave them where they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_height [expr {[$die yMax] - [$die yMin]}]

set m6 [[ord::get_db_tech] findLayer M6]
set sources 4
set record_bits 88
set clearance [expr {round(0.128 * $dbu)}]
set corner_tracks 2

# GROUPS IN SOURCE ORDER
set groups {}
for { set source 0 } { $source < $sources } { incr source } {
  set names [list "src_valid\[$source\]"]
  for { set bit 0 } { $bit < $record_bits } { incr bit } {
    lappend names "src_record\[[expr {$record_bits * $source + $bit}]\]"
  }
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 791 "no port $name"
    }
  }
  lappend groups $names
}
set listed [concat {*}$groups]
foreach bterm [$block getBTerms] {
  if { [string match src_* [$bterm getName]] && [lsearch -exact $listed [$bterm getName]] < 0 } {
    utl::error FLW 792 "source port [$bterm getName] belongs to no source group"
  }
}

# FREE M6 TRACKS
# The M6 straps are the block's supply pins. Tracks within two M6 pitches of a strap, and
# the two nearest each corner, are left out, because place_pin moves a pin off a track
# one pitch from a strap.
set straps {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
    if { [$box getTechLayer] == $m6 } {
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
if { $straps == {} } {
  utl::error FLW 793 "no M6 supply pins, the grid must stand before the source pins"
}

set grid [$block findTrackGrid $m6]
if { $grid == "NULL" } {
  utl::error FLW 794 "M6 has no tracks"
}
set tracks [lsort -integer [$grid getGridY]]
set tracks [lrange $tracks $corner_tracks end-$corner_tracks]

set free_tracks {}
foreach y $tracks {
  set free 1
  foreach strap $straps {
    lassign $strap low high
    if { $y > $low - $clearance && $y < $high + $clearance } {
      set free 0
      break
    }
  }
  if { $free } {
    lappend free_tracks $y
  }
}

# PLACEMENT BY QUARTERS
# Each pin takes the middle of its share of the quarter's free tracks, so the step between
# groups is the same as inside them.
set source 0
foreach names $groups {
  set low [expr {[$die yMin] + $source * $die_height / $sources}]
  set high [expr {[$die yMin] + ($source + 1) * $die_height / $sources}]
  set quarter {}
  foreach y $free_tracks {
    if { $y >= $low && $y < $high } {
      lappend quarter $y
    }
  }
  set count [llength $names]
  if { [llength $quarter] < $count } {
    utl::error FLW 795 "source $source has [llength $quarter] free M6 tracks for $count pins"
  }
  set index 0
  foreach name $names {
    set y [lindex $quarter [expr {(2 * $index + 1) * [llength $quarter] / (2 * $count)}]]
    place_pin -pin_name $name -layer M6 -location [list $die_llx [expr {$y / double($dbu)}]] \
      -force_to_die_boundary
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    if { ([$box yMin] + [$box yMax]) / 2 != $y || [$box xMin] != [$die xMin] } {
      utl::error FLW 796 "$name did not land on the track at y [expr {$y / double($dbu)}]"
    }
    if { [$bterm getFirstPinPlacementStatus] != "FIRM" } {
      utl::error FLW 797 "$name is [$bterm getFirstPinPlacementStatus], not fixed"
    }
    incr index
  }
  set first [[$block findBTerm [lindex $names 0]] getBBox]
  set last [[$block findBTerm [lindex $names end]] getBBox]
  utl::info FLW 798 [format "source %d: %d pins on %d free M6 tracks, y %.3f to %.3f um" $source $count \
    [llength $quarter] [expr {([$first yMin] + [$first yMax]) / 2.0 / $dbu}] \
    [expr {([$last yMin] + [$last yMax]) / 2.0 / $dbu}]]
  incr source
}
