# SPINE PINS
# Every signal pin but the sources sits on the east (spine) edge on M6, over column 3,
# from the south end upwards in interface groups. The pin placer keeps off an edge that
# a macro abuts, so these pins are placed here, on free M6 tracks between the straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]

set m6 [[ord::get_db_tech] findLayer M6]
set track_pitch 0.064
set track_offset 0.016
set pin_step 3
set clearance 0.064

set order {
  core_clk core_rst_n ring_clk ring_rst_n scan_en test_mode scan_in scan_out
  cap_run ts_value drn_cmd_valid drn_cmd_buffer drn_cmd_queue drn_credit
  drn_valid drn_last drn_data ring_in_valid ring_in_sof ring_in_data
  ring_out_valid ring_out_sof ring_out_data
}

# Strap spans on M6, in microns.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire getTechLayer] == $m6 } {
        lappend straps [list [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
}

proc track_is_free { y straps clearance } {
  foreach strap $straps {
    lassign $strap low high
    if { $y > $low - $clearance && $y < $high + $clearance } {
      return 0
    }
  }
  return 1
}

proc bus_bits { block name } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name == $name } {
      return [list $bterm_name]
    }
    if { [regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index] } {
      lappend bits [list $index $bterm_name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set placed {}
set track 2
foreach group $order {
  set names [bus_bits $block $group]
  if { $names == {} } {
    utl::error FLW 731 "no port $group"
  }
  foreach name $names {
    while { ![track_is_free [expr {$track_offset + $track * $track_pitch}] $straps $clearance] } {
      incr track
    }
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M6 -location [list $die_urx $y] -force_to_die_boundary
    lappend placed $name
    incr track $pin_step
  }
}

# Anything left on the spine side is a port that this list does not know.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} || [string match src_* $name] } {
    continue
  }
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 732 "port $name has no place on the spine edge"
  }
}
utl::info FLW 733 "[llength $placed] spine pins up to y [format %.2f [expr {$track_offset + $track * $track_pitch}]]"
