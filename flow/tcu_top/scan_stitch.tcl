# TOP SCAN CHAINS
# The top's own flops form three core_clk chains and one ring_clk chain, on the scan
# ports that reach no slice (chains 20 to 23, the last in ring_clk). They are ordered by
# the places of the first global placement, which the flow skips when every pin is
# placed, so it runs here first.
source [file dirname [info script]]/../scripts/scan_procs.tcl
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

# SPARES
source [file dirname [info script]]/../scripts/spare_cells.tcl

# FLOPS BY DOMAIN
set flops [::scan::flops_by_domain $block {core_clk ring_clk}]
dict for {root insts} $flops {
  if { $root ni {core_clk ring_clk} } {
    utl::error FLW 841 "scan flop [[lindex $insts 0] getName] is clocked from '$root'"
  }
}
set first_stages [::scan::first_stages $flops]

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
utl::info FLW 843 "[llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops ring_clk]] ring_clk scan flops, [dict size $first_stages] synchronizer first stages, chains $chain_ports"

# ORDER BY PLACE
# Each chain takes a stripe of the spine, runs north through its west half in bands of
# 2.16 um and back south through its east half, so that both ends lie at the foot.
set band [expr {round(2.16 * $dbu)}]
set chains [::scan::stripe_chains [dict get $flops core_clk] 3 $band]
lappend chains [::scan::order_chain [dict get $flops ring_clk] $band]

# STITCH
foreach chain $chains port $chain_ports {
  if { [llength $chain] < 2 } {
    utl::error FLW 844 "chain $port has [llength $chain] flops"
  }

  set chain [::scan::end_on_plain_flop $chain $first_stages]
  set previous [::scan::thread $block [$block findBTerm scan_in\[$port\]] $chain]
  ::scan::take_port [$block findBTerm scan_out\[$port\]] $previous
  utl::info FLW 845 "chain $port: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
