# BLOCK PINS
# The source pins face the slice that reads them, on the outer die edge and on the same
# M6 track as that slice's own pin, so each source is a straight 2 um wire. Every other
# pin sits on the south edge at the spine's foot, on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc slice_iterms { bterm } {
  set iterms {}
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc centre_x { box } {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y { box } {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SOURCE PINS
set source_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match src_* $name] } {
    continue
  }
  set iterms [slice_iterms $bterm]
  if { [llength $iterms] != 1 } {
    utl::error FLW 831 "$name reaches [llength $iterms] slice pins, expected one"
  }
  set iterm [lindex $iterms 0]
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  if { [centre_x $box] < $die_centre } {
    set x [$die xMin]
  } else {
    set x [$die xMax]
  }
  place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
    -location [list [expr {$x / double($dbu)}] [expr {[centre_y $box] / double($dbu)}]]
  incr source_count
}

# SPINE EDGES
# The spine lies between the inner edges of the west and the east slices.
set spine_x1 [$die xMin]
set spine_x2 [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMax] <= $die_centre } {
      set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    } else {
      set spine_x2 [expr {min($spine_x2, [$box xMin])}]
    }
  }
}

# FOOT PINS IN ORDER
# West to east: the scan ports of the west slices, the ring entry (the ring goes on to
# slice 0), the stream's low half, clocks, resets, test and trigger in the middle where
# the trees to all four slices start, the stream's high half and handshake, the top's
# own chains, the ring exit (after slice 3) and the scan ports of the east slices.
proc bus_bits { block pattern } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set west_scan {}
set east_scan {}
set top_scan {}
foreach name [concat [bus_bits $block {scan_in*}] [bus_bits $block {scan_out*}]] {
  set iterms [slice_iterms [$block findBTerm $name]]
  if { $iterms == {} } {
    lappend top_scan $name
  } elseif { [llength $iterms] == 1 && [centre_x [[lindex $iterms 0] getBBox]] < $die_centre } {
    lappend west_scan $name
  } elseif { [llength $iterms] == 1 } {
    lappend east_scan $name
  } else {
    utl::error FLW 832 "$name reaches [llength $iterms] slices"
  }
}

set tdata [bus_bits $block {axis_tdata*}]
set order [concat \
  $west_scan \
  [bus_bits $block {ring_in_*}] \
  [lrange $tdata 0 63] \
  core_clk core_rst_n ring_clk ring_rst_n scan_en test_mode trig_in \
  [lrange $tdata 64 end] \
  [bus_bits $block {axis_tkeep*}] axis_tlast axis_tvalid axis_tready \
  $top_scan \
  [bus_bits $block {ring_out_*}] \
  $east_scan]

# FREE M5 TRACKS
# M5 tracks under an M7 strap are left out, because the rails reach the straps there
# through stacked vias with pads on M5.
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $m7 } {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]

proc track_is_free { x straps clearance } {
  foreach strap $straps {
    lassign $strap low high
    if { $x > $low - $clearance && $x < $high + $clearance } {
      return 0
    }
  }
  return 1
}

set free_tracks {}
set first [expr {($spine_x1 + $clearance - $track_offset + $track_pitch - 1) / $track_pitch}]
set last [expr {($spine_x2 - $clearance - $track_offset) / $track_pitch}]
for { set track $first } { $track <= $last } { incr track } {
  set x [expr {$track_offset + $track * $track_pitch}]
  if { [track_is_free $x $straps $clearance] } {
    lappend free_tracks $x
  }
}

# The pins are spread evenly over the free tracks, which puts them on every other
# track wherever the straps leave room for that.
if { [llength $free_tracks] < [llength $order] } {
  utl::error FLW 834 "the spine's foot has [llength $free_tracks] free M5 tracks for [llength $order] pins"
}
set placed {}
foreach name $order {
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 833 "no port $name"
  }
  set x [lindex $free_tracks [expr {[llength $placed] * [llength $free_tracks] / [llength $order]}]]
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]]
  lappend placed $name
}

# Anything left is a port that neither list knows.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} || [string match src_* $name] } {
    continue
  }
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 835 "port $name has no place at the spine's foot"
  }
}
utl::info FLW 836 [format "%d source pins, %d foot pins on %d free M5 tracks from x %.3f to %.3f um" \
  $source_count [llength $placed] [llength $free_tracks] [expr {[lindex $free_tracks 0] / double($dbu)}] \
  [expr {[lindex $free_tracks end] / double($dbu)}]]
