read_db $::env(IN_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    puts "[$inst getName] turned to R180"
    break
  }
}
write_db $::env(OUT_ODB)
