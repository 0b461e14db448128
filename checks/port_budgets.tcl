source [file dirname [info script]]/flat_design.tcl

# SLICE CLOCK MEANS
# Each budget counts from its own slice's mean clock arrival, midway between early and
# late, over the slice's flops (not its SRAMs), as in the slice's own constraints.
proc midway { pin } {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set mode $::env(MODE)
set out [open $::env(OUT_DIR)/ports_${mode}_$corner.tsv w]
puts $out "# mode $mode corner $corner parasitics $::env(PARASITICS) clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
foreach clock {core_clk ring_clk} {
  puts $out [join [list period $clock [get_property [get_clocks $clock] period]] \t]
  foreach slice $slices {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if { [string match $slice/* [get_full_name $pin]] } {
        lappend times [midway $pin]
      }
    }
    if { [llength $times] == 0 } {
      error "no $clock register in $slice"
    }
    # Ideal clocks reach every register at the edge itself.
    set mean [expr {$::clock_tree_built ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
    puts $out [join [list mean $slice $clock $mean] \t]
  }
}

# TOP-SIDE TIMES AT EACH SLICE PIN
# An input's arrival is read at its loads inside the slice, because the pin itself takes
# the arrival of the driver in the top and would leave out the top's last wire. The few
# picoseconds of slice wire to those loads are counted against the top.
proc worst { pins property pick } {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if { $value != "" && abs($value) < 1e9 } {
        lappend values $value
      }
    }
  }
  if { $values == {} } {
    return "none"
  }
  return [tcl::mathfunc::$pick {*}$values]
}

foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if { $direction == "input" } {
      set loads {}
      foreach load [get_pins -of_objects [get_nets $slice/$name]] {
        if { [get_property $load direction] == "input" && [get_property $load is_hierarchical] == 0 } {
          lappend loads $load
        }
      }
      set late [worst $loads arrival_max max]
      set early [worst $loads arrival_min min]
    } else {
      set late [worst [list $pin] required_max min]
      set early [worst [list $pin] required_min max]
    }
    puts $out [join [list port $slice $name $direction $late $early] \t]
  }
}
close $out
