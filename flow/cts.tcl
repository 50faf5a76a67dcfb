source flow/setup.tcl
read_db $out/3_place.odb
source $platform/setRC.tcl
read_sdc constraints/soe_FULL.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the root now and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# Clock wires go on M5, buffers are SLVT. Sink clustering stays off, because with it the
# core skew at SS was about 280 ps against 100 ps without. The port buffer of clk_core_out
# must stay out of the buffer list, or the builder strings up to 160 delay buffers in front
# of the registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/soe_FULL.sdc
estimate_parasitics -placement

# The SRAM pins need 50 ps of hold, so each SRAM gets a buffer of its own, placed at a buffer
# of the core tree and fed from its output, which reaches the SRAM about 50 ps ahead of the
# registers' mean at the fast corner. The new buffer and its wire are taken as 15 ps plus
# 0.6 ps for every um.
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend arrivals [get_property $pin arrival_min_rise]
}
set early [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 50.0}]
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
  set pin [get_pins [$inst getName]/Y]
  if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  lassign [$inst getLocation] x y
  lappend taps [list $x $y [get_property $pin arrival_min_rise] [[$inst findITerm Y] getNet]]
}
set dbu [$block getDbUnitsPerMicron]
foreach {inst root} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap tap_x tap_y arrival net
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set error [expr {abs($arrival + 15.0 + 0.6 * $distance - $early)}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
      set best_distance $distance
    }
  }
  lassign $best tap_x tap_y arrival net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] [$inst getName]_clock_buffer]
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block [$inst getName]_clock]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  puts [format "%s clocked from %s, %.0f um away" [$inst getName] [$net getName] $best_distance]
}
global_connect
detailed_placement
estimate_parasitics -placement
set sram_arrivals {}
foreach {inst root} $sram_clocks {
  set pin [get_pins [$inst getName]/clk]
  lappend sram_arrivals [format "%s clock at %.1f ps, registers at %.1f ps on average (fast corner, before repair)" \
    [$inst getName] [get_property $pin arrival_min_rise] [expr {$early + 50.0}]]
}

# setup, then hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set report $out/reports/4_cts.rpt
report_clock_latency -clocks clk_core -scenes slow > $report
report_clock_latency -clocks clk_core -scenes fast >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_design_area >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

set instances 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set file [open $report a]
puts $file [join $sram_arrivals \n]
puts $file "placed instances $instances, of which $cells standard cells without taps and macros, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]] % of those"
close $file

write_db $out/4_cts.odb
