read_db $::env(IN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x64]
# four more force store macros with no room made for them
for {set i 0} {$i < 4} {incr i} {
  odb::dbInst_create $block $master fault_extra_macro_$i
}
write_db $::env(OUT_ODB)
