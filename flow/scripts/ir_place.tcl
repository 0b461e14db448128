# LIBRARIES AND LAYOUT
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [info script]]/read_libraries.tcl

read_db $::env(IN_ODB)
read_sdc $::env(SDC)
set_cmd_units -time ns

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_dir $::env(OUT_DIR)
set supply $::env(SUPPLY_VOLTS)

# LAYER RESISTANCES
# The database holds the platform's sheet resistances from the floorplan. Sourcing the
# platform's RC settings again for the estimates rescales them in the database, so they
# are kept here and put back before the grid is solved.
set grid_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6}
set sheet [dict create]
foreach name $grid_layers {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getResistance] <= 0 } {
    utl::error FLW 760 "layer $name has no resistance in $::env(IN_ODB)"
  }
  dict set sheet $name [$layer getResistance]
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
}

# ACTIVITY OF THE WINDOW
# The clocks are removed once the constraints have set the drivers and loads, so that the
# clock pins take the window's activity, gated or not, and not the clock's own.
delete_clock [all_clocks]

set window [open $::env(WINDOW)]
set window_fields [split [string trim [read $window]]]
close $window
if { [llength $window_fields] != 3 || ![string is integer -strict [lindex $window_fields 2]] } {
  utl::error FLW 761 "$::env(WINDOW) is not a window of start, end and period in ps"
}
set window_period [lindex $window_fields 2]
set period $::env(CORE_CLK_PERIOD)
set scale [expr {double($window_period) / $period}]

set activity [dict create]
set file [open $::env(ACTIVITY)]
gets $file header
if { $header ne "net\tdensity_per_ns\tduty" } {
  utl::error FLW 762 "$::env(ACTIVITY): the header is not net, density_per_ns, duty"
}
while { [gets $file line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
       || ![string is double -strict [lindex $fields 2]] } {
    utl::error FLW 763 "$::env(ACTIVITY): unparsed line: $line"
  }
  dict set activity [lindex $fields 0] [lrange $fields 1 2]
}
close $file

# Synthesis and the layout steps number the nets they name, and the numbers change with
# every build. On a netlist other than the window's own (ACTIVITY_NAMES=named) only the
# design's own names are taken, and the timer carries their activity on to the rest.
if { $::env(ACTIVITY_NAMES) ni {all named} } {
  utl::error FLW 770 "ACTIVITY_NAMES is $::env(ACTIVITY_NAMES), not all or named"
}
set own_names_only [expr {$::env(ACTIVITY_NAMES) eq "named"}]
set matched 0
set numbered 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if { ![dict exists $activity $name] } {
    continue
  }
  if { $own_names_only && [regexp {_[0-9]+_$|^net[0-9]+$|^clknet_|^clkload} $name] } {
    incr numbered
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] > 0 } {
    set_power_activity -pins $pins -density [expr {$density * $scale}] -duty $duty
  }
  incr matched
}
if { ![dict exists $activity core_clk] || [get_nets -quiet core_clk] eq "" } {
  utl::error FLW 764 "core_clk is missing from the activity or from the design"
}

# Pins by the origin of their activity, the macros' own pins aside.
set origins [dict create]
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if { $cell eq "NULL" } {
    continue
  }
  if { [string match fakeram* [get_name $cell]] } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}

# MACRO POWER
# The SRAM views state only their clock and pin power, so each macro gets its fixed power
# on top of what the timer finds (MACRO_POWER, master and mW).
set macro_power [dict create {*}$::env(MACRO_POWER)]
set macros 0
set macro_watts 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![dict exists $macro_power $master] } {
    utl::error FLW 765 "no fixed power is given for the macro master $master"
  }
  set fixed_watts [expr {1e-3 * [dict get $macro_power $master]}]
  set timer_watts [lindex [sta::instance_power [get_cells [$inst getName]]] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$timer_watts + $fixed_watts}]
  set macro_watts [expr {$macro_watts + $fixed_watts}]
  incr macros
}

set total_watts $macro_watts
foreach inst [get_cells *] {
  set total_watts [expr {$total_watts + [lindex [sta::instance_power $inst] 3]}]
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $out_dir/ir.rpt w]
puts $report "design [$block getName] from $::env(IN_ODB)"
puts $report "period $period ps, activity of a $window_period ps window scaled by [format %.4f $scale]"
puts $report "activity nets [dict size $activity], taken $matched, numbered and left to the timer $numbered"
puts $report "logic pins by activity origin: [join [lmap {origin count} $origins {string cat "$origin $count"}] {, }]"
puts $report "power [format %.3f [expr {1e3 * $total_watts}]] mW at SS, of which [format %.3f [expr {1e3 * $macro_watts}]] mW fixed macro power on $macros macros"
puts $report "sheet resistance: [join [lmap {name ohms} $sheet {format "%s %.4g" $name $ohms}] {, }]"

foreach net {VDD VSS} {
  file delete $out_dir/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv

  if { ![file exists $out_dir/$net.voltage.csv] } {
    utl::error FLW 766 "the solver wrote no voltages for $net"
  }
  set csv [open $out_dir/$net.voltage.csv]
  gets $csv header
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    utl::error FLW 767 "$out_dir/$net.voltage.csv: unexpected header $header"
  }
  set worst -1.0
  set nodes 0
  while { [gets $csv line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]
         || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]] } {
      utl::error FLW 768 "$out_dir/$net.voltage.csv: unparsed line: $line"
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if { $drop > $worst } {
      set worst $drop
      set where [list $inst $x $y]
    }
    incr nodes
  }
  close $csv
  if { $nodes == 0 } {
    utl::error FLW 769 "$out_dir/$net.voltage.csv holds no node"
  }

  lassign $where inst x y
  set master [expr {[$block findInst $inst] eq "NULL" ? "-" : [[[$block findInst $inst] getMaster] getName]}]
  set line [format "drop %s %.3f%% %.2f mV at %s %s (%s, %s), %d nodes" $net [expr {100.0 * $worst / $supply}] \
    [expr {1e3 * $worst}] $inst $master $x $y $nodes]
  puts $report $line
  puts $line
}
close $report
