# FOOT REGION
# The drain engine and the ring master are fenced into the south end of the spine, next
# to the stream and ring pins. Their registers carry their module's name. Logic and
# buffers carry none, so a cell joins when every net on it reaches only members, ports or
# pins of the lower slices. Fenced rows are closed to other cells, and buffers that repair
# adds later may join no group, so this runs again before detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set foot_density 0.5
set global_fanout 32

proc is_free_cell { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

# A net with many pins (clocks, resets, scan enable, enables of whole words) does not
# tie a cell to either side. A slice pin counts as part of the foot only below its top,
# so that no buffer of an upper slice's net is held in the fence.
proc stays_in_foot { inst members global_fanout pin_limit } {
  set touches 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pins [$net getITerms]
    if { [llength $pins] > $global_fanout } {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if { $other_inst == $inst } {
        continue
      }
      if { [[$other_inst getMaster] isBlock] } {
        if { [[$other getBBox] yMax] > $pin_limit } {
          return 0
        }
        continue
      }
      if { ![dict exists $members [$other_inst getName]] } {
        return 0
      }
      set touches 1
    }
  }
  return $touches
}

proc grow_members { block members global_fanout pin_limit } {
  set candidates {}
  foreach inst [$block getInsts] {
    if { [is_free_cell $inst] && ![dict exists $members [$inst getName]] && [$inst getGroup] == "NULL" } {
      lappend candidates $inst
    }
  }
  set changed 1
  while { $changed } {
    set changed 0
    set left {}
    foreach inst $candidates {
      if { [stays_in_foot $inst $members $global_fanout $pin_limit] } {
        dict set members [$inst getName] 1
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  return $members
}

proc cell_area { block members } {
  set area 0.0
  foreach name [dict keys $members] {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc fence_top { area density x1 x2 y1 row_height } {
  return [expr {$y1 + int(ceil($area / ($density * ($x2 - $x1) * $row_height))) * $row_height}]
}

set region [$block findRegion foot]
if { $region == "NULL" } {
  set group ""
} else {
  set group [lindex [$region getGroups] 0]
}

# MEMBERS
set seeds [dict create]
if { $group != "" } {
  foreach inst [$group getInsts] {
    dict set seeds [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if { [is_free_cell $inst] && [regexp {^(u_drain_engine|u_regs)\.} [$inst getName]] } {
    dict set seeds [$inst getName] 1
  }
}

# The spine rows give the fence its width, and a first count without slice pins its
# height, below which the lower slices' pins then count.
set x1 ""
set x2 ""
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { $x1 == "" || [$box xMin] < $x1 } {
    set x1 [$box xMin]
  }
  if { $x2 == "" || [$box xMax] > $x2 } {
    set x2 [$box xMax]
  }
  set row_height [$box dy]
}
set y1 [[$block getDieArea] yMin]

if { $region == "NULL" } {
  set first [grow_members $block $seeds $global_fanout -1]
  set pin_limit [fence_top [cell_area $block $first] $foot_density $x1 $x2 $y1 $row_height]
} else {
  set pin_limit [[lindex [$region getBoundaries] 0] yMax]
}
set members [grow_members $block $seeds $global_fanout $pin_limit]
set area [cell_area $block $members]

# FENCE
# The fence spans the spine rows and is as tall as its cells need at the foot's density.
if { $region == "NULL" } {
  set region [odb::dbRegion_create $block foot]
  odb::dbBox_create $region $x1 $y1 $x2 [fence_top $area $foot_density $x1 $x2 $y1 $row_height]
  set group [odb::dbGroup_create $region foot_cells]
}

set added 0
dict for {name flag} $members {
  set inst [$block findInst $name]
  if { [$inst getGroup] == "NULL" } {
    $group addInst $inst
    incr added
  }
}

set box [lindex [$region getBoundaries] 0]
set fence_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
utl::info FLW 861 [format "foot up to y %.2f um: %d cells (%d new), %.1f um2, %.1f%% of its area" \
  [expr {[$box yMax] / double($dbu)}] [dict size $members] $added [expr {$area / ($dbu * $dbu)}] \
  [expr {100.0 * $area / $fence_area}]]
if { $area > 0.8 * $fence_area } {
  utl::error FLW 862 "the foot region is over 80% full"
}
