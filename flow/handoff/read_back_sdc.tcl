# DESIGN
source [file dirname [info script]]/level_timing.tcl

# CONSTRAINTS
# The checker reads every message between the two marks as a fault of the SDC. The
# delays are found first, so that the libraries' own warnings come before the marks.
# The parasitics are then read again: the router times a load or a driving cell that is
# set after the first delays wrongly until they are, and the mean arrival that the
# constraints take their reference from moved by up to 1.2 ps at SS.
sta::find_delays
read_parasitics $corners
set ::clock_tree_built 1
puts "SDC READ BEGIN $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC READ END"
write_sdc $::env(OUT_WRITTEN)

# SLACK FIGURES
# The worst setup and hold slack at each corner, overall and from or to the first and
# the last bit of every bus and every single-bit port other than a clock. A port without
# a timed path is given as none.
proc worst_slack { scene side args } {
  set where [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set paths [find_timing_paths -path_delay $side {*}$where -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

proc sampled { ports } {
  set bits [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] } {
      dict lappend bits $bus [list $index $port]
    } else {
      dict set bits $name [list [list 0 $port]]
    }
  }
  set chosen [dict create]
  dict for {bus entries} $bits {
    set entries [lsort -integer -index 0 $entries]
    foreach entry [list [lindex $entries 0] [lindex $entries end]] {
      dict set chosen [get_full_name [lindex $entry 1]] [lindex $entry 1]
    }
  }
  return $chosen
}

proc write_figures { path corners } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      lappend clock_ports [get_full_name $clock_source]
    }
  }
  set inputs [sampled [lmap port [all_inputs] { if { [get_full_name $port] in $clock_ports } continue; set port }]]
  set outputs [sampled [all_outputs]]
  set scenes [expr {[llength $corners] == 1 ? [list ""] : $corners}]

  set channel [open $path w]
  foreach corner $corners scene $scenes {
    foreach {side label} {max setup min hold} {
      puts $channel [list $corner $label worst [worst_slack $scene $side]]
      foreach name [lsort [dict keys $inputs]] {
        puts $channel [list $corner $label from:$name [worst_slack $scene $side -from [dict get $inputs $name]]]
      }
      foreach name [lsort [dict keys $outputs]] {
        puts $channel [list $corner $label to:$name [worst_slack $scene $side -to [dict get $outputs $name]]]
      }
    }
  }

  # REFERENCE REGISTERS
  # The early and late arrival of each register that the constraints as read count from,
  # at each corner, so that the check can tell a slack that follows another reference
  # register from one that follows a changed constraint.
  set references [dict create]
  set written [open $::env(OUT_WRITTEN)]
  foreach line [split [read $written] "\n"] {
    if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin] } {
      dict set references "$clock $pin" [list $clock $pin]
    }
  }
  close $written
  foreach corner $corners scene $scenes {
    set where [expr {$scene eq "" ? {} : [list -scene $scene]}]
    foreach {clock pin} [concat {*}[dict values $references]] {
      sta::redirect_string_begin
      report_arrival {*}$where -digits 4 [get_pins $pin]
      set text [sta::redirect_string_end]
      # The check fails a reference without an arrival.
      set arrival none
      if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
        set arrival $early/$late
      }
      puts $channel [list $corner reference:$clock $pin $arrival]
    }
  }
  close $channel
}

if { $::env(OUT_FIGURES) ne "" } {
  write_figures $::env(OUT_FIGURES) $corners
}
