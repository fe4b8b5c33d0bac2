# A database that the spare check must reject: from a database with spare cells, one cluster loses a
# gate, one spare input leaves its tie, one spare is freed from dont_touch, and the clusters over the
# control logic are moved away from it. Written to BAD_DB.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
# the tie nets of the clusters that are broken lose dont_touch first, as a fix would
foreach cluster {00 01} {
  [$block findNet spare_${cluster}_low] setDoNotTouch 0
}

# one cluster loses its XOR
set xor [$block findInst spare_00_xor2_0]
$xor setDoNotTouch 0
odb::dbInst_destroy $xor

# one input of another cluster leaves its tie
set nand [$block findInst spare_01_nand2_0]
$nand setDoNotTouch 0
[$nand findITerm A] disconnect
[$nand findITerm A] connect [odb::dbNet_create $block spare_case_floating]

# a third cluster's inverter is freed from dont_touch and may move
set inv [$block findInst spare_02_inv_0]
$inv setDoNotTouch 0
$inv setPlacementStatus PLACED

# every cluster moved to the die's lower left corner, so logic far from it has no cluster near
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x / 8}] [expr {$y / 8}]
    $inst setPlacementStatus $status
  }
}
write_db $::env(BAD_DB)
