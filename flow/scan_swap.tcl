# Flops clocked straight from the PLL ports are the glitch-free mux's own and stay plain, as do
# the reset synchronizers, whose asynchronous clear no scan flop has.
set db [ord::get_db]
set pll_nets [list [[$block findBTerm pll_hi] getNet] [[$block findBTerm pll_lo] getNet]]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swaps {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QNx1_ASAP7_75t_(\w+)$} [$master getName] -> edge vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      incr plain_flops
    }
    continue
  }
  if {[[$inst findITerm CLK] getNet] in $pll_nets} {
    incr plain_flops
    continue
  }
  lappend swaps $inst [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
}

# The scan flop has two more pins, so each flop is made anew under its own name.
foreach {inst master} $swaps {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net
}
puts "scan flops [expr {[llength $swaps] / 2}], plain flops $plain_flops"
