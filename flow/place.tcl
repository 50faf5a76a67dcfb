source flow/setup.tcl
read_db $out/3_1_global_place.odb
source $platform/setRC.tcl
read_sdc constraints/soe_FULL.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
estimate_parasitics -placement

# port buffers; buffer_ports skips the inputs under case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input_buffer
}

# PLL inputs
# buffer_ports leaves clock inputs alone, so each PLL pin gets an SLVT buffer of its own in front
# of the clock mux. Its rise and fall delays differ by about a picosecond, which the pulse-width
# checks of the sign-off cover.
foreach port {pll_hi pll_lo} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name ${port}_input_buffer
}

# The branch gate of each PLL input gets a buffer of its own from the pin. Shared with the
# branch's synchronizers, the input buffer drove nine pins and took 34 ps of the insertion.
set block [ord::get_db_block]
foreach port {pll_hi pll_lo} {
  set port_net [[$block findBTerm $port] getNet]
  foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal]} {
      set input_net [[[$pin getInst] getFirstOutput] getNet]
    }
  }
  set gate_net [odb::dbNet_create $block ${port}_gate_clock]
  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${port}_gate_buffer]
  [$gate_buffer findITerm A] connect $port_net
  [$gate_buffer findITerm Y] connect $gate_net
  set moved 0
  foreach pin [$input_net getITerms] {
    if {[$pin isInputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      $pin disconnect
      $pin connect $gate_net
      incr moved
    }
  }
  if {$moved != 1} {
    error "expected one clock gate behind $port, found $moved"
  }
}

# clock mux at the root
# Global placement pulls the clock mux about 50 um up the west edge toward its fan-out, which
# leaves the PLL nets long and their edges slow. The mux and the PLL input buffers are moved to
# the rows right above the keep-out, under the PLL pins, and legalized there.
set die [$block getDieArea]
set keepout_top 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout_top [expr {max($keepout_top, [$box yMax])}]
  }
}
if {$keepout_top == 0} {
  error "no keep-out blockage at the southwest corner"
}
set pll_x 0
foreach port {pll_hi pll_lo} {
  set box [[$block findBTerm $port] getBBox]
  set pll_x [expr {$pll_x + ([$box xMin] + [$box xMax]) / 4}]
}
set root_x [expr {$pll_x - [ord::microns_to_dbu 4.0]}]
set root_y [expr {$keepout_top + [ord::microns_to_dbu 0.5]}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_clk_mux.u_test_mux_* [$inst getName]]} continue
  if {[string match u_clk_mux.* [$inst getName]] || [regexp {^pll_(hi|lo)_(input|gate)_buffer} [$inst getName]]} {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "clock mux: $moved cells moved to ([ord::dbu_to_microns $root_x], [ord::dbu_to_microns $root_y])"

# duty at the mux output
# The high phase at the mux output, timed without derate on sign-off's parasitics of route-l1d
# with the ports' driving cell, was 468.75, 469.44 and 469.33 ps at SS, TT and FF with the
# NAND2x2 of the RTL: the PLL gate buffer stretched the high phase by up to 1.9 ps and the
# NAND2x2 took back up to 4.8, more than the inverter before it returns. Of the 45 sizings of
# branch gate, inverter and NAND2 timed there, a NAND2xp5 with the gate and inverter of the RTL
# came nearest 471.7 ps at every corner: 471.41, 471.62 and 471.28 ps, with 16.6 ps of slew at
# SS. Repair leaves the clock mux's cells alone: their nets are clock nets with slews far under
# the limits.
[$block findInst u_clk_mux.u_nand] swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_SL]

# The link and ring test muxes go beside their own clock pins, on the east and north edges.
foreach {name port} {u_clk_mux.u_test_mux_link clk_link u_clk_mux.u_test_mux_ring clk_ring} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 2000), [$die xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 2000), [$die yMax] - 2000)}]
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "$name moved beside $port at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
detailed_placement

# electrical repair
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Shift enable and test mode are constant in this mode, which hides their fan-out from the
# repair, so both are freed while slew and capacitance are repaired.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
report_design_area
report_worst_slack -max
report_tns
write_db $out/3_place.odb
