# SCAN CHAINS
# Four core_clk chains (scan_in[0..3] to scan_out[0..3]) and one ring_clk chain
# (scan_in[4] to scan_out[4]), ordered by the places of the first global placement.
# Every scan flop inverts (QN), so a chain of n flops hands on its input inverted n times.
source [file dirname [info script]]/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES
source [file dirname [info script]]/spare_cells.tcl

# FLOPS BY DOMAIN
set flops [::scan::flops_by_domain $block {core_clk ring_clk}]
dict for {root insts} $flops {
  if { $root ni {core_clk ring_clk} } {
    utl::error FLW 726 "scan flop [[lindex $insts 0] getName] is clocked from '$root'"
  }
}
set first_stages [::scan::first_stages $flops]
utl::info FLW 722 "[llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops ring_clk]] ring_clk scan flops, [dict size $first_stages] synchronizer first stages"

# ORDER BY PLACE
# Each chain runs north through the west half of its stripe in bands of 2.16 um,
# and back south through the east half, so that both of its ends lie at the south.
set band [expr {round(2.16 * $dbu)}]
set chains [::scan::stripe_chains [dict get $flops core_clk] 4 $band]
lappend chains [::scan::order_chain [dict get $flops ring_clk] $band]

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
  set chain [::scan::end_on_plain_flop $chain $first_stages]
  set previous [::scan::thread $block [port_net $block scan_in\[$k\]] $chain]
  ::scan::take_port [port_net $block scan_out\[$k\]] $previous
  utl::info FLW 725 "chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
