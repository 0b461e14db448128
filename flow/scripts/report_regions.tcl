# REGION DENSITY
# Standard-cell area (no taps) with its centre in each region, over the row area there,
# and how many registers of each region's plan were placed in it.
source [file dirname [info script]]/region_boxes.tcl
set area_unit [expr {double($dbu) * $dbu}]

proc overlap { a1 a2 b1 b2 } {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

proc region_at { x y } {
  foreach region {main channel_a channel_b} {
    lassign [dict get $::region_boxes $region] x1 y1 x2 y2
    if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
      return $region
    }
  }
  return ""
}

foreach region {main channel_a channel_b} {
  set rows($region) 0.0
  set cells($region) 0.0
  set planned($region) 0
  set inside($region) 0
  lassign [dict get $::region_boxes $region] x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set rows($region) [expr {$rows($region) + [overlap $x1 $x2 [$row_box xMin] [$row_box xMax]] \
      * double([overlap $y1 $y2 [$row_box yMin] [$row_box yMax]])}]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set inst_box [$inst getBBox]
  set here [region_at [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}] \
    [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]]
  if { $here != "" } {
    set cells($here) [expr {$cells($here) + double([$master getWidth]) * [$master getHeight]}]
  }
  if { [$master isSequential] } {
    set plan [region_of [string map {\\ ""} [$inst getName]]]
    if { $plan != "" } {
      incr planned($plan)
      if { $plan == $here } {
        incr inside($plan)
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_regions.rpt w]
puts $report [format "%-10s %9s %9s %8s %18s" region rows_um2 cells_um2 density planned_registers]
foreach region {main channel_a channel_b} {
  set line [format "%-10s %9.1f %9.1f %7.1f%% %8d of %7d" $region [expr {$rows($region) / $area_unit}] \
    [expr {$cells($region) / $area_unit}] [expr {100.0 * $cells($region) / $rows($region)}] \
    $inside($region) $planned($region)]
  puts $report $line
  utl::info FLW 751 $line
}
close $report
