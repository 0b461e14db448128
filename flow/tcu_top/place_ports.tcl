# SOURCE PORT BUFFERS
# Global placement spreads the source ports' buffers into the spine, because the margin
# rows are too narrow for its density bins. Each buffer is therefore moved into a margin
# row on its port's side, the row nearest the port's height first, and fixed there. The
# slice repairs the source pins' hold beside its port registers, so the buffer stays the
# port's BUFx2 and the top adds no delay to the source nets.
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
  set width [[$buffer getMaster] getWidth]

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

# SPINE PORT REGISTERS
# Each slice input on the spine (ts_value, cap_run and the drain command) is driven by a
# top register of its own, which is moved beside the pin that it drives. The distance
# from the foot is then covered register to register inside the top, and the slice's
# budget holds only a short wire. Detailed placement legalizes them.
set registers 0
foreach slice [$block getInsts] {
  if { ![[$slice getMaster] isBlock] } {
    continue
  }
  set slice_box [$slice getBBox]
  set towards_spine [expr {[$slice_box xMax] < $die_centre ? 1 : -1}]
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(ts_value|cap_run|drn_cmd_|drn_credit)} $pin] || [$iterm getNet] eq "NULL" } {
      continue
    }
    # The register's QN reaches the pin through an inverter, which moves with it, and
    # through any buffers that repair put in between during timing-driven placement.
    set cells {}
    set net [$iterm getNet]
    while { [llength $cells] < 6 } {
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      lappend cells $driver
      if { [[$driver getMaster] isSequential] } {
        break
      }
      set inputs [lmap other [$driver getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
      if { [llength $inputs] != 1 } {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if { $cells eq {} || ![[[lindex $cells end] getMaster] isSequential] } {
      utl::error FLW 894 "[$slice getName]/$pin is not driven by a register of its own, but through [lmap cell $cells {$cell getName}]"
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if { $towards_spine > 0 } {
        set x [expr {[$slice_box xMax] + [$block getDbUnitsPerMicron]}]
      } else {
        set x [expr {[$slice_box xMin] - [$block getDbUnitsPerMicron] - $width}]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr registers
  }
}
utl::info FLW 895 "$registers spine port registers placed beside their slice pins"

# STREAM PORT REGISTERS
# The stream outputs leave the register slice at the spine's foot. Each output's cone is
# moved beside its pin: the port buffer, and the gates and registers that drive only this
# output (a scan input does not count as a load). A select register shared by several
# outputs goes to the middle of their pins, with the buffers and inverters between. Detailed
# placement legalizes them.
proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc drives_only { net cone } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
         && [lsearch -exact $cone [$iterm getInst]] < 0 } {
      return 0
    }
  }
  return 1
}

set foot_y [$die yMin]
set stream_cells 0
set select_x [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^axis_t(data|keep|last|valid)} [$bterm getName]] } {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set cone {}
  set shared {}
  set nets [list [$bterm getNet]]
  while { $nets ne {} && [llength $cone] < 12 } {
    set nets [lassign $nets net]
    set driver [output_driver $net]
    if { $driver eq "" || [[$driver getMaster] isBlock] || [lsearch -exact $cone $driver] >= 0 } {
      continue
    }
    if { ![drives_only $net $cone] } {
      lappend shared $net
      continue
    }
    lappend cone $driver
    if { [[$driver getMaster] isSequential] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }

  # A shared net counts when buffers and inverters lead back from it to a register.
  foreach net $shared {
    set chain {}
    while { [llength $chain] < 6 } {
      set driver [output_driver $net]
      if { $driver eq "" || [[$driver getMaster] isBlock] } {
        break
      }
      lappend chain $driver
      if { [[$driver getMaster] isSequential] } {
        foreach cell $chain {
          dict lappend select_x $cell $pin_x
        }
        break
      }
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if { [llength $inputs] != 1 } {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }

  if { [lmap cell $cone { expr {[[$cell getMaster] isSequential] ? $cell : [continue]} }] eq {}
       && $shared eq {} } {
    utl::error FLW 896 "[$bterm getName] reaches no register, only [lmap cell $cone {$cell getName}]"
  }
  foreach cell $cone {
    $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $foot_y
    $cell setPlacementStatus PLACED
    incr stream_cells
  }
}

set select_cells 0
dict for {cell xs} $select_x {
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $foot_y
  $cell setPlacementStatus PLACED
  incr select_cells
}
utl::info FLW 897 "$stream_cells stream port cells beside their pins and $select_cells shared select cells at the spine's foot"
