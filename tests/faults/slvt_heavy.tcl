read_db $::env(IN_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells moved to SLVT"
write_db $::env(OUT_ODB)
