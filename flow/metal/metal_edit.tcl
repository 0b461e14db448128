# SESSION
set ::liberty_corners SS
set ::liberty_macros srams
source [file dirname [file normalize [info script]]]/../scripts/read_libraries.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/queries.tcl
source [file dirname [file normalize [info script]]]/spares.tcl
if { $query_misses != {} } {
  utl::error ECO 831 "[llength $query_misses] nets of the change not found, such as: [lindex $query_misses 0]"
}
set out $::env(OUT_DIR)
file mkdir $out

# FIXED POINTS
# Nets that the design holds are met at their driver, and the two frozen registers that
# the change drives are met at their own place.
proc signal_point { name } {
  lassign [dict get $::signals $name] net
  if { $net != "" } {
    return [centre [[driver $net] getInst]]
  }
  return [dict get $::points $name]
}

set points [dict create]
set loads [dict create]
foreach item $gates {
  lassign $item name kind inputs
  foreach input $inputs {
    dict lappend loads [lindex $input 0] $name
  }
}

set anchor_points {}
foreach item $gates {
  foreach input [lindex $item 2] {
    lassign [dict get $signals [lindex $input 0]] net
    if { $net != "" } {
      lappend anchor_points [signal_point [lindex $input 0]]
    }
  }
}
lappend anchor_points $response_point

proc mean_point { points } {
  set count [expr {double([llength $points])}]
  return [lmap axis {0 1} {expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point $axis}]] / $count)}}]
}

# NEAREST FREE SPARES
# The flop goes first, nearest to the middle of every pin that the change joins. Each gate
# then settles between its inputs and its loads, and takes the free spare of its kind
# nearest to that point, in the order of the gates. Two more rounds let each gate trade
# for a nearer free spare once its neighbours have theirs.
set used [dict create]
set spare_of [dict create]
proc nearest_spare { kind point } {
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free_spares $kind] {
    if { [dict exists $::used [$inst getName]] } {
      continue
    }
    set gap [distance $point [centre $inst]]
    if { $gap < $best_distance } {
      set best $inst
      set best_distance $gap
    }
  }
  if { $best == "" } {
    utl::error ECO 832 "no free $kind spare left"
  }
  return $best
}

proc take { name inst } {
  if { [dict exists $::spare_of $name] } {
    dict unset ::used [[dict get $::spare_of $name] getName]
  }
  dict set ::spare_of $name $inst
  dict set ::used [$inst getName] $name
  dict set ::points $name [centre $inst]
}

take drop_status [nearest_spare flop [mean_point $anchor_points]]
dict set points read_data_new $response_point

# The join stands beside the read data register, since it lies on the frozen read path.
proc wanted_point { name inputs } {
  if { $name == "read_data_new" } {
    return $::response_point
  }
  set around {}
  foreach input $inputs {
    if { [dict exists $::points [lindex $input 0]] || [lindex [dict get $::signals [lindex $input 0]] 0] != "" } {
      lappend around [signal_point [lindex $input 0]]
    }
  }
  if { [dict exists $::loads $name] } {
    foreach load [dict get $::loads $name] {
      if { [dict exists $::points $load] } {
        lappend around [dict get $::points $load]
      }
    }
  }
  if { $name == "drop_next" } {
    lappend around [dict get $::points drop_status]
  }
  return [mean_point $around]
}

for { set round 0 } { $round < 20 } { incr round } {
  foreach item $gates {
    lassign $item name kind inputs
    if { $kind != "flop" } {
      dict set points $name [wanted_point $name $inputs]
    }
  }
}
foreach item $gates {
  lassign $item name kind inputs
  if { $kind != "flop" } {
    take $name [nearest_spare $kind [dict get $points $name]]
  }
}
for { set round 0 } { $round < 2 } { incr round } {
  foreach item $gates {
    lassign $item name kind inputs
    if { $kind == "flop" } {
      continue
    }
    set point [wanted_point $name $inputs]
    set own [dict get $spare_of $name]
    dict unset used [$own getName]
    set better [nearest_spare $kind $point]
    if { [distance $point [centre $better]] < [distance $point [centre $own]] } {
      take $name $better
    } else {
      dict set used [$own getName] $name
    }
  }
}

# CONNECTIONS
# The spares and the nets of the clock tree are dont_touch in the database, so the flag
# is lifted while a pin moves and set again after.
set changed_nets [dict create]
set changes [open $out/changes.txt w]
set held_spares {}
foreach item $gates {
  set inst [dict get $spare_of [lindex $item 0]]
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held_spares $inst
  }
}

proc reconnect { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::changed_nets [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  dict set ::changed_nets [$net getName] 1
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Every gate's output gets a new net, and the flop keeps its own output net, its link in
# the scan chain.
foreach item $gates {
  lassign $item name kind inputs
  set inst [dict get $spare_of $name]
  if { $kind == "flop" } {
    set net [[$inst findITerm QN] getNet]
  } else {
    set net [odb::dbNet_create $block metal_$name]
    if { $net == "NULL" } {
      utl::error ECO 833 "net metal_$name exists already"
    }
    set iterm [output_iterm $inst]
    if { [$iterm getNet] != "NULL" } {
      dict set changed_nets [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }
  dict set signals $name [list $net [lindex [dict get $signals $name] 1]]
}

set input_pins(nand2) {A B}
set input_pins(nor2) {A B}
set input_pins(aoi21) {A1 A2 B}
set input_pins(oai21) {A1 A2 B}
set input_pins(xor2) {A B}
set input_pins(inv) {A}
set input_pins(flop) {D}
foreach item $gates {
  lassign $item name kind inputs
  set inst [dict get $spare_of $name]
  foreach pin $input_pins($kind) input $inputs {
    lassign $input signal polarity
    lassign [dict get $signals $signal] net have
    if { $have != $polarity } {
      utl::error ECO 834 "$name takes $signal $polarity, its net carries it $have"
    }
    reconnect [$inst findITerm $pin] $net
  }
  puts $changes [join [list spare [$inst getName] [[$inst getMaster] getName] $name \
    [join [lmap pin $input_pins($kind) input $inputs {format "%s=%s" $pin [[lindex [dict get $signals [lindex $input 0]] 0] getName]}] " "]] "\t"]
}

# The frozen read data register takes the joined read data.
set data_pin [$response findITerm D]
set old_net [[$data_pin getNet] getName]
reconnect $data_pin [lindex [dict get $signals read_data_new] 0]
puts $changes [join [list pin "[$response getName]/D" $old_net [[$data_pin getNet] getName]] "\t"]

foreach inst $held_spares {
  $inst setDoNotTouch 1
}

# The clock query holds the flop to an ungated leaf of core_clk.
set flop [dict get $spare_of drop_status]
puts $changes [join [list clock [$flop getName] [[[$flop findITerm CLK] getNet] getName] core_clk] "\t"]
close $changes

# CHANGED NETS
# Their wires go, and the scratch route gives them new ones.
set listing [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing

set spares [open $out/spares_used.txt w]
foreach item $gates {
  set inst [dict get $spare_of [lindex $item 0]]
  lassign [centre $inst] x y
  puts $spares [format "%-22s %-22s %-12s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [lindex $item 0] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spares
utl::info ECO 835 "[llength $gates] spares used, [dict size $changed_nets] nets changed"

# A DEF holds no dont_touch, so the flags are listed for the database that the route
# reads back.
set held [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $held "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    puts $held "net [$net getName]"
  }
}
close $held

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
