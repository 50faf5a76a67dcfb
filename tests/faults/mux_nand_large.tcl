# The mux output's NAND2 back at the larger size of an earlier layout, whose faster falling
# output shortens the high phase at the mux output below 470 ps.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_clk_mux.u_nand]
if {$inst eq "NULL"} {
  error "no u_clk_mux.u_nand in $::env(IN_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_SL]
write_db $::env(OUT_ODB)
