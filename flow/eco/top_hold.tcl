# SESSION
# Both corners, each with the slice view of its own corner and the extraction read for
# each, as the top is timed.
set ::liberty_corners {slow SS fast FF}
set ::liberty_macros [list $::env(SLICE_VIEWS)/tcu_slice_CORNER.lib]
source [file dirname [info script]]/../scripts/read_libraries.tcl
read_db $::env(IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes [open $::env(OUT_DIR)/changes.txt w]
set buffer_cell $::env(TOP_HOLD_BUFFER)
set target $::env(TOP_HOLD_TARGET)

# HOLD AT THE SLICE INPUTS
# Each slice input that misses hold at the fast corner gets buffers in front of it, one
# at a time, until it meets the target or the slow corner's setup there would go below
# the same target.
set misses {}
set list [open $::env(MISSES)]
foreach line [split [read $list] "\n"] {
  if { $line != "" } {
    lappend misses [lindex $line 0]
  }
}
close $list

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getLocation]
}
set touched_nets {}
set buffers {}
if { $misses != {} } {
  remove_fillers
  global_route -start_incremental
}
foreach name $misses {
  set pin [get_pins $name]
  for { set step 0 } { $step < $::env(TOP_HOLD_STEPS) } { incr step } {
    if { [get_property $pin slack_min] >= $target } {
      break
    }
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend touched_nets [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco_top_hold \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lappend buffers $buffer_inst
    puts $changes [join [list added [$buffer_inst getName] $buffer_cell "hold at $name"] "\t"]
    if { [get_property $pin slack_max] < $target } {
      utl::warn ECO 701 "setup at $name is below $target ps after [expr {$step + 1}] buffers"
      break
    }
  }
  if { [get_property $pin slack_min] < $target } {
    utl::warn ECO 702 [format "hold at %s stays at %.1f ps" $name [get_property $pin slack_min]]
  }
}

# PLACE AND ROUTE THE BUFFERS
# The frozen cells are locked, and the nets that lost a slice pin are routed again.
if { $buffers != {} } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $buffers $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $frozen $name] && [$inst getLocation] != [dict get $frozen $name] && [[$inst getMaster] getType] != "CORE_SPACER" } {
      utl::error ECO 703 "frozen cell $name moved"
    }
  }
  foreach name [lsort -unique $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
utl::info ECO 704 "[llength $buffers] hold buffers at [llength $misses] slice inputs"
close $changes
write_db $::env(OUT_ODB)
