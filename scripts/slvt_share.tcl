source [file join [file dirname [info script]] checks_common.tcl]
set limit_pct 32.0
set block [load_database]

set total 0
array set by_flavour {R 0 L 0 SL 0 SRAM 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    incr by_flavour($flavour)
  } else {
    incr by_flavour(other)
  }
}

if {$total == 0} {
  item FAIL slvt_share "no standard cells in $::env(ODB)"
  finish
}
if {$by_flavour(other) > 0} {
  item FAIL slvt_share "$by_flavour(other) cells have no ASAP7 threshold suffix"
}
set share [expr {100.0 * $by_flavour(SL) / $total}]
puts [format "cells: %d  RVT %d  LVT %d  SLVT %d  SRAM %d" $total $by_flavour(R) $by_flavour(L) $by_flavour(SL) $by_flavour(SRAM)]
set status [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
item $status slvt_share [format "%.2f%% of standard cells are SLVT (limit %.0f%%)" $share $limit_pct]
finish
