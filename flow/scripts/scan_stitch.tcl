# SCAN CHAINS
# Four core_clk chains (scan_in[0..3] to scan_out[0..3]) and one ring_clk chain
# (scan_in[4] to scan_out[4]), ordered by the places of the first global placement.
# Every scan flop inverts (QN), so a chain of n flops hands on its input inverted n times.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_bterm { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_root { iterm } {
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

# The synchronizers name their first register first_stage. A flop whose D is driven,
# through buffers and inverters only, by a register of the other clock counts too.
proc plain_source { net } {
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
set flops(core_clk) {}
set flops(ring_clk) {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { ![info exists flops($root)] } {
    utl::error FLW 721 "scan flop [$inst getName] is clocked from '$root'"
  }
  lappend flops($root) $inst
  dict set domain_of [$inst getName] $root
}

set first_stages [dict create]
foreach domain {core_clk ring_clk} {
  foreach inst $flops($domain) {
    if { [string match *first_stage* [$inst getName]] } {
      dict set first_stages [$inst getName] 1
      continue
    }
    set source [plain_source [[$inst findITerm D] getNet]]
    if { $source == "" } {
      continue
    }
    set source_name [$source getName]
    if { [dict exists $domain_of $source_name] && [dict get $domain_of $source_name] != $domain } {
      dict set first_stages [$inst getName] 1
    }
  }
}
utl::info FLW 722 "[llength $flops(core_clk)] core_clk and [llength $flops(ring_clk)] ring_clk scan flops, [dict size $first_stages] synchronizer first stages"

# ORDER BY PLACE
# Each chain runs north through the west half of its stripe in bands of 2.16 um,
# and back south through the east half, so that both of its ends lie at the south.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine { insts band ascending } {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if { !$ascending } {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc order_chain { insts band } {
  set sorted [by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  set west [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band 1]
  set east [serpentine [lrange $sorted $half end] $band 0]
  return [concat $west $east]
}

set band [expr {round(2.16 * $dbu)}]
set chains {}
set core_sorted [by_x $flops(core_clk)]
set count [llength $core_sorted]
for { set k 0 } { $k < 4 } { incr k } {
  set first [expr {$k * $count / 4}]
  set last [expr {($k + 1) * $count / 4 - 1}]
  lappend chains [order_chain [lrange $core_sorted $first $last] $band]
}
lappend chains [order_chain $flops(ring_clk) $band]

# STITCH
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 723 "no port $name"
  }
  return $bterm
}

for { set k 0 } { $k < 5 } { incr k } {
  set chain [lindex $chains $k]
  if { [llength $chain] < 2 } {
    utl::error FLW 724 "chain $k has [llength $chain] flops"
  }

  # A chain must not end on a synchronizer's first stage.
  set tail [expr {[llength $chain] - 1}]
  while { $tail > 0 && [dict exists $first_stages [[lindex $chain $tail] getName]] } {
    incr tail -1
  }
  if { $tail != [llength $chain] - 1 } {
    set moved [lindex $chain $tail]
    set chain [concat [lreplace $chain $tail $tail] [list $moved]]
  }

  set scan_in [port_net $block scan_in\[$k\]]
  set previous [$scan_in getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port leaves whatever the RTL tied it to and takes the last flop's output.
  set scan_out [port_net $block scan_out\[$k\]]
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  if { $old_net != "NULL" && $old_net != $previous && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      set loads 0
      foreach other [$inst getITerms] {
        if { [$other getNet] != "NULL" && ![$other isSpecial] && [$other getNet] != $old_net } {
          incr loads
        }
      }
      if { [$iterm isOutputSignal] && $loads == 0 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 725 "chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
