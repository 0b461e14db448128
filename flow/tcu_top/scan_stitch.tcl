# TOP SCAN CHAINS
# The top's own flops form three core_clk chains and one ring_clk chain, on the scan
# ports that reach no slice (chains 20 to 23, the last in ring_clk). They are ordered by
# the places of the first global placement, which the flow skips when every pin is
# placed, so it runs here first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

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

# The clock port behind a pin, through buffers and inverters.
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
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The register that drives a net, through buffers and inverters.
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
    utl::error FLW 841 "scan flop [$inst getName] is clocked from '$root'"
  }
  lappend flops($root) $inst
  dict set domain_of [$inst getName] $root
}

# A chain must not end on a synchronizer's first stage: one named so, or one whose D
# comes from a register of the other clock.
set first_stages [dict create]
dict for {name domain} $domain_of {
  set inst [$block findInst $name]
  if { [string match *first_stage* $name] } {
    dict set first_stages $name 1
    continue
  }
  set source [plain_source [[$inst findITerm D] getNet]]
  if { $source != "" && [dict exists $domain_of [$source getName]] \
         && [dict get $domain_of [$source getName]] != $domain } {
    dict set first_stages $name 1
  }
}

# CHAIN PORTS
proc reaches_slice { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && ![reaches_slice $bterm] } {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
if { [llength $chain_ports] != 4 } {
  utl::error FLW 842 "expected four top chains, found scan inputs {$chain_ports}"
}
utl::info FLW 843 "[llength $flops(core_clk)] core_clk and [llength $flops(ring_clk)] ring_clk scan flops, [dict size $first_stages] synchronizer first stages, chains $chain_ports"

# ORDER BY PLACE
# Each chain takes a stripe of the spine, runs north through its west half in bands of
# 2.16 um and back south through its east half, so that both ends lie at the foot.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

proc serpentine { insts band ascending } {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$ascending ? $y / $band : -($y / $band)}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc order_chain { insts band } {
  set sorted [by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band 1] \
                 [serpentine [lrange $sorted $half end] $band 0]]
}

set band [expr {round(2.16 * $dbu)}]
set chains {}
set core_sorted [by_x $flops(core_clk)]
set count [llength $core_sorted]
for { set k 0 } { $k < 3 } { incr k } {
  lappend chains [order_chain [lrange $core_sorted [expr {$k * $count / 3}] [expr {($k + 1) * $count / 3 - 1}]] $band]
}
lappend chains [order_chain $flops(ring_clk) $band]

# STITCH
foreach chain $chains port $chain_ports {
  if { [llength $chain] < 2 } {
    utl::error FLW 844 "chain $port has [llength $chain] flops"
  }

  set tail [expr {[llength $chain] - 1}]
  while { $tail > 0 && [dict exists $first_stages [[lindex $chain $tail] getName]] } {
    incr tail -1
  }
  if { $tail != [llength $chain] - 1 } {
    set moved [lindex $chain $tail]
    set chain [concat [lreplace $chain $tail $tail] [list $moved]]
  }

  set scan_in [$block findBTerm scan_in\[$port\]]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block scan_in\[$port\]]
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

  # The port leaves the constant that the RTL gave it, and a tie cell left without loads goes.
  set scan_out [$block findBTerm scan_out\[$port\]]
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  if { $old_net != "NULL" && $old_net != $previous && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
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
  }
  utl::info FLW 845 "chain $port: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
