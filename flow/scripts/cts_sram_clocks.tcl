# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin is hung on a net of the register tree above the stage 4 flops of
# its bank, so that at FF it arrives about SRAM_CLOCK_LEAD ahead of them, where the
# macros' 50 ps of hold binds. The lead at SS, the larger one, stays within
# SRAM_CLOCK_LEAD_MAX_SS for the slice's skew.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The session holds both corners (CORNERS, scenes slow and fast), and a pin's arrival
# property is the worse of the two, so the arrival of one corner is read from its arrival
# report. The latency is taken midway between early and late, as the clock report counts it.
proc scene_latency { iterm scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins [pin_name $iterm]]
  set text [sta::redirect_string_end]
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 809 "no rising core_clk arrival at [pin_name $iterm] in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc scene_lead { flops clock_pin scene } {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [scene_latency [$flop findITerm CLK] $scene]}]
  }
  return [expr {$sum / [llength $flops] - [scene_latency $clock_pin $scene]}]
}

# Flops that drive the macro's inputs, through buffers, inverters and delay cells.
proc input_flops { inst } {
  set flops {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] != "INPUT" || [$iterm isSpecial] || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $net != "NULL" && $depth < 12 } { incr depth } {
      set driver [driver_of $net]
      if { $driver == "" } {
        break
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if { [$master isSequential] } {
        if { [lsearch -exact $flops $source] < 0 } {
          lappend flops $source
        }
        break
      }
      if { ![regexp {^(BUF|INV|HB)} [$master getName]] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $flops
}

# Clock nets from each flop up to the clock port, through buffers, inverters and gates.
# The macro's clock is not gated, so a net below a clock gate is dropped: the stage 4
# flops sit behind their bank's gate, and a macro hung there once took the gated clock.
proc tree_nets { flops } {
  set nets {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set path {}
    for { set depth 0 } { $net != "NULL" && $depth < 16 } { incr depth } {
      lappend path $net
      set driver [driver_of $net]
      if { $driver == "" } {
        break
      }
      set driver_inst [$driver getInst]
      set net [$driver_inst findITerm A]
      if { $net == "NULL" } {
        set net [$driver_inst findITerm CLK]
        set path {}
      }
      if { $net == "NULL" } {
        break
      }
      set net [$net getNet]
    }
    foreach net $path {
      if { [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc register_spread { clock_pins } {
  set earliest 1e9
  set latest -1e9
  foreach pin $clock_pins {
    set time [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  return [expr {$latest - $earliest}]
}

# The macro clock pin is a heavy load (25 fF), so it gets a buffer of its own beside it
# unless it can sit on a tree net directly. Every net above the leaves of its input
# flops is tried, with each buffer size, and the choice that comes nearest the lead at
# FF, less four times what it widens the spread of the registers at SS, is kept. A lead
# outside the band costs ten times its excess. With the clock gates, four macros share
# the net ahead of the summary banks' gates, and at twice the widening they took the
# register spread from 16.3 to 31.4 ps and the slice's skew over all sinks to 60.2 ps
# after extraction. At four times it was 28.2 and 44.5 ps.
proc hang_sram_clock { index name } {
  set block [ord::get_db_block]
  set lead $::env(SRAM_CLOCK_LEAD)
  set lead_min_ff $::env(SRAM_CLOCK_LEAD_MIN_FF)
  set lead_max_ss $::env(SRAM_CLOCK_LEAD_MAX_SS)
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set flops [input_flops $inst]
  if { [llength $flops] == 0 } {
    utl::error FLW 803 "no flops found at the inputs of $name"
  }
  set leaves {}
  foreach flop $flops {
    lappend leaves [[$flop findITerm CLK] getNet]
  }
  set spread_before [register_spread $::register_clock_pins]

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK

  set best_score 1e9
  foreach net [tree_nets $flops] {
    if { [lsearch -exact $leaves $net] >= 0 } {
      continue
    }
    # The port net is left to the root buffer. With the port's driving cell the timer
    # counts a macro on it as early as a tree net, and its slew then fails at the port.
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach way [concat direct $::env(SRAM_CLOCK_BUFFERS)] {
      if { $way == "direct" } {
        $clock_pin connect $net
      } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $way] sram_clock_buffer_$index]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $buffer_net
        [$buffer findITerm A] connect $net
        $clock_pin connect $buffer_net
      }
      set lead_fast [scene_lead $flops $clock_pin fast]
      set lead_slow [scene_lead $flops $clock_pin slow]
      set widening [expr {max(0.0, [register_spread $::register_clock_pins] - $spread_before)}]
      set score [expr {abs($lead_fast - $lead) + 4 * $widening + 10 * max(0.0, $lead_slow - $lead_max_ss) \
        + 10 * max(0.0, $lead_min_ff - $lead_fast)}]
      if { $score < $best_score } {
        set best [list $net $way $lead_fast $lead_slow $widening]
        set best_score $score
      }
      $clock_pin disconnect
      if { $way != "direct" } {
        odb::dbInst_destroy $buffer
      }
    }
  }

  lassign $best net way lead_fast lead_slow widening
  if { $way == "direct" } {
    $clock_pin connect $net
    odb::dbNet_destroy $buffer_net
    set through ""
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $way] sram_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $buffer_net
    [$buffer findITerm A] connect $net
    $clock_pin connect $buffer_net
    set_dont_touch [get_cells [$buffer getName]]
    set through " through $way"
  }
  utl::info FLW 804 [format "%s on %s%s, %.1f ps at FF and %.1f ps at SS ahead of its %d input flops, register spread +%.1f ps" \
    $name [$net getName] $through $lead_fast $lead_slow [llength $flops] $widening]
}

# The macro leaves its net again, and its own buffer goes.
proc unhang_sram_clock { index name } {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $name] findITerm clk]
  $clock_pin disconnect
  set buffer [$block findInst sram_clock_buffer_$index]
  if { $buffer != "NULL" } {
    unset_dont_touch [get_cells [$buffer getName]]
    odb::dbInst_destroy $buffer
  }
  set buffer_net [$block findNet sram_clock_$index]
  if { $buffer_net != "NULL" } {
    odb::dbNet_destroy $buffer_net
  }
}

estimate_parasitics -placement
set ::register_clock_pins [all_registers -clock core_clk -clock_pins]
utl::info FLW 805 [format "register spread %.1f ps before the macros join" [register_spread $::register_clock_pins]]
set index 0
foreach entry $::sram_clock_pins {
  hang_sram_clock $index [lindex $entry 0]
  incr index
}
utl::info FLW 806 [format "register spread %.1f ps with the macros" [register_spread $::register_clock_pins]]
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE KEPT
# Repair may otherwise resize and move tree buffers for setup, which undoes the balance
# and the macros' lead. The walk goes on below each clock gate.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet]]
while { $pending != {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV)x} $master] } {
      set_dont_touch [get_cells [$inst getName]]
      lappend pending [[$inst findITerm Y] getNet]
    } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] == "CLK" } {
      set_dont_touch [get_cells [$inst getName]]
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
set_dont_touch [get_nets $tree_nets]
utl::info FLW 808 "[llength $tree_nets] clock nets kept through repair"

# REPAIR
# Setup repair resizes and swaps the flops, and in a first trial it took one bank's lead
# at FF from 23.7 to 18.6 ps. The macros are therefore hung again before hold is repaired.
source [file dirname [info script]]/delay_cells.tcl
repair_timing_helper -setup
estimate_parasitics -placement
unset_dont_touch [get_nets $tree_nets]
set index 0
foreach entry $::sram_clock_pins {
  unhang_sram_clock $index [lindex $entry 0]
  hang_sram_clock $index [lindex $entry 0]
  incr index
}
set_dont_touch [get_nets $tree_nets]
global_connect
estimate_parasitics -placement
with_delay_cells { repair_timing_helper -hold }
detailed_placement
check_placement
estimate_parasitics -placement

# Repair resizes and moves the flops, which shifts their clock arrivals, so the register
# that the port delays' reference was taken from may no longer be at the mean. The
# constraints are read once more, so that the saved SDC counts from the repaired tree.
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 807 [format "register spread %.1f ps after repair" [register_spread $::register_clock_pins]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
