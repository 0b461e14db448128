# ONE CORNER
set corner $::env(CORNER)
set ::liberty_corners $corner
set ::liberty_macros srams
source [file dirname [info script]]/read_libraries.tcl
read_db $::env(IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { [info exists ::env(CLOCK_EDITS)] } {
  set block [ord::get_db_block]
  source $::env(CLOCK_EDITS)
}

# PARASITICS
# They come before the constraints, whose port delays count from the mean register
# arrival of this corner.
switch -- $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(PARASITICS)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out $::env(OUT_DIR)
set block [ord::get_db_block]

# TIMING
set report [open $out/timing_$corner.rpt w]
puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends_$corner.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $out/hold_paths_$corner.rpt

# CLOCK SINKS
# Latency of the rising edge at each sink, midway between early and late, as the
# port budgets count it.
proc latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set lead_min_ff $::env(SRAM_CLOCK_LEAD_MIN_FF)
set skew_limit $::env(SLICE_SKEW_LIMIT)
set lead_misses 0
set report [open $out/clock_$corner.rpt w]
foreach clock {core_clk ring_clk} {
  set flops {}
  set latest 0.0
  set earliest 1e9
  set late_max 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string match fakeram* [get_property $cell ref_name]] } {
      continue
    }
    set time [latency $pin]
    dict set flops [get_full_name $pin] $time
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
    set late_max [expr {max($late_max, [get_property $pin arrival_max_rise])}]
  }
  set sum 0.0
  foreach time [dict values $flops] {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [dict size $flops]}]
  set sinks_latest $latest
  set sinks_earliest $earliest

  # SRAMs and their input flops
  # The lead is the mean latency of a bank's input flops less its macro's. Its band is
  # set at FF, where the macro's hold binds, and at SS, where the macro is the earliest
  # sink, the lead plus the latest register's distance after the bank's mean must stay
  # within the slice's skew.
  if { $clock == "core_clk" } {
    set banks {}
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set clock_pin [get_pins "[$inst getName]/clk"]
      set sram_time [latency $clock_pin]
      set late_max [expr {max($late_max, [get_property $clock_pin arrival_max_rise])}]
      set sinks_latest [expr {max($sinks_latest, $sram_time)}]
      set sinks_earliest [expr {min($sinks_earliest, $sram_time)}]
      set inputs {}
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
          if { [[$source getMaster] isSequential] } {
            dict set inputs [$source getName] 1
            break
          }
          if { ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] } {
            break
          }
          set net [[$source findITerm A] getNet]
        }
      }
      set sum 0.0
      set count 0
      foreach name [dict keys $inputs] {
        set sum [expr {$sum + [latency [get_pins $name/CLK]]}]
        incr count
      }
      if { $count == 0 } {
        puts $report "$corner sram [$inst getName] MISS no input flops found"
        incr lead_misses
        continue
      }
      set worst_hold 1e9
      set worst_setup 1e9
      foreach pin [get_pins "[$inst getName]/*" -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if { $slack != "" && $slack != "INF" && abs($slack) < 1e20 } {
          set worst_hold [expr {min($worst_hold, $slack)}]
        }
        set slack [get_property $pin slack_max]
        if { $slack != "" && $slack != "INF" && abs($slack) < 1e20 } {
          set worst_setup [expr {min($worst_setup, $slack)}]
        }
      }
      lappend banks [list [$inst getName] $sram_time $count [expr {$sum / $count}] $worst_hold $worst_setup]
    }
    if { [llength $banks] != 8 } {
      puts $report "$corner sram MISS [llength $banks] banks found, 8 expected"
      incr lead_misses
    }
    foreach bank $banks {
      lassign $bank name sram_time count mean worst_hold worst_setup
      set bank_lead [expr {$mean - $sram_time}]
      if { $corner == "FF" } {
        set limit [format "min %.1f" $lead_min_ff]
        set pass [expr {$bank_lead >= $lead_min_ff}]
      } else {
        set lead_max [expr {$skew_limit - ($latest - $mean)}]
        set limit [format "max %.1f" $lead_max]
        set pass [expr {$bank_lead <= $lead_max}]
      }
      if { !$pass } {
        incr lead_misses
      }
      puts $report [format "%s sram %s %-40s latency %6.1f input flops %4d mean %6.1f lead %5.1f %s worst input hold %6.1f setup %6.1f" \
        $corner [expr {$pass ? "pass" : "MISS"}] $name $sram_time $count $mean $bank_lead $limit $worst_hold $worst_setup]
    }
  }
  puts $report [format "%s %s registers %d latency min %.1f mean %.1f max %.1f skew %.1f" $corner $clock \
    [dict size $flops] $earliest $mean $latest [expr {$latest - $earliest}]]
  puts $report [format "%s %s all sinks skew %.1f insertion late %.1f" $corner $clock \
    [expr {$sinks_latest - $sinks_earliest}] $late_max]
}

# CLOCK GATES
# Each gate's enable is timed against the gate's own clock, which arrives ahead of its
# flops. The slew at the gate's clock input and gated output is held to the 60 ps clock
# slew limit, and the flops below each gate are counted through the buffers of its subtree.
proc gated_flops { net } {
  set count 0
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        incr count
      } elseif { [regexp {^(BUF|INV)x} [$master getName]] } {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $count
}

set gate_count 0
set gated 0
set gate_setup 1e9
set gate_hold 1e9
set gate_slew 0.0
set gate_slew_pin ""
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gate_count
  incr gated [gated_flops [[$inst findITerm GCLK] getNet]]
  set enable [get_pins "[$inst getName]/ENA"]
  set gate_setup [expr {min($gate_setup, [get_property $enable slack_max])}]
  set gate_hold [expr {min($gate_hold, [get_property $enable slack_min])}]
  foreach pin_name {CLK GCLK} {
    set slew [get_property [get_pins "[$inst getName]/$pin_name"] slew_max]
    if { $slew > $gate_slew } {
      set gate_slew $slew
      set gate_slew_pin "[$inst getName]/$pin_name"
    }
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
    incr flop_count
  }
}
if { $gate_count > 0 } {
  puts $report [format "%s clock_gates %d gated_flops %d of %d (%.1f%%) enable setup %.1f hold %.1f worst slew %.1f at %s" \
    $corner $gate_count $gated $flop_count [expr {100.0 * $gated / $flop_count}] $gate_setup $gate_hold $gate_slew $gate_slew_pin]
} else {
  puts $report "$corner clock_gates 0"
}

# HOLD BUFFERS
# Each chain of hold buffers is counted at the kind of pin that it ends on.
proc hold_sink { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set next ""
    foreach iterm $loads {
      if { [string match hold* [[$iterm getInst] getName]] } {
        set next [$iterm getInst]
      }
    }
    if { $next == "" } {
      set load [lindex $loads 0]
      if { $load == "" } {
        return open
      }
      if { [[[$load getInst] getMaster] isBlock] } {
        return sram_input
      }
      if { [[$load getMTerm] getName] == "SI" } {
        return scan_input
      }
      if { [[[$load getInst] getMaster] isSequential] } {
        return flop_data
      }
      return logic
    }
    set inst $next
  }
  return chain
}

# CELLS
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  dict incr counts cells
  dict incr counts [regsub {.*_ASAP7_75t_} [$master getName] ""]
  if { [string match HB* [$master getName]] } {
    dict incr counts delay_cells
  }
  if { [string match hold* [$inst getName]] } {
    dict incr counts hold_buffers
    dict incr counts "hold_buffers_to_[hold_sink $inst]"
  }
  if { [string match clkbuf* [$inst getName]] || [string match *clk*buf* [$inst getName]] } {
    dict incr counts clock_buffers
  }
}
dict for {key count} $counts {
  puts $report "$corner $key $count"
}
puts $report [format "%s hold-repair cells %d, at macro inputs %d" $corner \
  [expr {[dict exists $counts hold_buffers] ? [dict get $counts hold_buffers] : 0}] \
  [expr {[dict exists $counts hold_buffers_to_sram_input] ? [dict get $counts hold_buffers_to_sram_input] : 0}]]
if { $corner == "FF" } {
  set band [format "at least %.1f ps" $lead_min_ff]
} else {
  set band [format "at most %.0f ps less the latest register's distance after the bank's mean" $skew_limit]
}
puts $report "$corner sram lead [expr {$lead_misses ? "MISS" : "pass"}] $lead_misses banks outside the band, $band"
close $report

# Where LEAD_CHECK is set, a bank outside the band fails the report.
if { [info exists ::env(LEAD_CHECK)] && $lead_misses } {
  puts "MISS $lead_misses SRAM banks outside the lead band at $corner"
  exit 1
}
