# CLOCKS OF THE NEW REGISTERS
# Every register that the ECO adds takes its clock from the clock port through buffers and
# inverters alone. A frozen clock gate opens only for its own group, so a new register
# behind it would lose a write while that group is idle, and neither the clock checks nor
# the scan shift simulation would show it.
source [file dirname [info script]]/../scripts/scan_procs.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
if { [info exists ::env(CLOCK_EDITS)] } {
  source $::env(CLOCK_EDITS)
}

# The clock port of a register pin, or a sentence that says what stood in the way.
proc clock_path { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return [list miss "an unconnected net"]
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver [::scan::driver_iterm $net]
    if { $driver == "" } {
      return [list miss "net [$net getName] without a driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list miss "the clock gate [$inst getName]"]
    }
    if { ![regexp {^(BUF|INV)x} $master] } {
      return [list miss "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list miss "a path deeper than 32 cells"]
}

set report [open $::env(OUT_REPORT) w]
set registers 0
set misses 0
set changes [open $::env(CHANGES)]
foreach line [split [read $changes] "\n"] {
  lassign [split $line "\t"] kind name leaf domain
  if { $kind != "clock" } {
    continue
  }
  incr registers
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    puts $report "MISS $name is not in the database"
    incr misses
    continue
  }
  lassign [clock_path [$inst findITerm CLK]] verdict what
  if { $verdict == "port" && $what == $domain } {
    puts $report "pass $name from $domain through buffers alone"
  } elseif { $verdict == "port" } {
    puts $report "MISS $name is clocked from $what, not $domain"
    incr misses
  } else {
    puts $report "MISS $name is clocked through $what"
    incr misses
  }
}
close $changes
if { $registers == 0 } {
  puts $report "MISS the changes name no new register"
  incr misses
}
puts $report "new registers $registers, misses $misses"
close $report
exit [expr {$misses > 0}]
