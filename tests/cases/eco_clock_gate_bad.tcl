# The first new core_clk register moves onto a leaf behind a frozen clock gate.
set changes [open $::env(CHANGES)]
set moved ""
foreach line [split [read $changes] "\n"] {
  lassign [split $line "\t"] kind name leaf domain
  if { $kind == "clock" && $domain == "core_clk" } {
    set moved [$block findInst $name]
    break
  }
}
close $changes

set leaf ""
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  while { $leaf == "" } {
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        set leaf $net
      } elseif { [regexp {^(BUF|INV)x} [$master getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next == "" } {
      break
    }
    set net $next
  }
  if { $leaf != "" } {
    break
  }
}
if { $moved == "" || $moved == "NULL" || $leaf == "" } {
  utl::error ECO 801 "the bad case needs a new register and a gated leaf"
}

# Clock nets are dont_touch in the database, which refuses the move.
set clock_pin [$moved findITerm CLK]
set old [$clock_pin getNet]
$old setDoNotTouch 0
$leaf setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $leaf
