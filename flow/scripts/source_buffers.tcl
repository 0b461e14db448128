# SOURCE PORT BUFFERS AT THEIR PINS
# The source pins stand in source order before placement, so the placer puts a port's
# buffer near its loads, up to 80 um from the pin, and the top's port buffer then drives
# that wire (15 fF at the pin, 25 ps more at SS). Each buffer is moved beside its pin, and
# detailed placement finds it a legal site there.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match src_* [$bterm getName]] } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 || ![[lindex $loads 0] isInputSignal] } {
    utl::error FLW 861 "[$bterm getName] does not drive a single port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    utl::error FLW 862 "[$bterm getName] drives [$buffer getName], not a buffer"
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 863 "$moved source port buffers moved beside their pins"
