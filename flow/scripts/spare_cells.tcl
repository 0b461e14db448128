# SPARE CELL GROUPS
# Groups of SPARE_GROUP (master and count pairs) on a grid over the row area, after the
# first global placement and before the scan chains are stitched, so that the spare
# flops join the chains like any flop. A metal ECO finds the spares by their names.
source [file dirname [info script]]/spare_procs.tcl

proc ::spares::is_function_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
                  && ![::spares::is_spare $inst]}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set metric $::env(SPARE_METRIC)
if { $metric ni {manhattan euclidean} } {
  utl::error FLW 905 "SPARE_METRIC is '$metric', not manhattan or euclidean"
}

set group_cells {}
foreach {master_name count} $::env(SPARE_GROUP) {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 901 "no spare master $master_name"
  }
  lappend group_cells $master $count
}
lassign $::env(SPARE_TIE_CELLS) tie_high_name tie_low_name
set tie_high [$db findMaster $tie_high_name]
set tie_low [$db findMaster $tie_low_name]
if { $tie_high == "NULL" || $tie_low == "NULL" } {
  utl::error FLW 902 "no tie cells $::env(SPARE_TIE_CELLS)"
}
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [$block findNet $::env(SPARE_SCAN_ENABLE)]
if { $clock_net == "NULL" || $scan_enable == "NULL" } {
  utl::error FLW 903 "no net on $::env(SPARE_CLOCK) or $::env(SPARE_SCAN_ENABLE)"
}

# REGIONS
# Rows of one span form a region. Spans narrower than 5 um, the margin rows of the
# top's source port buffers, take no group.
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key "[$box xMin] [$box xMax]"
  if { [dict exists $spans $key] } {
    lassign [dict get $spans $key] y1 y2
    dict set spans $key [list [expr {min($y1, [$box yMin])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set spans $key [list [$box yMin] [$box yMax]]
  }
}
set regions {}
dict for {key heights} $spans {
  lassign $key x1 x2
  lassign $heights y1 y2
  if { $x2 - $x1 >= 5 * $dbu } {
    lappend regions [list $x1 $y1 $x2 $y2]
  }
}

# GRID
# Each region takes the fewest points whose reach in SPARE_METRIC, 2 um short of
# SPARE_REACH for the group's own extent and legalization, covers all of it. A point
# with no function register within 10 um beyond its reach is dropped, because the later
# placements move registers only locally.
set plan_reach [expr {$reach - 2 * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  if { [::spares::is_function_register $inst] } {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set points {}
set dropped 0
foreach region $regions {
  lassign $region x1 y1 x2 y2
  set best {}
  for { set columns 1 } { $columns <= 4 } { incr columns } {
    set half_x [expr {($x2 - $x1) / (2.0 * $columns)}]
    if { $half_x >= $plan_reach } {
      continue
    }
    if { $metric == "manhattan" } {
      set half_y [expr {$plan_reach - $half_x}]
    } else {
      set half_y [expr {sqrt(double($plan_reach) ** 2 - $half_x ** 2)}]
    }
    set rows [expr {int(ceil(($y2 - $y1) / (2.0 * $half_y)))}]
    if { $best == {} || $columns * $rows < [lindex $best 0] * [lindex $best 1] } {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  for { set i 0 } { $i < $columns } { incr i } {
    for { set j 0 } { $j < $rows } { incr j } {
      set x [expr {round($x1 + ($i + 0.5) * ($x2 - $x1) / $columns)}]
      set y [expr {round($y1 + ($j + 0.5) * ($y2 - $y1) / $rows)}]
      set served 0
      foreach register $registers {
        lassign $register rx ry
        if { [::spares::distance [expr {$rx - $x}] [expr {$ry - $y}] $metric] <= $reach + 10 * $dbu } {
          set served 1
          break
        }
      }
      if { $served } {
        lappend points [list $x $y]
      } else {
        incr dropped
      }
    }
  }
}

# CELLS
# Each group is packed in rows of about 3 um around its point, ties first.
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set packed_width [expr {3 * $dbu}]
set spare_insts {}
set tie_nets {}
set group 0
foreach point $points {
  lassign $point x y
  set one [odb::dbNet_create $block spare_g${group}_one]
  set zero [odb::dbNet_create $block spare_g${group}_zero]
  lappend tie_nets $one $zero
  set members {}
  foreach {master level} [list $tie_high one $tie_low zero] {
    set inst [odb::dbInst_create $block $master spare_g${group}_tie_[expr {$level == "one" ? "hi" : "lo"}]]
    [$inst findITerm [expr {$level == "one" ? "H" : "L"}]] connect [set $level]
    lappend members $inst
  }
  set index [dict create]
  foreach {master count} $group_cells {
    set kind [::spares::kind [$master getName]]
    for { set k 0 } { $k < $count } { incr k } {
      dict incr index $kind
      set inst [odb::dbInst_create $block $master spare_g${group}_${kind}_[expr {[dict get $index $kind] - 1}]]
      if { $kind == "flop" } {
        [$inst findITerm D] connect $zero
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        set level [::spares::tie_level $kind]
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect [set $level]
          }
        }
      }
      lappend members $inst
    }
  }

  set width 0
  foreach inst $members {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set rows_needed [expr {int(ceil(double($width) / $packed_width))}]
  set cursor_x [expr {$x - $packed_width / 2}]
  set cursor_y [expr {$y - $rows_needed * $row_height / 2}]
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if { $cursor_x + $cell_width > $x + $packed_width / 2 } {
      set cursor_x [expr {$x - $packed_width / 2}]
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x $cell_width
    lappend spare_insts $inst
  }
  incr group
}
global_connect

# LEGALIZATION
# The legalizer is run for the spares alone. Every other cell goes back to its place of
# the first global placement, which the stitch reads. The spares are then fixed, so that
# the timing-driven placement works round them and nothing moves them later.
set others {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![::spares::is_spare $inst] } {
    lappend others $inst [$inst getLocation]
  }
}
detailed_placement
foreach {inst location} $others {
  $inst setLocation {*}$location
}
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}

# DONT_TOUCH
# Spare gates, ties and tie nets are held from repair. The flops stay free, because the
# tree builder stops at a dont_touch flop, and their chain links need hold repair.
set held {}
foreach inst $spare_insts {
  if { ![[$inst getMaster] isSequential] } {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

utl::info FLW 904 "[llength $points] spare groups of [expr {[llength $spare_insts] / max(1, [llength $points])}] cells in [llength $regions] regions, $dropped grid points without registers dropped"
