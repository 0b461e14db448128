# SCAN PORT HOPS
# Setup and hold on the first hop of every chain, from scan_in to its first register, and
# on the last, from its last register to scan_out. A port with no timed path in either
# check is a miss, as is a slack below zero. Returns the number of misses.
proc scan_port_hops { report title } {
  set ports [lsort -dictionary [lmap port [get_ports -quiet {scan_in* scan_out*}] { get_full_name $port }]]
  if { $ports == {} } {
    puts $report "MISS $title scan port hops: no scan port"
    return 1
  }
  set misses 0
  set worst [dict create min {1e30 {}} max {1e30 {}}]
  puts $report [format "     %-14s %10s %10s  %s" port hold_ps setup_ps register]
  foreach name $ports {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] == "input" ? "-from" : "-to"}]
    set slacks {}
    set register ""
    foreach check {min max} {
      set paths [find_timing_paths -path_delay $check $side $port -group_path_count 1 -endpoint_path_count 1]
      if { $paths == {} } {
        lappend slacks "none"
        incr misses
        continue
      }
      set path [lindex $paths 0]
      foreach other $paths {
        if { [get_property $other slack] < [get_property $path slack] } {
          set path $other
        }
      }
      set slack [get_property $path slack]
      lappend slacks [format %.1f $slack]
      set register [get_full_name [get_property $path [expr {$side == "-from" ? "endpoint" : "startpoint"}]]]
      if { $slack < 0 } {
        incr misses
      }
      if { $slack < [lindex [dict get $worst $check] 0] } {
        dict set worst $check [list $slack $name]
      }
    }
    set verdict pass
    foreach slack $slacks {
      if { $slack == "none" || $slack < 0 } {
        set verdict MISS
      }
    }
    puts $report [format "%-4s %-14s %10s %10s  %s" $verdict $name {*}$slacks $register]
  }
  set worst_text {}
  foreach check {min max} kind {hold setup} {
    lassign [dict get $worst $check] slack port
    lappend worst_text [expr {$port == {} ? "no $kind path" : [format "worst %s %.1f ps at %s" $kind $slack $port]}]
  }
  puts $report [format "%-4s %s scan port hops: %d ports, %s, %d misses" \
    [expr {$misses ? "MISS" : "pass"}] $title [llength $ports] [join $worst_text ", "] $misses]
  return $misses
}
