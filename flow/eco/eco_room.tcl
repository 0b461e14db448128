# ROOM BESIDE THE GATING POINTS
# Free sites are those that fill cells take, counted within a square of ECO_ROOM_UM
# around each source's summary valid register, the point where the filter acts.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_ROOM_UM) * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set report [open $::env(OUT_REPORT) w]
puts $report "source  gating register                          x um     y um   free um2   free sites"
for { set source 0 } { $source < 4 } { incr source } {
  # Register names carry escaped brackets and a suffix after the RTL name.
  set key "g_source\[$source\].u_summarizer.message_valid"
  set gate "NULL"
  foreach inst [$block getInsts] {
    if { [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]] eq $key } {
      set gate $inst
    }
  }
  if { $gate == "NULL" } {
    utl::error FLW 960 "no summary valid register for source $source"
  }
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area 0
  set sites 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE_SPACER" } {
      continue
    }
    set other [$inst getBBox]
    if { abs(([$other xMin] + [$other xMax]) / 2 - $x) > $reach || abs(([$other yMin] + [$other yMax]) / 2 - $y) > $reach } {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr sites [expr {[$master getWidth] / $site_width}]
  }
  puts $report [format "%-7d %-40s %7.2f %8.2f %10.1f %12d" $source [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$area / double($dbu * $dbu)}] $sites]
}
close $report
