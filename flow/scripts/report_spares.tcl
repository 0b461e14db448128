# SPARE CELL REPORT
# The spare groups against the level's settings, the distance from every function
# register to the nearest group, and the counts of spares and function cells. The stage
# fails on a register out of reach, a group that differs from the settings, a spare in a
# margin or a keep-out, or a spare wired otherwise than as inserted.
source [file dirname [info script]]/spare_procs.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A test case may damage the database first, to show that the report stops it.
if { [info exists ::env(SPARE_EDITS)] } {
  source $::env(SPARE_EDITS)
}

# SETTINGS
# The level's flow settings, read from its settings files with continued lines joined.
set settings [dict create]
foreach path $::env(FLOW_CONFIG) {
  set text [string map [list "\\\n" " "] [read [open $path]]]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
foreach name {SPARE_GROUP SPARE_TIE_CELLS SPARE_REACH SPARE_METRIC SPARE_CLOCK MACRO_ROWS_HALO_X} {
  if { ![dict exists $settings $name] } {
    utl::error FLW 911 "$::env(FLOW_CONFIG) sets no $name"
  }
}
set reach [expr {[dict get $settings SPARE_REACH] * $dbu}]
set metric [dict get $settings SPARE_METRIC]
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set margin [expr {2 * $dbu}]

set expected [dict create]
set expected_masters [dict create]
foreach {master count} [dict get $settings SPARE_GROUP] {
  dict incr expected [::spares::kind $master] $count
  dict set expected_masters [::spares::kind $master] $master
}
lassign [dict get $settings SPARE_TIE_CELLS] tie_high tie_low
dict set expected tie 2

set failures {}
proc fail { text } {
  lappend ::failures $text
}

# CELLS
set groups [dict create]
set function_cells 0
set taps 0
set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    incr taps
  } elseif { [$master getType] == "CORE_SPACER" } {
    continue
  } elseif { [regexp {^spare_g([0-9]+)_(.+)$} $name -> group member] } {
    dict lappend groups $group $inst
  } else {
    incr function_cells
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      set box [$inst getBBox]
      lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if { [dict size $groups] == 0 } {
  fail "no spare groups"
}

# The clock port behind a pin through buffers and inverters, or the cell that stops the
# trace, such as a clock gate.
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      return "no driver"
    }
    set master_name [[$driver getMaster] getName]
    if { ![regexp {^(BUF|INV|CLKBUF|HB)} $master_name] } {
      return "[$driver getName] ($master_name)"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "no port"
}

# GROUPS
set die [$block getDieArea]
set centres [dict create]
set spare_count 0
set spare_flops 0
set spare_ties 0
set own_leaves 0
dict for {group insts} $groups {
  set found [dict create]
  lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x1 y1 x2 y2
  set one [$block findNet spare_g${group}_one]
  set zero [$block findNet spare_g${group}_zero]
  foreach net [list $one $zero] suffix {one zero} {
    if { $net == "NULL" } {
      fail "group $group has no tie net spare_g${group}_$suffix"
    } elseif { ![$net isDoNotTouch] } {
      fail "tie net spare_g${group}_$suffix is not dont_touch"
    }
  }
  foreach inst $insts {
    incr spare_count
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    if { [$box xMin] < [$die xMin] + $margin || [$box xMax] > [$die xMax] - $margin \
           || [$box yMin] < [$die yMin] + $margin || [$box yMax] > [$die yMax] - $margin } {
      fail "$name lies within 2 um of the die edge"
    }
    foreach macro $macros {
      set keep [$macro getBBox]
      if { [$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo \
             && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo } {
        fail "$name lies in the keep-out of [$macro getName]"
      }
    }
    if { [regexp {_tie_(hi|lo)$} $name -> level] } {
      dict incr found tie
      incr spare_ties
      set want [expr {$level == "hi" ? $tie_high : $tie_low}]
      set net [expr {$level == "hi" ? $one : $zero}]
      if { $master_name != $want } {
        fail "$name is $master_name, not $want"
      }
      if { ![$inst isDoNotTouch] } {
        fail "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != $net } {
          fail "$name does not drive its group's tie net"
        }
      }
      continue
    }
    set kind [::spares::kind $master_name]
    if { ![regexp "^spare_g${group}_${kind}_\[0-9\]+\$" $name] } {
      fail "$name is $master_name, which is no [lindex [split $name _] 2]"
    }
    dict incr found $kind
    if { $kind == "flop" } {
      incr spare_flops
      if { [$inst isDoNotTouch] } {
        fail "spare flop $name is dont_touch"
      }
      if { [[$inst findITerm D] getNet] != $zero } {
        fail "spare flop $name has D off its group's zero net"
      }
      set source [clock_source [$inst findITerm CLK]]
      if { $source != [dict get $settings SPARE_CLOCK] } {
        fail "spare flop $name is clocked through $source, not from [dict get $settings SPARE_CLOCK] by buffers alone"
      }
      # The clock tree stage holds every leaf net of the tree, so the clock net is judged
      # only by the sinks that it shares with function registers.
      foreach pin {CLK SE SI QN} {
        set net [[$inst findITerm $pin] getNet]
        if { $net == "NULL" } {
          fail "spare flop $name has $pin open"
        } elseif { $pin != "CLK" && [$net isDoNotTouch] } {
          fail "spare flop $name has $pin on dont_touch net [$net getName]"
        }
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if { $clock_net != "NULL" } {
        set shared 0
        foreach iterm [$clock_net getITerms] {
          if { [$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]] } {
            set shared 1
            break
          }
        }
        if { !$shared } {
          incr own_leaves
        }
      }
      continue
    }
    if { $master_name != [dict get $expected_masters $kind] } {
      fail "$name is $master_name, not [dict get $expected_masters $kind]"
    }
    if { ![$inst isDoNotTouch] } {
      fail "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        fail "$name drives [$net getName]"
      }
      if { [$iterm isInputSignal] && $net != $one && $net != $zero } {
        fail "$name/[[$iterm getMTerm] getName] is not tied through its group"
      }
    }
  }
  dict for {kind count} $expected {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if { $have != $count } {
      fail "group $group has $have $kind cells, not $count"
    }
  }
  dict for {kind count} $found {
    if { ![dict exists $expected $kind] } {
      fail "group $group holds $count $kind cells, which its settings do not list"
    }
  }
  dict set centres $group [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# DISTANCE
# From each function register's centre to the nearest group's centre, in SPARE_METRIC.
set worst 0
set worst_register ""
set worst_group ""
set served [dict create]
set out_of_reach 0
foreach register $registers {
  lassign $register name rx ry
  set nearest ""
  set distance 0
  dict for {group centre} $centres {
    lassign $centre gx gy
    set d [::spares::distance [expr {$rx - $gx}] [expr {$ry - $gy}] $metric]
    if { $nearest == "" || $d < $distance } {
      set nearest $group
      set distance $d
    }
  }
  if { $nearest == "" } {
    break
  }
  dict incr served $nearest
  if { $distance > $worst } {
    set worst $distance
    set worst_register $name
    set worst_group $nearest
  }
  if { $distance > $reach } {
    incr out_of_reach
    if { $out_of_reach <= 10 } {
      fail [format "register %s lies %.2f um from group %s" $name [expr {double($distance) / $dbu}] $nearest]
    }
  }
}
if { $out_of_reach > 10 } {
  fail "[expr {$out_of_reach - 10}] more registers out of reach"
}

# REPORT
set report [open $::env(OUT_REPORT) w]
set level_cells [expr {$function_cells + $spare_count}]
puts $report "spare groups [dict size $groups]"
puts $report [format "spare cells %d (%d flops, %d gates, %d ties), %.2f%% of the level's %d cells" \
  $spare_count $spare_flops [expr {$spare_count - $spare_flops - $spare_ties}] $spare_ties \
  [expr {100.0 * $spare_count / max(1, $level_cells)}] $level_cells]
puts $report "function cells $function_cells, taps $taps, macros [llength $macros]"
puts $report [format "worst register to group %.2f um, %s between centres (%s to group %s), limit %.0f um" \
  [expr {double($worst) / $dbu}] $metric [string map {\\ ""} $worst_register] $worst_group [dict get $settings SPARE_REACH]]
puts $report "function registers [llength $registers]"
puts $report "spare flops on a clock net without function sinks: $own_leaves"
puts $report ""
puts $report [format "%-6s %9s %9s %6s %10s" group x_um y_um cells registers]
foreach group [lsort -integer [dict keys $centres]] {
  lassign [dict get $centres $group] gx gy
  puts $report [format "%-6s %9.2f %9.2f %6d %10d" $group [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] \
    [llength [dict get $groups $group]] [expr {[dict exists $served $group] ? [dict get $served $group] : 0}]]
}
puts $report ""
foreach failure $failures {
  puts $report "MISS $failure"
}
puts $report "[llength $failures] failures"
close $report
if { $failures != {} } {
  utl::error FLW 912 "spare cells: [llength $failures] failures, the first: [lindex $failures 0]"
}
utl::info FLW 913 [format "spare cells: %d groups, worst register %.2f um from a group" [dict size $groups] [expr {double($worst) / $dbu}]]
