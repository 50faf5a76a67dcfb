read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
# pi_valid moved from the west edge to the east edge
set bterm [$block findBTerm pi_valid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set y [$box yMin]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
  $moved setPlacementStatus PLACED
}
write_db $::env(OUT_ODB)
