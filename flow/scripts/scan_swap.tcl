# SCAN FLOPS
# The stock scan_replace crashes on this platform, so each plain flop takes the scan
# flop of the same drive and threshold here. SE goes to scan_en now, and SI is joined
# when the chains are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 711 "no scan_en net"
}

# The flops that drive the SRAM pins take the RVT scan flop, whose clock to output is 6 to
# 8 ps longer at FF, so that more of the macros' pins meet their 50 ps of hold beside the
# clock pins' lead. On a first gated slice the delay cells at those pins fell from 722 to
# 547 at global route. Their paths into the macros keep over 400 ps of setup slack.
proc drives_macro { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      return 1
    }
    if { $depth < 3 && [regexp {^(BUF|INV)x} [$master getName]] } {
      if { [drives_macro [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]] } {
        return 1
      }
    }
  }
  return 0
}

set swapped 0
set kept 0
set slower 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      incr kept
      utl::info FLW 712 "not swapped: [$inst getName] ($master_name)"
    }
    continue
  }
  set output [$inst findITerm QN]
  if { [$output getNet] != "NULL" && [drives_macro [$output getNet] 0] } {
    set vt R
    incr slower
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    utl::error FLW 713 "no scan twin for $master_name"
  }
  # swapMaster refuses a master with more pins, so the flop is made again under its name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 715 "$swapped flops swapped for scan flops, $slower of them RVT at the SRAM pins, $kept sequential cells kept"
