# ROOM BESIDE THE CHANGE
# Free sites are those that fill cells take, counted within a square of ECO_ROOM_UM
# around the three places of each source's filter: its context port registers, where the
# exclude registers and the compare go, its match valid register, where the decision is
# registered, and its message valid register, the gating point.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_ROOM_UM) * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Register names carry escaped brackets and a suffix after the RTL name.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict set registers [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]] $inst
  }
}

proc centre_of { keys } {
  set x 0
  set y 0
  foreach key $keys {
    if { ![dict exists $::registers $key] } {
      utl::error FLW 960 "no register $key"
    }
    set box [[dict get $::registers $key] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $keys]}] [expr {$y / [llength $keys]}]]
}

set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    set box [$inst getBBox]
    lappend fillers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  }
}

set report [open $::env(OUT_REPORT) w]
puts $report "source  place      register                                      x um     y um   free um2   free sites"
for { set source 0 } { $source < 4 } { incr source } {
  set prefix "g_source\[$source\].u_summarizer"
  set context {}
  for { set bit 8 } { $bit < 16 } { incr bit } {
    lappend context "$prefix.port_record\[$bit\]"
  }
  foreach {place keys label} [list \
      context $context "$prefix.port_record\[15:8\]" \
      decision [list $prefix.match_valid] $prefix.match_valid \
      gate [list $prefix.message_valid] $prefix.message_valid] {
    lassign [centre_of $keys] x y
    set area 0
    set sites 0
    foreach filler $fillers {
      lassign $filler fx fy width height
      if { abs($fx - $x) <= $reach && abs($fy - $y) <= $reach } {
        set area [expr {$area + $width * $height}]
        incr sites [expr {$width / $site_width}]
      }
    }
    puts $report [format "%-7d %-10s %-44s %8.2f %8.2f %10.1f %12d" $source $place $label \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$area / double($dbu * $dbu)}] $sites]
  }
}
close $report
