# SCRATCH SESSION
# The patched layout is read from its DEF, because the router crashes on held nets read
# from the database. Only the listed nets are routed here, and only their wiring is kept.
source [file dirname [file normalize [info script]]]/layout.tcl
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set out $::env(OUT_DIR)
file mkdir $out

set routed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach line [split [read $list] "\n"] {
  if { [string trim $line] != "" } {
    set name [lindex $line 0]
    if { [$block findNet $name] == "NULL" } {
      utl::error ECO 801 "no net $name in $::env(IN_DEF)"
    }
    dict set routed $name 1
  }
}
close $list

# HELD NETS
# Every other net becomes special, with each shape of its wire as a special wire of the
# same layer and box, so that the router neither rips it up nor moves it aside. A clock
# wire on M4 and above is held one pitch wider on each side, so that no new wire takes
# the track beside it and the tree's coupling stays as it was. Only the changed nets'
# wiring leaves this session, so the wider shapes go with it.
set halo_layers {M4 M5 M6 M7}
set held 0
set shapes 0
set start [clock milliseconds]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    set items [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $items begin $wire
    while { [$items next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        if { [$shape getTechVia] != "NULL" } {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set layer [$shape getTechLayer]
        set halo 0
        if { [$net getSigType] == "CLOCK" && [$layer getName] in $halo_layers } {
          set halo [$layer getPitch]
        }
        odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
          [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info ECO 802 [format "%d nets held with %d shapes in %.1f s" $held $shapes \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    utl::error ECO 803 "listed net $name still has wires"
  }
}

# ROUTE
# The flow's layers and adjustment. Antennas are left to the router's layer change, since
# a metal-only change can add no diode.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6 -signal M2-M6
set start [clock milliseconds]
global_route -guide_file $out/route.guide -verbose
set global_time [expr {([clock milliseconds] - $start) / 1000.0}]

set start [clock milliseconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(METAL_ROUTE_ARGS)
set detail_time [expr {([clock milliseconds] - $start) / 1000.0}]

# The wider clock shapes meet their neighbours, which the report lists too. Only a
# violation that involves a routed net counts here, and the router's check of the spliced
# layout sees every net with its own shapes.
set violations 0
if { [file exists $out/route_drc.rpt] } {
  set report [open $out/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] && [dict exists $routed $name] } {
          incr violations
          break
        }
      }
    }
  }
  close $report
}
set antennas [check_antennas -report_file $out/antenna.rpt]

set open_nets {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend open_nets $name
  }
}

set summary [open $out/route.rpt w]
puts $summary "nets routed [dict size $routed], held $held with $shapes shapes"
puts $summary [format "global route %.1f s, detailed route %.1f s" $global_time $detail_time]
puts $summary "routing violations $violations"
puts $summary "antenna violations $antennas"
puts $summary "nets without wires [llength $open_nets]"
close $summary

write_def $::env(OUT_DEF)
if { $violations > 0 || $antennas > 0 || $open_nets != {} } {
  utl::error ECO 804 "$violations routing and $antennas antenna violations, [llength $open_nets] open nets, see $out"
}
utl::info ECO 805 "[dict size $routed] nets routed with every other net held"
