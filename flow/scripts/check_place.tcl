# PLACEMENT GATE
# The flow stops here on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply pin.
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [info script]]/read_libraries.tcl
read_db $::env(IN_ODB)

# A test case may damage the database first, to show that the gate stops it.
if { [info exists ::env(GATE_EDITS)] } {
  source $::env(GATE_EDITS)
}

set failures {}
set report [open $::env(OUT_DIR)/gate.rpt w]

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the constraints file is watched while it is read. One that finds nothing
# without -quiet is a miss, because the constraint behind it then binds nothing.
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::gate_$query
  proc $query args [string map [list QUERY $query] {
    set found [::gate_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $queries {
  rename $query {}
  rename ::gate_$query $query
}
foreach empty $::empty_queries {
  lappend failures "constraint matches nothing: $empty"
}

# UNCONSTRAINED ENDPOINTS
# A data pin of a register or macro, or an output port, with no timing check that binds
# it has no finite slack. Paths that only set_max_delay bounds count as constrained, and
# pins that a tie cell holds (such as the zero bits of the detailed message) carry no path.
proc tied { pin } {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if { [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
      return 1
    }
  }
  return 0
}

set endpoints [concat [all_registers -data_pins] [all_outputs]]
if { [llength $endpoints] == 0 } {
  lappend failures "no endpoints found"
}
set unconstrained {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if { ($slack == "" || $slack == "INF" || abs($slack) > 1e20) && ![tied $pin] } {
    lappend unconstrained [get_full_name $pin]
  }
}
foreach pin [lrange $unconstrained 0 9] {
  lappend failures "unconstrained endpoint: $pin"
}
if { [llength $unconstrained] > 10 } {
  lappend failures "[expr {[llength $unconstrained] - 10}] more unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name leaves the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != [[$iterm getMTerm] getSigType] } {
        incr open_supply
        if { $open_supply <= 10 } {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
        }
      }
    }
  }
}
if { $open_supply > 10 } {
  lappend failures "[expr {$open_supply - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(OUT_DIR)/grid_$net.rpt } message] } {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report
if { $failures != {} } {
  utl::error FLW 771 "placement gate: [llength $failures] failures, the first: [lindex $failures 0]"
}
utl::info FLW 772 "placement gate passed"
