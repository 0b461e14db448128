read_db $::env(IN_ODB)
set list [open $::env(OUT_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $list [list [$inst getName] [$master getName] [$master getType] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
close $list
