source flow/setup.tcl
read_db $out/3_place.odb
source $platform/setRC.tcl
read_sdc constraints/soe_FULL.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock root
# Global placement pulls the clk_core test mux toward the centre of its fan-out, which leaves the
# combine NAND driving a long wire. The mux is moved back beside the NAND at the root.
set nand [$block findInst u_clk_mux.u_nand]
set test_mux [$block findInst u_clk_mux.u_test_mux]
lassign [$nand getLocation] nand_x nand_y
$test_mux setLocation [expr {$nand_x + [[$nand getMaster] getWidth]}] $nand_y
$test_mux setPlacementStatus PLACED

set scan_mode_driver [[$block findNet u_clk_mux.scan_mode_n] getFirstDriverInst]
$scan_mode_driver swapMaster [$db findMaster INVx4_ASAP7_75t_SL]

# clock gates as leaf drivers
# Every gate that synthesis shared across the die is split into copies with at most 20 sinks
# each, so that a gate drives its registers directly in place of the last buffer level.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clk_mux.* [$inst getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $pin $x $y]
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach cluster [split_sinks $sinks 20] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / double([llength $cluster]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
      set net [odb::dbNet_create $block [$gated getName]_copy$index]
      $net setSigType CLOCK
      foreach terminal {CLK ENA SE} {
        set source [[$gate findITerm $terminal] getNet]
        if {$source ne "NULL"} {
          [$copy findITerm $terminal] connect $source
        }
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "[llength $gates] clock gates, $copies copies added"

# The copies share their gate's enable and tie nets, which now have a larger fan-out.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_connect
detailed_placement
check_placement -verbose

# The tree builder moves the driver of a root net toward its sinks, so the test mux is held
# in place while the trees are built.
$test_mux setPlacementStatus FIRM

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the root now and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# Trees are built from the test mux outputs only. Left to itself the builder also buffers
# pll_hi and pll_lo ahead of the combine stage, which costs insertion and duty, and gives each
# gated net a tree of its own below the gate.
set roots {}
foreach name {u_test_mux u_test_mux_link u_test_mux_ring} {
  lappend roots [[[$block findInst u_clk_mux.$name] findITerm Y] getNet]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -clk_nets [lmap net $roots { $net getName }]

$test_mux setPlacementStatus PLACED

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
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] [$inst getName]_clock_buffer]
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
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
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
report_check_types -min_pulse_width -violators >> $report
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
puts $file "[llength $gates] clock gates split into [expr {[llength $gates] + $copies}], $hold_buffers hold buffers"
puts $file "placed instances $instances, of which $cells standard cells without taps and macros, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]] % of those"
close $file

write_db $out/4_cts.odb
