# The first detailed macro of bank 1 moves onto the leaf of one of its own input flops,
# which leaves it no lead, and the summary macro of bank 2 onto the root buffer's net,
# which puts it far ahead of the registers.
proc move_clock { block macro net } {
  set clock_pin [[$block findInst $macro] findITerm clk]
  set old [$clock_pin getNet]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
}

set macro {g_bank\[1\].u_detail_bank.u_macro}
set flop ""
foreach iterm [[$block findInst $macro] getITerms] {
  if { [[$iterm getMTerm] getName] != {wd_in[0]} } {
    continue
  }
  set net [$iterm getNet]
  while { $flop == "" && $net != "NULL" } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [[$driver getMaster] isSequential] } {
      set flop $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}
if { $flop == "" } {
  utl::error FLW 820 "the bad case finds no input flop of $macro"
}
move_clock $block $macro [[$flop findITerm CLK] getNet]

set root [$block findNet clknet_0_core_clk]
if { $root == "NULL" } {
  utl::error FLW 821 "the bad case finds no root net clknet_0_core_clk"
}
move_clock $block {g_bank\[2\].u_summary_bank.u_macro} $root
