# SESSION
source [file dirname [file normalize [info script]]]/corners.tcl
read_db $::env(IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT_DIR)
file mkdir $out
set changes [open $out/changes.txt w]

# FROZEN STATE
set frozen_insts [dict create]
set frozen_nets [dict create]
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}
set touched_nets [dict create]
set anchors [dict create]
set new_insts {}
set new_flops {}

proc note { args } {
  puts $::changes [join $args "\t"]
}

proc mark { net } {
  if { [dict exists $::frozen_nets [$net getName]] } {
    dict set ::touched_nets [$net getName] 1
  }
}

# The clock tree's nets are dont_touch in the database, so the flag is lifted for the
# moment a new register joins a leaf.
proc connect { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    mark $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  mark $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc pin_label { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# REGISTERS BY NAME
# Registers keep the names that synthesis gave them, so both the frozen database and the
# reference netlist are keyed by the register name without its cell suffix. The clock
# gates are keyed the same way, so that the set check below holds them too.
proc clock_gate { master } {
  return [string match ICG* [$master getName]]
}

proc register_key { name } {
  return [string map {\\ ""} [regsub {\$.*$} $name ""]]
}

# The spare flops hold no register of the function, so they stay out of the set.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match spare_g* [$inst getName]] } {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc register { key } {
  if { ![dict exists $::registers $key] } {
    utl::error ECO 1 "no register $key in the database"
  }
  return [dict get $::registers $key]
}

proc qn { key } {
  return [[[register $key] findITerm QN] getNet]
}

set reference [dict create]
set netlist [open $::env(REF_NETLIST)]
foreach line [split [read $netlist] "\n"] {
  if { [regexp {^\s*(DFF\S+|SDF\S+|ICG\S+)\s+\\?(\S+)\s+\($} $line -> master name] } {
    dict set reference [register_key $name] [list $name $master]
  }
}
close $netlist
utl::info ECO 2 "[dict size $reference] registers and clock gates in the reference netlist, [dict size $registers] in the database"

# CELLS AND NETS
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    utl::error ECO 3 "net $name exists already"
  }
  return $net
}

# A new gate is connected by {pin net ...} and returns its output net, named after the
# gate with a suffix, since a netlist may not give a cell and a net one name.
proc cell { master name reason pins } {
  set lib_master [$::db findMaster $master]
  if { $lib_master == "NULL" } {
    utl::error ECO 4 "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if { $inst == "NULL" } {
    utl::error ECO 5 "cell $name exists already"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || $net == "" || $net == "NULL" } {
      utl::error ECO 6 "$name: pin $pin or its net is missing"
    }
    connect $iterm $net
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [new_net ${name}_out]
      $iterm connect $output
    }
  }
  lappend ::new_insts $inst
  note added $name $master $reason
  return $output
}

# A new register takes the reference's name, and the scan flop of the reference's
# drive and threshold, as the scan swap does.
proc new_flop { key reason } {
  if { ![dict exists $::reference $key] } {
    utl::error ECO 7 "no register $key in the reference netlist"
  }
  if { [dict exists $::registers $key] } {
    utl::error ECO 8 "register $key is in the database already"
  }
  lassign [dict get $::reference $key] name master
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt] } {
    utl::error ECO 9 "no scan twin for $master ($key)"
  }
  set scan_master SDF${edge}x${drive}_ASAP7_75t_${vt}
  set db_name [string map {\[ \\\[ \] \\\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] $db_name]
  set output [new_net "eco_q_[llength $::new_flops]"]
  [$inst findITerm QN] connect $output
  dict set ::registers $key $inst
  lappend ::new_insts $inst
  lappend ::new_flops $inst
  note added $db_name $scan_master $reason
  return $inst
}

proc d_pin { key } {
  return [[register $key] findITerm D]
}

# NET SIMULATION
# Constant values are carried forward through gates by their Liberty functions, to tell
# a net's polarity against a register or a port.
proc pin_function { master pin } {
  set key $master/$pin
  if { ![info exists ::functions($key)] } {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set ::functions($key) [get_property $lib_pin function]
  }
  return $::functions($key)
}

proc simulate { start depth } {
  set values $start
  set frontier [dict keys $start]
  for { set level 0 } { $level < $depth && $frontier != {} } { incr level } {
    set next {}
    foreach name $frontier {
      foreach load [[$::block findNet $name] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if { [$master isSequential] || [$master isBlock] } {
          continue
        }
        set known 1
        set inputs {}
        set output ""
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] } {
            set output $iterm
          } elseif { [$iterm isInputSignal] } {
            set net [$iterm getNet]
            if { $net == "NULL" || ![dict exists $values [$net getName]] } {
              set known 0
              break
            }
            lappend inputs [[$iterm getMTerm] getName] [dict get $values [$net getName]]
          }
        }
        if { !$known || $output == "" || [$output getNet] == "NULL" } {
          continue
        }
        set function [pin_function [$master getName] [[$output getMTerm] getName]]
        if { ![regexp {^[A-Z0-9!*+() ]+$} $function] } {
          utl::error ECO 10 "cannot evaluate $function of [$master getName]"
        }
        set expression [string map {* " && " + " || "} $function]
        foreach {pin value} $inputs {
          regsub -all "\\m$pin\\M" $expression $value expression
        }
        set result [expr ($expression) ? 1 : 0]
        set out_name [[$output getNet] getName]
        if { ![dict exists $values $out_name] } {
          dict set values $out_name $result
          lappend next $out_name
        }
      }
    }
    set frontier $next
  }
  return $values
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The clock port that a register's clock pin reaches back through the tree's buffers, or
# nothing for a register behind a clock gate, whose clock input is no A pin.
proc flop_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if { $source == "" } {
      return ""
    }
    set input [[$source getInst] findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# FILLERS OUT
set tap_buffer BUFx2_ASAP7_75t_R
set clock_buffer BUFx4_ASAP7_75t_L
remove_fillers
global_route -start_incremental

# LOGIC
source $::env(ECO_LOGIC)

# REGISTER SET
# The database must now hold exactly the registers and clock gates of the reference.
foreach key [dict keys $reference] {
  if { ![dict exists $registers $key] } {
    utl::error ECO 11 "register $key of the reference is missing"
  }
}
foreach key [dict keys $registers] {
  if { ![dict exists $reference $key] } {
    utl::error ECO 12 "register $key is not in the reference"
  }
}
utl::info ECO 13 "[llength $new_insts] cells added, [llength $new_flops] of them registers"

# INITIAL PLACES
# Each new cell starts at the mean of the pins that it connects to, and the places of
# new cells that only meet other new cells are relaxed a few times.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc net_points { net skip } {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $skip } {
      continue
    }
    if { [dict exists $::is_new [$inst getName]] } {
      if { [info exists ::target([$inst getName])] } {
        lappend points $::target([$inst getName])
      }
    } else {
      lappend points [centre $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre_of_bterm $bterm]
  }
  return $points
}

proc centre_of_bterm { bterm } {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell that the logic pins to a frozen cell in anchors stays beside it.
foreach inst $new_insts {
  if { [dict exists $anchors [$inst getName]] } {
    set target([$inst getName]) [centre [dict get $anchors [$inst getName]]]
  }
}

for { set round 0 } { $round < 40 } { incr round } {
  foreach inst $new_insts {
    if { [dict exists $anchors [$inst getName]] } {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set others [net_points $net $inst]
      if { $others != {} } {
        lappend points [mean_point $others]
      }
    }
    if { $points != {} } {
      set relaxed([$inst getName]) [mean_point $points]
    }
  }
  array set target [array get relaxed]
}

# TAPS ON FROZEN NETS
# Where a new load lies far from the driver of a frozen net, a buffer beside the driver
# takes all of the net's new loads. The long wire is then a new net that repair can
# buffer, and the frozen loads keep their slew.
set taps 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set source [driver $net]
  if { $source == "" } {
    continue
  }
  set origin [centre [$source getInst]]
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [dict exists $is_new [$inst getName]] } {
      lappend loads $iterm
      set reach [expr {max($reach, [distance $origin $target([$inst getName])])}]
    }
  }
  if { $reach <= $::env(ECO_TAP_DISTANCE) * $dbu } {
    continue
  }
  set tap [cell $tap_buffer eco_tap_$taps "tap of frozen net $name" [list A $net]]
  foreach iterm $loads {
    connect $iterm $tap
  }
  dict set is_new eco_tap_$taps 1
  dict set anchors eco_tap_$taps [$source getInst]
  set target(eco_tap_$taps) $origin
  incr taps
}
utl::info ECO 25 "$taps frozen nets tapped for far new loads"

set core [$block getCoreArea]
foreach inst $new_insts {
  if { ![info exists target([$inst getName])] } {
    utl::error ECO 14 "[$inst getName] connects to nothing placed"
  }
  lassign $target([$inst getName]) x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEGALIZE THE NEW CELLS
# Every frozen cell is locked, so that only the new ones move into free sites.
proc legalize { movable } {
  set keep [dict create]
  foreach inst $movable {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $keep [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  frozen_places_kept
}

proc frozen_places_kept { } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::frozen_insts $name] && [$inst getLocation] != [dict get $::frozen_insts $name] } {
      if { [[$inst getMaster] getType] != "CORE_SPACER" } {
        utl::error ECO 24 "frozen cell $name moved from [dict get $::frozen_insts $name] to [$inst getLocation]"
      }
    }
  }
}

legalize $new_insts
set moved 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign $target([$inst getName]) tx ty
  set moved [expr {max($moved, abs($x - $tx) + abs($y - $ty))}]
}
utl::info ECO 15 [format "new cells legalized, the farthest %.1f um from its start" [expr {$moved / $dbu}]]

# CLOCK LEAVES
# Each new register takes the level of the frozen leaf of its own clock whose register
# lies nearest, so that it gets about the same latency. A frozen leaf that ECO_SIBLING_SINKS
# or more new registers chose does not clock them itself, because a few ps more on a leaf
# cost the frozen scan paths into it their hold margin. It gets a sibling instead, a
# BUFx4 on its driver's input net beside that driver, and the sibling clocks at most
# ECO_LEAF_SINKS new registers. Leaves that clock a macro are left alone, to keep the
# macros' lead. The search never passes a clock gate, so every leaf is ungated. A net
# that feeds clock gates alone is no leaf, because its edge comes a gate and a subtree
# early.
proc clock_leaves { port } {
  set leaves {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    set blocks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        incr blocks
      } elseif { [$master isSequential] && ![clock_gate $master] } {
        incr sinks
      } elseif { [regexp {^(BUF|INV)x} [$master getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    set source [driver $net]
    if { $sinks > 0 && $blocks == 0 && $source != "" && [regexp {^BUFx} [[[$source getInst] getMaster] getName]] } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each register's nearest sink on every leaf of its clock
set choices [dict create]
foreach inst $new_flops {
  set domain [dict get $flop_clock [$inst getName]]
  if { ![info exists sinks_of($domain)] } {
    set sinks_of($domain) {}
    foreach leaf [clock_leaves $domain] {
      foreach iterm [$leaf getITerms] {
        set sink [$iterm getInst]
        if { [$iterm isInputSignal] && [[$sink getMaster] isSequential] && ![clock_gate [$sink getMaster]] } {
          lappend sinks_of($domain) [list [centre $sink] $leaf]
        }
      }
    }
  }
  set here [centre $inst]
  set nearest [dict create]
  foreach sink $sinks_of($domain) {
    lassign $sink point leaf
    set gap [distance $here $point]
    if { ![dict exists $nearest $leaf] || $gap < [dict get $nearest $leaf] } {
      dict set nearest $leaf $gap
    }
  }
  set ranked {}
  dict for {leaf gap} $nearest {
    lappend ranked [list $leaf $gap]
  }
  dict set choices [$inst getName] [lsort -real -index 1 $ranked]
}

# The register that its second choice would cost most takes its leaf first, so that a
# register with one near leaf is not pushed off it by one with several.
set leaf_load [dict create]
set leaf_flops [dict create]
while { [dict size $choices] > 0 } {
  set pick ""
  set pick_regret -1.0
  dict for {name ranked} $choices {
    set open {}
    foreach item $ranked {
      set leaf [[lindex $item 0] getName]
      if { ![dict exists $leaf_load $leaf] || [dict get $leaf_load $leaf] < $::env(ECO_LEAF_SINKS) } {
        lappend open $item
        if { [llength $open] == 2 } {
          break
        }
      }
    }
    if { $open == {} } {
      utl::error ECO 16 "no [dict get $flop_clock $name] leaf left for $name"
    }
    set regret [expr {[llength $open] == 1 ? 1e12 : [lindex $open 1 1] - [lindex $open 0 1]}]
    if { $regret > $pick_regret } {
      set pick $name
      set pick_regret $regret
      set pick_leaf [lindex $open 0 0]
    }
  }
  dict incr leaf_load [$pick_leaf getName]
  dict lappend leaf_flops [$pick_leaf getName] [$block findInst $pick]
  dict unset choices $pick
}

# A register that lies farther than ECO_LEAF_REACH from every sink of its leaf moves
# beside the nearest one, so that the long wire is a data wire and not the clock's.
# A new gate that drives its D pin goes with it.
set moved_cells {}
dict for {leaf members} $leaf_flops {
  foreach inst $members {
    set here [centre $inst]
    set best ""
    set best_distance 1e12
    foreach sink $sinks_of([dict get $flop_clock [$inst getName]]) {
      lassign $sink point sink_leaf
      if { [$sink_leaf getName] == $leaf && [distance $here $point] < $best_distance } {
        set best $point
        set best_distance [distance $here $point]
      }
    }
    if { $best_distance <= $::env(ECO_LEAF_REACH) * $dbu } {
      continue
    }
    set moving [list $inst]
    set next_state [driver [[$inst findITerm D] getNet]]
    if { $next_state != "" && [dict exists $is_new [[$next_state getInst] getName]] } {
      lappend moving [$next_state getInst]
    }
    lassign $best x y
    foreach cell $moving {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
      lappend moved_cells $cell
    }
    utl::info ECO 26 [format "[$inst getName] moves %.1f um to $leaf" [expr {double($best_distance) / $dbu}]]
  }
}

# SIBLING LEAVES
set siblings 0
set report [open $out/leaves.txt w]
dict for {leaf members} $leaf_flops {
  if { [llength $members] < $::env(ECO_SIBLING_SINKS) } {
    foreach inst $members {
      connect [$inst findITerm CLK] [$block findNet $leaf]
      dict set flop_leaf [$inst getName] [$block findNet $leaf]
      note clock [$inst getName] $leaf [dict get $flop_clock [$inst getName]]
    }
    utl::info ECO 17 "$leaf takes [llength $members] new registers itself"
    puts $report "$leaf [llength $members]"
    continue
  }
  set frozen_driver [[driver [$block findNet $leaf]] getInst]
  set parent [[$frozen_driver findITerm A] getNet]
  set name eco_clock_$siblings
  set sibling [cell $clock_buffer $name "sibling of frozen leaf $leaf" [list A $parent]]
  $sibling setSigType CLOCK
  set buffer [$block findInst $name]
  dict set is_new $name 1
  lassign [centre $frozen_driver] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend moved_cells $buffer
  foreach inst $members {
    connect [$inst findITerm CLK] $sibling
    dict set flop_leaf [$inst getName] $sibling
    note clock [$inst getName] [$sibling getName] [dict get $flop_clock [$inst getName]]
  }
  utl::info ECO 17 "[$sibling getName] beside $leaf takes [llength $members] new registers"
  puts $report "[$sibling getName] $leaf [llength $members]"
  incr siblings
}
close $report
legalize $moved_cells
utl::info ECO 27 "$siblings sibling leaves for the new registers"

# SCAN CHAINS
# The new registers of each leaf are stitched in ahead of the nearest frozen scan flop
# of their clock, which keeps every chain inside one clock. A spare flop is never that
# flop, because its scan input would change.
set frozen_scan(core_clk) {}
set frozen_scan(ring_clk) {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]] \
         && ![string match spare_g* [$inst getName]] } {
    set domain [flop_domain $inst]
    if { [info exists frozen_scan($domain)] } {
      lappend frozen_scan($domain) $inst
    }
  }
}

# The chain a flop belongs to, by the scan output that its shift path reaches through
# buffers and the inverter pairs of repair. Repair takes the clock inverters (CKINVDC)
# for some of those pairs.
proc shift_next { inst } {
  set pending [list [[$inst findITerm QN] getNet]]
  for { set hop 0 } { $hop < 256 && $pending != {} } { incr hop } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        return [list flop $load]
      }
      if { [regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]] } {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc chain_end { inst } {
  for { set step 0 } { $step < 20000 } { incr step } {
    lassign [shift_next $inst] kind next
    if { $kind == "port" } {
      return $next
    }
    if { $kind != "flop" } {
      return ""
    }
    set inst $next
  }
  return ""
}

set groups [dict create]
foreach inst $new_flops {
  dict lappend groups [[dict get $flop_leaf [$inst getName]] getName] $inst
}
dict for {leaf members} $groups {
  set domain [dict get $flop_clock [[lindex $members 0] getName]]
  set anchor ""
  set best_distance 1e12
  set middle [mean_point [lmap member $members {centre $member}]]
  foreach inst $frozen_scan($domain) {
    set gap [distance $middle [centre $inst]]
    if { $gap < $best_distance } {
      set anchor $inst
      set best_distance $gap
    }
  }

  # The group ends beside the anchor and runs back from it by nearest neighbours.
  set order {}
  set here [centre $anchor]
  set left $members
  while { $left != {} } {
    set pick 0
    set pick_distance 1e12
    for { set k 0 } { $k < [llength $left] } { incr k } {
      set gap [distance $here [centre [lindex $left $k]]]
      if { $gap < $pick_distance } {
        set pick $k
        set pick_distance $gap
      }
    }
    set chosen [lindex $left $pick]
    set order [linsert $order 0 $chosen]
    set here [centre $chosen]
    set left [lreplace $left $pick $pick]
  }

  set anchor_si [$anchor findITerm SI]
  set previous [$anchor_si getNet]
  set enable [[$anchor findITerm SE] getNet]
  foreach inst $order {
    connect [$inst findITerm SI] $previous
    connect [$inst findITerm SE] $enable
    set previous [[$inst findITerm QN] getNet]
  }
  connect $anchor_si $previous
  set chain [chain_end $anchor]
  if { $chain == "" } {
    utl::error ECO 18 "the chain through [$anchor getName] reaches no scan output"
  }
  note scan $chain [llength $order] "ahead of [$anchor getName]"
  utl::info ECO 19 "[llength $order] registers of $leaf stitched into $chain ahead of [$anchor getName]"
}

# WIRES OF CHANGED NETS
# Every frozen net that gained or lost a pin is routed again in full.
proc destroy_wires { names } {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set destroyed [destroy_wires [dict keys $touched_nets]]
utl::info ECO 20 "[dict size $touched_nets] frozen nets changed, $destroyed wires destroyed"
global_route -end_incremental

# REPAIR OF THE NEW NETS
# Every frozen cell and net is dont_touch here, so that repair buffers and sizes only the
# new nets. Hold is mended after the route, on extracted parasitics, since the estimates
# of global routing put frozen paths up to 30 ps off at the fast corner.
estimate_parasitics -global_routing
set frozen_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch] } {
    lappend frozen_cells [$inst getName]
  }
}
set frozen_net_names {}
foreach net [$block getNets] {
  if { [dict exists $frozen_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    lappend frozen_net_names [$net getName]
  }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_net_names]

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair legalizes what it sizes and may push a dont_touch neighbour aside, so frozen
# cells are locked around it as well.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $is_new [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_timing -setup -skip_pin_swap -max_buffer_percent 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
frozen_places_kept
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    lappend repaired $inst
    note added $name $master "repair of new net [[[$inst findITerm A] getNet] getName]"
  } elseif { [dict get $before $name] != $master } {
    if { ![dict exists $is_new $name] } {
      utl::error ECO 21 "repair resized frozen cell $name"
    }
    note sized $name $master "repair of new nets"
  }
}
utl::info ECO 22 "[llength $repaired] buffers from repair of the new nets"
foreach inst $repaired {
  dict set is_new [$inst getName] 1
}

# Repair may also remove a buffer that it or the edit added, so the new cells are
# found again by name.
set new_insts {}
foreach name [dict keys $is_new] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    dict unset is_new $name
    note removed $name - "removed again by repair of the new nets"
    continue
  }
  lappend new_insts $inst
}
legalize $new_insts
check_placement
global_route -end_incremental
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_net_names]

# FROZEN CELLS KEPT
foreach inst [$block getInsts] {
  if { ![dict exists $frozen_insts [$inst getName]] && ![dict exists $is_new [$inst getName]] } {
    utl::error ECO 23 "[$inst getName] appeared outside the edit"
  }
}

close $changes
write_db $::env(OUT_ODB)
