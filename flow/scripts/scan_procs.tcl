# The stock flow sources its hooks inside a procedure, so these are defined in a namespace
# of their own and take everything as arguments.
namespace eval ::scan {}

# NETS
proc ::scan::driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ::scan::input_bterm { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# The clock port behind a pin, through buffers, inverters and clock gates.
proc ::scan::clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    set port [input_bterm $net]
    if { $port != "" } {
      return [$port getName]
    }
    set driver [driver_iterm $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
  return ""
}

# The register that drives a net, through buffers and inverters.
proc ::scan::plain_source { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# FLOPS BY DOMAIN
# A dict from clock port to its scan flops, with an entry for each of the given domains and
# one for every other root found, which the caller must refuse.
proc ::scan::flops_by_domain { block domains } {
  set flops [dict create]
  foreach domain $domains {
    dict set flops $domain {}
  }
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
  }
  return $flops
}

# The synchronizers name their first register first_stage. A flop whose D is driven,
# through buffers and inverters only, by a register of the other clock counts too.
proc ::scan::first_stages { flops } {
  set domain_of [dict create]
  dict for {domain insts} $flops {
    foreach inst $insts {
      dict set domain_of [$inst getName] $domain
    }
  }
  set found [dict create]
  dict for {domain insts} $flops {
    foreach inst $insts {
      set name [$inst getName]
      if { [string match *first_stage* $name] } {
        dict set found $name 1
        continue
      }
      set source [plain_source [[$inst findITerm D] getNet]]
      if { $source != "" && [dict exists $domain_of [$source getName]] \
             && [dict get $domain_of [$source getName]] != $domain } {
        dict set found $name 1
      }
    }
  }
  return $found
}

# ORDER BY PLACE
proc ::scan::centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan::by_x { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# The flops of one clock gate follow each other, so that a shift path stays inside one
# subtree of the clock tree, where the timer takes the shared clock path back out of the
# hold check. Across gates a shift path sees the whole gated branch on both sides, and a
# first gated slice took 1,874 hold cells on the scan inputs at global route, against 142
# in this order. The groups follow each other by mean height.
proc ::scan::serpentine { insts band ascending } {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set group_keys {}
  dict for {group group_insts} $members {
    set sum 0
    foreach inst $group_insts {
      incr sum [lindex [centre $inst] 1]
    }
    set mean [expr {$sum / [llength $group_insts]}]
    lappend group_keys [list [expr {$ascending ? $mean : -$mean}] $group]
  }
  set order {}
  foreach item [lsort -integer -index 0 $group_keys] {
    set keyed {}
    foreach inst [dict get $members [lindex $item 1]] {
      lassign [centre $inst] x y
      set row [expr {$ascending ? $y / $band : -($y / $band)}]
      lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
    }
    lappend order {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  }
  return $order
}

# North through the west half in bands, and back south through the east half, so that
# both ends of the chain lie at the south.
proc ::scan::order_chain { insts band } {
  set sorted [by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band 1] \
                 [serpentine [lrange $sorted $half end] $band 0]]
}

# The flops sorted by x and cut into count stripes of equal size, each ordered as a chain.
proc ::scan::stripe_chains { insts count band } {
  set sorted [by_x $insts]
  set total [llength $sorted]
  set chains {}
  for { set k 0 } { $k < $count } { incr k } {
    lappend chains [order_chain [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]] $band]
  }
  return $chains
}

# STITCH
# A chain must not end on a synchronizer's first stage, nor on a spare flop, so the last
# flop that is neither moves to the end. A spare flop stands at its group's grid point, not
# along the chain, and where it ended the top's chain 21 beside the foot, the link to
# scan_out kept only 2 ps of hold at FF in flat timing.
proc ::scan::end_on_plain_flop { chain first_stages } {
  set tail [expr {[llength $chain] - 1}]
  while { $tail > 0 && ([dict exists $first_stages [[lindex $chain $tail] getName]]
                        || [string match spare_* [[lindex $chain $tail] getName]]) } {
    incr tail -1
  }
  if { $tail != [llength $chain] - 1 } {
    set moved [lindex $chain $tail]
    set chain [concat [lreplace $chain $tail $tail] [list $moved]]
  }
  return $chain
}

# Each SI takes the net before it, starting at the scan input port, and the net of the
# last QN is returned.
proc ::scan::thread { block scan_in chain } {
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$qn getNet]
  }
  return $previous
}

# The scan output port leaves the net that the RTL tied it to and takes the chain's last
# net. A tie cell left with no load goes, and the old net with it.
proc ::scan::take_port { port net } {
  set old_net [$port getNet]
  $port connect $net
  if { $old_net == "NULL" || $old_net == $net || [llength [$old_net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$old_net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    set others 0
    foreach other [$inst getITerms] {
      if { [$other getNet] != "NULL" && ![$other isSpecial] && [$other getNet] != $old_net } {
        incr others
      }
    }
    if { $others == 0 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$old_net getITerms]] == 0 } {
    odb::dbNet_destroy $old_net
  }
}
