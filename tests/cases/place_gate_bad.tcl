set block [ord::get_db_block]

# One detailed bank moved onto its neighbour.
set first [$block findInst {g_bank[0].u_detail_bank.u_macro}]
set second [$block findInst {g_bank[1].u_detail_bank.u_macro}]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]

# One flop with its supply pin left open.
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
