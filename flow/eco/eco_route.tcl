read_db $::env(IN_ODB)
set block [ord::get_db_block]
set out $::env(OUT_DIR)

# DETAILED ROUTE
# Only the nets without wires are routed, with the flow's settings. Fillers are taken
# out first and put back after.
remove_fillers
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
set violations 0
if { [file exists $out/route_drc.rpt] } {
  set report [open $out/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $report
}

set open_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend open_nets [$net getName]
  }
}
if { $open_nets != {} } {
  utl::error ECO 203 "[llength $open_nets] nets have no wires after the route, such as [lindex $open_nets 0]"
}

# FILLERS BACK
# The frozen fillers go back under their own names wherever the edit left their sites
# free. filler_placement fills the rest of the gaps.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y [[[lindex [$block getRows] 0] getSite] getHeight] } {
    dict lappend rows $y [list [$box xMin] [$box xMax]]
  }
}

proc overlaps { rows x0 x1 y0 y1 height } {
  for { set y $y0 } { $y < $y1 } { incr y $height } {
    if { ![dict exists $rows $y] } {
      continue
    }
    foreach span [dict get $rows $y] {
      if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } {
        return 1
      }
    }
  }
  return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_masters [dict create]
set restored 0
set lost {}
set frozen [open $::env(FROZEN_CELLS)]
foreach line [split [read $frozen] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign $line name master_name type x y orient status
  if { $type != "CORE_SPACER" } {
    continue
  }
  dict set fill_masters $master_name 1
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  if { [overlaps $rows $x $x1 $y $y1 $row_height] } {
    lappend lost [list $name $master_name $x $y]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $frozen
filler_placement [lsort [dict keys $fill_masters]]
global_connect

set fill_report [open $out/fill.txt w]
puts $fill_report "restored $restored"
puts $fill_report "removed [llength $lost]"
foreach item $lost {
  puts $fill_report "removed [join $item { }]"
}
close $fill_report
check_placement

write_db $::env(OUT_ODB)
if { $violations > 0 } {
  utl::error ECO 201 "$violations routing violations remain, see $out/route_drc.rpt"
}
utl::info ECO 202 "routed with no violations, $restored frozen fillers restored, [llength $lost] removed"
