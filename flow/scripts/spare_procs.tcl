# The spare cells' kinds, ties and reach, shared by their insertion and their report.
namespace eval ::spares {}

proc ::spares::kind { master_name } {
  if { [string match SDF* $master_name] } {
    return flop
  }
  if { [string match HB* $master_name] } {
    return delay
  }
  if { [regexp {^(BUF|INV)x} $master_name -> kind] } {
    return [string tolower $kind]
  }
  regexp {^([A-Z]+[0-9]*)x} $master_name -> function
  return [string tolower $function]
}

# The level that holds a gate's output steady: low for NAND2, AOI21, XOR2 and the
# inverters and buffers, high for NOR2 and OAI21, so that both tie cells carry loads.
proc ::spares::tie_level { kind } {
  if { [regexp {^(nor|oai)} $kind] } {
    return one
  }
  return zero
}

proc ::spares::distance { dx dy metric } {
  if { $metric == "manhattan" } {
    return [expr {abs($dx) + abs($dy)}]
  }
  return [expr {hypot($dx, $dy)}]
}

proc ::spares::is_spare { inst } {
  return [string match spare_g* [$inst getName]]
}
