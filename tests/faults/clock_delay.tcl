read_db $::env(IN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
# sixteen delay cells between each PLL pin and the mux
foreach port {pll_hi pll_lo} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [[lindex $loads 0] getInst]
  set driven $net
  for {set i 0} {$i < 16} {incr i} {
    set cell [odb::dbInst_create $block $master fault_${port}_delay_$i]
    set next [odb::dbNet_create $block fault_${port}_delay_$i]
    [$cell findITerm A] connect $driven
    [$cell findITerm Y] connect $next
    $cell setLocation {*}[$first getLocation]
    $cell setPlacementStatus PLACED
    set driven $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
}
write_db $::env(OUT_ODB)
