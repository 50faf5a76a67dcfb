read_db $::env(IN_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm pi_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
# one M8 segment on a signal net
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [ord::microns_to_dbu 40] [ord::microns_to_dbu 60]
$encoder addPoint [ord::microns_to_dbu 60] [ord::microns_to_dbu 60]
$encoder end
write_db $::env(OUT_ODB)
