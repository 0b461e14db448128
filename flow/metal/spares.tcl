# SPARE CELLS
# A spare is free while each of its gate inputs, or a spare flop's data input, hangs on a
# tie cell, and its gate output drives nothing.
proc spare_kind { master } {
  foreach {pattern kind} {NAND2x* nand2 NOR2x* nor2 AOI21x* aoi21 OAI21x* oai21 XOR2x* xor2 INVx* inv BUFx* buf
    HB* delay SDF* flop TIE* tie} {
    if { [string match $pattern $master] } {
      return $kind
    }
  }
  return other
}

proc tied { net } {
  if { $net == "NULL" } {
    return 0
  }
  set source [driver $net]
  return [expr {$source != "" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

set free_spares [dict create]
set spare_groups {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_g(\d+)_} [$inst getName] -> group] } {
    continue
  }
  if { $group ni $spare_groups } {
    lappend spare_groups $group
  }
  set kind [spare_kind [[$inst getMaster] getName]]
  if { $kind == "tie" } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { $kind == "flop" } {
      if { $pin == "D" && ![tied [$iterm getNet]] } {
        set free 0
      }
    } elseif { [$iterm isInputSignal] && ![tied [$iterm getNet]] } {
      set free 0
    } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      set free 0
    }
  }
  if { $free } {
    dict lappend free_spares $kind $inst
  }
}
