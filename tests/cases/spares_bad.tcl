set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group 0 moved 60 um north, away from the south-west corner.
foreach inst [$block getInsts] {
  if { [string match spare_g0_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 60 * $dbu}]
  }
}

# A spare gate that drives a net, and another resized and free of dont_touch.
set driving [$block findInst spare_g1_nand2_0]
$driving setDoNotTouch 0
[$driving findITerm Y] connect [odb::dbNet_create $block spare_bad_output]
set resized [$block findInst spare_g1_nor2_0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster NOR2x2_ASAP7_75t_R]

# A tie net free of dont_touch.
[$block findNet spare_g2_one] setDoNotTouch 0

# A spare flop behind a clock gate.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set flop [[$block findInst spare_g3_flop_0] findITerm CLK]
$flop disconnect
$flop connect $gated

# A spare at the die edge.
set edge [$block findInst spare_g4_inv_0]
$edge setPlacementStatus PLACED
$edge setLocation 0 [lindex [$edge getLocation] 1]
