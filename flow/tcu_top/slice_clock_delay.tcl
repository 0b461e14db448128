# SLICE CLOCK PINS ON THE TOP'S MEAN
# The tree builder balances the top's registers to the latest sink of the slice's view,
# which lies about 35 ps after the slice's mean register arrival at SS, so the top's
# registers came 25 to 45 ps after the slices' mean and the source paths overran their
# budget. Each slice's core_clk pin gets buffers ahead of it, one at a time on all four,
# as long as each brings the offset nearer zero. Each step takes the LVT or the RVT
# buffer, whichever comes nearer. The slice's mean comes from the file beside its view,
# since the middle of the view's clock tree paths lay 17 ps early.
# The offset is the mean of SS and FF. With the clock gates the slices' trees scale
# otherwise between the corners than the top's: balanced at SS alone, the top's registers
# ran 27 ps early at FF, and the source pins saw data change before the slices' hold side.
set block [ord::get_db_block]
set delay_masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc add_delay { master step } {
  set block [ord::get_db_block]
  set added {}
  foreach slice [$block getInsts] {
    if { ![regexp {^u_slice_[0-9]$} [$slice getName]] } {
      continue
    }
    set pin [$slice findITerm core_clk]
    set tree_net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set name clock_delay_${step}_[$slice getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend added [list $buffer $pin $tree_net $net]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  return $added
}

proc remove_delay { added } {
  foreach entry $added {
    lassign $entry buffer pin tree_net net
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $tree_net
  }
  detailed_placement
  estimate_parasitics -placement
}

proc corner_offset { } {
  set slow [clock_offset core_clk slow]
  set fast [clock_offset core_clk fast]
  return [list [expr {($slow + $fast) / 2.0}] $slow $fast]
}

lassign [corner_offset] offset slow fast
utl::info FLW 881 [format "core_clk: top registers %+.1f ps at SS and %+.1f ps at FF on the slices' mean after the tree" $slow $fast]

set chosen {}
for { set step 0 } { $step < 6 } { incr step } {
  set best ""
  foreach master $delay_masters {
    set added [add_delay $master $step]
    set next [lindex [corner_offset] 0]
    remove_delay $added
    if { abs($next) < abs($offset) && ($best eq "" || abs($next) < abs([lindex $best 1])) } {
      set best [list $master $next]
    }
  }
  if { $best eq "" } {
    break
  }
  lassign $best master offset
  add_delay $master $step
  lappend chosen $master
}

foreach inst [$block getInsts] {
  if { [string match clock_delay_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
lassign [corner_offset] offset slow fast
utl::info FLW 882 [format "core_clk: %s ahead of each slice clock pin, top registers %+.1f ps at SS and %+.1f ps at FF on the slices' mean" \
  [expr {$chosen eq {} ? "no buffer" : [join $chosen ", "]}] $slow $fast]
