# TIMING, CELLS AND REGIONS
# The placement reports run first on the same session, so that global routing sees the
# slow corner's timing as in the flow's own stage.
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source [file dirname [info script]]/report_place.tcl

# A test case may damage the database, or the router's reports, to show that the checks
# below stop it.
if { [info exists ::env(CUT_EDITS)] } {
  source $::env(CUT_EDITS)
}

set ::env(REPORTS_DIR) $out_dir
source [file dirname [info script]]/report_regions.tcl

set cut_block [ord::get_db_block]
set cut_dbu [$cut_block getDbUnitsPerMicron]
set cut_die [$cut_block getDieArea]

proc um { value } {
  return [expr {$value / double($::cut_dbu)}]
}

proc read_lines { path } {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# GLOBAL ROUTE
# The layer range and adjustments are those that the floorplan stored in the database.
set congestion_file $out_dir/cuts_congestion.rpt
file delete $congestion_file
utl::teeStringBegin
global_route -congestion_iterations 30 -verbose -congestion_report_file $congestion_file
set route_log [utl::teeStringEnd]

# The final congestion table: one row a layer and a total.
set usage {}
set in_table 0
foreach line [split $route_log "\n"] {
  if { [string match {*GRT-0096*} $line] } {
    set in_table 1
    continue
  }
  if { !$in_table || [regexp {^(Layer|-+)\s*} $line] } {
    continue
  }
  if { [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$} [string trim $line] \
      -> layer resource demand percent max_h max_v total] } {
    lappend usage [list $layer $resource $demand $percent $max_h $max_v $total]
    if { $layer == "Total" } {
      break
    }
  } elseif { [string trim $line] != "" } {
    utl::error FLW 781 "unparsed line in the congestion table: $line"
  }
}
if { [llength $usage] == 0 || [lindex $usage end 0] != "Total" } {
  utl::error FLW 782 "global route printed no final congestion table"
}
set overflow [lindex $usage end 6]

# SPANS
# The three regions and the macro columns between them, west to east.
set macro_boxes {}
foreach inst [$cut_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach region {main channel_a channel_b} {
  lassign [dict get $::region_boxes $region] west($region) south east($region)
}
set spans [list \
  main      $west(main) $east(main) \
  column_0  $east(main) $west(channel_a) \
  channel_a $west(channel_a) $east(channel_a) \
  column_12 $east(channel_a) $west(channel_b) \
  channel_b $west(channel_b) $east(channel_b) \
  column_3  $east(channel_b) [$cut_die xMax]]
set span_names {}
foreach {name low high} $spans {
  lappend span_names $name
}

proc span_of { x } {
  foreach {name low high} $::spans {
    if { $x >= $low && $x < $high } {
      return $name
    }
  }
  return [lindex $::span_names end]
}

# OVERFLOW MAP
# Overflow of the congestion report summed by span and by eighth of the height.
set map_rows 8
set die_height [expr {[$cut_die yMax] - [$cut_die yMin]}]
foreach name $span_names {
  for { set row 0 } { $row < $map_rows } { incr row } {
    set map($name,$row) 0
  }
}
set map_total 0
set entry_congestion ""

# The router writes no congestion report for a route without overflow. A missing report
# then reads as no entries, and the totals below stop one that the table says is due.
set congestion_lines {}
if { [file exists $congestion_file] } {
  set congestion_lines [read_lines $congestion_file]
}
foreach line $congestion_lines {
  if { [regexp {^violation type: (Horizontal|Vertical) congestion$} $line] || [regexp {^\tsrcs: } $line] } {
    continue
  } elseif { [regexp {^\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> entry_congestion] } {
    continue
  } elseif { [regexp {^\tbbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer \S+$} $line \
      -> x1 y1 x2 y2] } {
    if { $entry_congestion == "" } {
      utl::error FLW 784 "congestion entry without a comment line before $line"
    }
    set row [expr {min($map_rows - 1, int(($y1 + $y2) / 2 * $cut_dbu * $map_rows / $die_height))}]
    set name [span_of [expr {($x1 + $x2) / 2 * $cut_dbu}]]
    incr map($name,$row) $entry_congestion
    incr map_total $entry_congestion
    set entry_congestion ""
  } elseif { $line != "" } {
    utl::error FLW 785 "unparsed line in $congestion_file: $line"
  }
}
if { $map_total != $overflow } {
  utl::error FLW 786 "the congestion report holds $map_total tracks of overflow, the table $overflow"
}

# CUTS
# Three cuts lie on the boundaries between the source groups' quarters of the outer edge,
# the middle one at half height, and one in the seam between the detailed and the summary
# banks. Each is moved to the nearest gcell boundary, so that a guide that crosses it
# belongs to a wire that runs on across the boundary.
set gcell_y [lsort -integer [[$cut_block getGCellGrid] getGridY]]
set seam_low [$cut_die yMax]
set seam_high [$cut_die yMin]
foreach box $macro_boxes {
  if { [$box yMin] > [$cut_die yMin] } {
    set seam_high [expr {max($seam_high, [$box yMin])}]
  }
  if { [$box yMax] < [$cut_die yMax] } {
    set seam_low [expr {min($seam_low, [$box yMax])}]
  }
}
set wanted [list \
  [expr {[$cut_die yMin] + $die_height / 4}] \
  [expr {[$cut_die yMin] + $die_height / 2}] \
  [expr {[$cut_die yMin] + 3 * $die_height / 4}] \
  [expr {($seam_low + $seam_high) / 2}]]
set cuts {}
foreach y $wanted {
  set best [lindex $gcell_y 0]
  foreach grid $gcell_y {
    if { abs($grid - $y) < abs($best - $y) } {
      set best $grid
    }
  }
  lappend cuts $best
}
set gcell_height [expr {[lindex $gcell_y 1] - [lindex $gcell_y 0]}]

proc transform_box { inst box } {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MY   { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    MX   { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
  }
  utl::error FLW 787 "[$inst getName] has orientation [$inst getOrient], which the cut report does not handle"
}

# Blockages of a layer: macro obstructions and pins, supply wires and the supply vias'
# shapes on that layer.
proc layer_blockages { layer } {
  set boxes {}
  foreach inst [$::cut_block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] == $layer } {
        lappend boxes [transform_box $inst $box]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] == $layer } {
            lappend boxes [transform_box $inst $box]
          }
        }
      }
    }
  }
  foreach net [$::cut_block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          if { [$wire getTechLayer] == $layer } {
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
          continue
        }
        set via [$wire getBlockVia]
        if { $via == "NULL" } {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] == $layer } {
            lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return $boxes
}

# A track is free across a cut when no blockage within one gcell above or below the cut
# comes nearer its centre line than half a wire width and the spacing.
proc free_tracks { layer boxes y } {
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set band_low [expr {$y - $::gcell_height}]
  set band_high [expr {$y + $::gcell_height}]
  set intervals {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $y1 < $band_high && $y2 > $band_low } {
      lappend intervals [list [expr {$x1 - $keep}] [expr {$x2 + $keep}]]
    }
  }
  set intervals [lsort -integer -index 0 $intervals]
  set counts [dict create]
  foreach name $::span_names {
    dict set counts $name 0
  }
  set next 0
  foreach x [lsort -integer [[$::cut_block findTrackGrid $layer] getGridX]] {
    while { $next < [llength $intervals] && [lindex $intervals $next 1] <= $x } {
      incr next
    }
    set blocked 0
    for { set index $next } { $index < [llength $intervals] } { incr index } {
      lassign [lindex $intervals $index] low high
      if { $low >= $x } {
        break
      }
      if { $high > $x } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      dict incr counts [span_of $x]
    }
  }
  return $counts
}

set tech [ord::get_db_tech]
set cut_layers {M3 M5}
foreach layer_name $cut_layers {
  set layer [$tech findLayer $layer_name]
  set boxes [layer_blockages $layer]
  foreach y $cuts {
    set tracks($layer_name,$y) [free_tracks $layer $boxes $y]
    foreach name $span_names {
      set crossing($layer_name,$y,$name) {}
    }
  }
}

# Nets whose guides on a layer run across a cut, by the span that holds the guide.
foreach net [$cut_block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if { $layer_name ni $cut_layers } {
      continue
    }
    set box [$guide getBox]
    foreach y $cuts {
      if { [$box yMin] < $y && [$box yMax] > $y } {
        set key $layer_name,$y,[span_of [expr {([$box xMin] + [$box xMax]) / 2}]]
        if { [lindex $crossing($key) end] != $net } {
          lappend crossing($key) $net
        }
      }
    }
  }
}

# REPORT
set report [open $::env(OUT_REPORT) w]
puts $report "database $::env(IN_ODB)"
puts $report [format "die %.3f x %.3f um, signal layers %s to %s" [um [$cut_die dx]] [um [$cut_die dy]] \
  [[$tech findRoutingLayer [$cut_block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$cut_block getMaxRoutingLayer]] getName]]

puts $report "\nTIMING AT SS AFTER PLACEMENT"
foreach line [read_lines $out_dir/timing.rpt] {
  puts $report $line
}
puts $report [lindex [read_lines $out_dir/cells.rpt] 0]

puts $report "\nREGIONS"
foreach line [read_lines $out_dir/3_regions.rpt] {
  puts $report $line
}

puts $report "\nGLOBAL ROUTE USAGE"
puts $report [format "%-6s %9s %9s %7s %6s %6s %8s" layer resource demand usage max_h max_v overflow]
foreach row $usage {
  lassign $row layer resource demand percent max_h max_v total
  puts $report [format "%-6s %9d %9d %6.2f%% %6d %6d %8d" $layer $resource $demand $percent $max_h $max_v $total]
}
puts $report "overflow $overflow"

puts $report "\nOVERFLOW MAP (tracks, north row first)"
set header [format "%-16s" y_um]
foreach name $span_names {
  append header [format " %9s" $name]
}
puts $report $header
for { set row [expr {$map_rows - 1}] } { $row >= 0 } { incr row -1 } {
  set line [format "%6.1f to %6.1f " [um [expr {$row * $die_height / $map_rows}]] \
    [um [expr {($row + 1) * $die_height / $map_rows}]]]
  foreach name $span_names {
    append line [format " %9d" $map($name,$row)]
  }
  puts $report $line
}

puts $report "\nVERTICAL USE AT THE CUTS"
puts $report [format "%-8s %-5s %7s %7s %7s" y_um layer nets tracks use]
foreach y $cuts {
  foreach layer_name $cut_layers {
    set nets 0
    set free 0
    foreach name $span_names {
      incr nets [llength $crossing($layer_name,$y,$name)]
      incr free [dict get $tracks($layer_name,$y) $name]
    }
    puts $report [format "%-8.2f %-5s %7d %7d %6.1f%%" [um $y] $layer_name $nets $free \
      [expr {$free ? 100.0 * $nets / $free : 0.0}]]
  }
}

puts $report "\nNETS AND FREE TRACKS AT THE CUTS BY SPAN (nets/tracks)"
set header [format "%-8s %-5s" y_um layer]
foreach name $span_names {
  append header [format " %11s" $name]
}
puts $report $header
foreach y $cuts {
  foreach layer_name $cut_layers {
    set line [format "%-8.2f %-5s" [um $y] $layer_name]
    foreach name $span_names {
      append line [format " %11s" "[llength $crossing($layer_name,$y,$name)]/[dict get $tracks($layer_name,$y) $name]"]
    }
    puts $report $line
  }
}
close $report
utl::info FLW 788 "cut report written to $::env(OUT_REPORT), overflow $overflow"
