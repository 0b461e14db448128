# SESSION
# The routed edit is timed on its own extraction, read once for each corner.
source [file dirname [file normalize [info script]]]/corners.tcl
read_db $::env(IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(OUT_DIR)
set changes [open $out/timing_changes.txt w]
set setup_target $::env(SETUP_SLACK_MARGIN)

set frozen [dict create]
set list [open $::env(FROZEN_CELLS)]
foreach line [split [read $list] "\n"] {
  if { $line != "" && [lindex $line 2] != "CORE_SPACER" } {
    dict set frozen [lindex $line 0] [lindex $line 1]
  }
}
close $list
set frozen_places [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $frozen [$inst getName]] } {
    dict set frozen_places [$inst getName] [$inst getLocation]
  }
}

set report [open $out/timing_round.txt w]
puts $report [format "before: setup wns SS %.1f, hold wns FF %.1f" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# SETUP BY THRESHOLD
# The compare reaches the summary valid gate late, and the allocator behind the gate has
# too little slack left for it. The RVT cells of the worst path that delay it most take
# their SLVT twins, which have the same footprint and pins, so no wire changes. Swaps
# stop once the slow corner meets the flow's setup margin.
proc arc_delays { end } {
  set delays {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && [get_property $pin direction] == "output" } {
      lappend delays [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $delays]
}

set swaps 0
for { set round 0 } { $round < $::env(ECO_SWAP_ROUNDS) } { incr round } {
  if { [worst_slack -max -corner slow] >= $setup_target } {
    break
  }
  set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set done 0
  foreach item [arc_delays $worst] {
    set inst [$block findInst [lindex $item 1]]
    if { $inst == "NULL" } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*)_ASAP7_75t_R$} $master -> base] } {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if { $twin == "NULL" || [$inst isDoNotTouch] } {
      continue
    }
    $inst swapMaster $twin
    incr swaps
    set reason [expr {[dict exists $frozen [$inst getName]] ? "frozen" : "new"}]
    puts $changes [join [list sized [$inst getName] [$twin getName] "setup at SS, $reason cell, was $master"] "\t"]
    incr done
    if { $done == 3 } {
      break
    }
  }
  if { $done == 0 } {
    utl::warn ECO 301 "no RVT cell left on the worst path"
    break
  }
}
puts $report [format "after %d threshold swaps: setup wns SS %.1f, hold wns FF %.1f" $swaps \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# HOLD ON THE NEW PATHS
# Frozen cells and nets are dont_touch, so that hold buffers go only on new nets.
set held_cells {}
foreach inst [$block getInsts] {
  if { [dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch] } {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  set frozen_net 1
  foreach iterm [$net getITerms] {
    if { ![dict exists $frozen [[$iterm getInst] getName]] } {
      set frozen_net 0
      break
    }
  }
  if { $frozen_net } {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# Fillers leave no room for hold buffers, so they come out here and the route puts
# them back.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Repair may push a neighbour aside as it legalizes, so frozen cells are locked.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $frozen [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 100
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set buffers {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend buffers $inst
    puts $changes [join [list added [$inst getName] [[$inst getMaster] getName] \
      "hold on new net [[[$inst findITerm A] getNet] getName]"] "\t"]
  }
}
if { $buffers != {} } {
  set locked {}
  set movable [dict create]
  foreach inst $buffers {
    dict set movable [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $frozen_places $name] && [$inst getLocation] != [dict get $frozen_places $name] } {
    utl::error ECO 302 "frozen cell $name moved in the timing round"
  }
}
global_route -end_incremental
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

puts $report [format "after %d hold buffers: setup wns SS %.1f, hold wns FF %.1f (nets of the buffers not yet routed)" \
  [llength $buffers] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report
close $changes
write_db $::env(OUT_ODB)
