# TOUCHED CELLS
# Every cell that differs from the frozen database counts: added, removed, resized (a new
# master under the same name) and moved. Taps and fillers stay out of the count, as they
# do in the frozen cell count, and the fillers are listed on their own. The limit is a
# share of the function cells, without the spares, and a touched spare stops the ECO. Each counted cell
# must be traced to a line of the edit's change lists.
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc counted { type master_name } {
  return [expr {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match fakeram* $master_name]}]
}

set frozen [dict create]
set frozen_count 0
set spare_count 0
set list [open $::env(FROZEN_CELLS)]
foreach line [split [read $list] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign $line name master type x y orient status
  dict set frozen $name [list $master $type $x $y $orient]
  if { [string match spare_g* $name] } {
    incr spare_count
  } elseif { [counted $type $master] } {
    incr frozen_count
  }
}
close $list
set limit [expr {int(floor($::env(ECO_TOUCH_SHARE) * $frozen_count))}]

set reasons [dict create]
foreach file $::env(CHANGES) {
  set changes [open $file]
  foreach line [split [read $changes] "\n"] {
    set fields [split $line "\t"]
    if { [lindex $fields 0] in {added removed sized} && ![dict exists $reasons [lindex $fields 1]] } {
      dict set reasons [lindex $fields 1] [lindex $fields end]
    }
  }
  close $changes
}

set found(added) {}
set found(removed) {}
set found(resized) {}
set found(moved) {}
set found(fill_added) 0
set found(fill_removed) 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  dict set present $name 1
  if { ![dict exists $frozen $name] } {
    if { [counted [$master getType] [$master getName]] } {
      lappend found(added) [list $name [$master getName]]
    } else {
      incr found(fill_added)
    }
    continue
  }
  lassign [dict get $frozen $name] old_master type old_x old_y old_orient
  if { ![counted $type $old_master] } {
    if { $old_master != [$master getName] || $old_x != $x || $old_y != $y } {
      incr found(fill_added)
      incr found(fill_removed)
    }
    continue
  }
  if { $old_master != [$master getName] } {
    lappend found(resized) [list $name "$old_master to [$master getName]"]
  }
  if { $old_x != $x || $old_y != $y || $old_orient != [$inst getOrient] } {
    lappend found(moved) [list $name "$old_x $old_y $old_orient to $x $y [$inst getOrient]"]
  }
}
dict for {name record} $frozen {
  if { [dict exists $present $name] } {
    continue
  }
  lassign $record master type
  if { [counted $type $master] } {
    lappend found(removed) [list $name $master]
  } else {
    incr found(fill_removed)
  }
}

set total [expr {[llength $found(added)] + [llength $found(removed)] + [llength $found(resized)] + [llength $found(moved)]}]
set report [open $::env(OUT_REPORT) w]
puts $report "frozen function cells without taps, fill and spares: $frozen_count"
puts $report "frozen spares: $spare_count"
puts $report "limit ($::env(ECO_TOUCH_SHARE) of them): $limit"
foreach kind {added removed resized moved} {
  puts $report "$kind: [llength $found($kind)]"
}
puts $report "touched: $total"
puts $report "fillers removed: $found(fill_removed), fillers added: $found(fill_added) (not counted)"
set untraced 0
foreach kind {added removed resized moved} {
  puts $report ""
  puts $report [string toupper $kind]
  foreach item $found($kind) {
    lassign $item name detail
    if { [dict exists $reasons $name] } {
      set reason [dict get $reasons $name]
    } else {
      set reason "NOT TRACED"
      incr untraced
    }
    puts $report "$name\t$detail\t$reason"
  }
}
close $report

# The change must leave every spare as it was, for the metal changes to come.
set spares_touched {}
foreach kind {added removed resized moved} {
  foreach item $found($kind) {
    if { [string match spare_g* [lindex $item 0]] } {
      lappend spares_touched [lindex $item 0]
    }
  }
}
if { $spares_touched != {} } {
  utl::error ECO 404 "[llength $spares_touched] spares touched, the first: [lindex $spares_touched 0]"
}
if { $untraced > 0 } {
  utl::error ECO 401 "$untraced touched cells are not traced to the edit, see $::env(OUT_REPORT)"
}
if { $total > $limit } {
  utl::error ECO 402 "$total cells touched, more than the limit of $limit"
}
utl::info ECO 403 "$total of $frozen_count cells touched, limit $limit"
