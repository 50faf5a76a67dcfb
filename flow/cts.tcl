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
# Every gate that synthesis shared across the die is split into copies, so that a gate drives
# its registers directly in place of the last buffer level. A copy takes at most 16 registers
# within 50 um of width plus height. With 20 registers an ICGx2 gave over 60 ps of clock-pin
# slew at TT, and wider groups came near 55 ps even behind an ICGx5. A group is cut into equal
# parts of at most that size, not halved, to avoid groups of 9.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, ([llength $sorted] + $limit - 1) / $limit)}]
  set cut [expr {round([llength $sorted] * ($parts / 2) / double($parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] [split_sinks [lrange $sorted $cut end] $limit $span]]
}

set cluster_limit 16
set cluster_span [expr {50 * $dbu}]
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
  foreach cluster [split_sinks $sinks $cluster_limit $cluster_span] {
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

# The tree builder moves the driver of a root net toward its sinks, so the test mux and the
# trunk are held in place while the trees are built.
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

# A net is never named as an instance, because SPEF nodes (net:N) would then read as pins.
proc clock_buffer {master name x y loads} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# leaf drivers
set core_root [[$test_mux findITerm Y] getNet]
set port_buffer [[[[$block findBTerm clk_core_out] getNet] getFirstOutput] getInst]
set free {}
set leaves {}
foreach pin [$core_root getITerms] {
  if {![$pin isInputSignal]} continue
  set inst [$pin getInst]
  if {$inst eq $port_buffer} continue
  lassign [$pin getAvgXY] found x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaves $pin
  } else {
    lappend free [list $pin $x $y]
  }
}

# The free registers get leaf buffers in groups of at most 16, like the gates' registers, so
# that every register is one leaf driver below the tree.
set index 0
foreach cluster [split_sinks $free $cluster_limit $cluster_span] {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / double([llength $cluster]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / double([llength $cluster]))}]
  set buffer [clock_buffer [$db findMaster BUFx6f_ASAP7_75t_SL] clk_core_leaf_$index $x $y [lmap sink $cluster { lindex $sink 0 }]]
  $buffer setPlacementStatus PLACED
  lappend leaves [$buffer findITerm A]
  incr index
}
puts "[llength $free] free registers behind $index leaf buffers, [llength $leaves] leaf drivers"

# regions
# The regions are split at the middle of each macro column: the west strip, the two channels
# and the east region, each with its share of the band. Taps and hubs never group drivers across
# a macro column, and a buffer whose centre of loads falls on a macro or the keep-out is moved
# to the nearest free edge.
set macro_spans {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
  lappend macro_boxes [list [$box yMin] [$box yMax]]
}
set bottom_row [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 0 }]]
set band_low [tcl::mathfunc::max {*}[lmap box $macro_boxes { expr {[lindex $box 0] == $bottom_row ? [lindex $box 1] : 0} }]]
set band_high [tcl::mathfunc::min {*}[lmap box $macro_boxes { expr {[lindex $box 0] > $bottom_row ? [lindex $box 0] : 1 << 40} }]]
set band_y [expr {($band_low + $band_high) / 2}]
set macro_spans [lsort -integer -index 0 [lsort -unique $macro_spans]]
set columns [list [lindex $macro_spans 0]]
foreach span [lrange $macro_spans 1 end] {
  if {[lindex $span 0] - [lindex $columns end 1] > 5 * $dbu} {
    lappend columns $span
  } else {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  }
}
set region_edges [list [[$block getDieArea] xMin]]
foreach column $columns {
  lappend region_edges [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
}
lappend region_edges [[$block getDieArea] xMax]
proc region_of {x} {
  for {set index [expr {[llength $::region_edges] - 2}]} {$index > 0} {incr index -1} {
    if {$x >= [lindex $::region_edges $index]} {
      return $index
    }
  }
  return 0
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepout_side [expr {30 * $dbu}]
lappend blocked [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] $keepout_side $keepout_side]
proc free_point {x y} {
  set margin [expr {2 * $::dbu}]
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
    set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
    set best [lindex [lsort -integer -index 0 [lmap move $moves {
      list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
    }]] 0]
    return [lrange $best 1 2]
  }
  return [list $x $y]
}
proc centroid {group} {
  set count [llength $group]
  return [free_point [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double($count))}]]
}

# taps: at most 12 leaf drivers within 30 um, each driven straight from its tap
set tap_master [$db findMaster BUFx12_ASAP7_75t_SL]
set by_region {}
foreach pin $leaves {
  lassign [[$pin getInst] getLocation] x y
  dict lappend by_region [region_of $x] [list $pin $x $y]
}
set taps {}
dict for {region sinks} $by_region {
  foreach group [split_sinks $sinks 12 [expr {30 * $dbu}]] {
    lassign [centroid $group] x y
    set tap [clock_buffer $tap_master clk_core_tap_[llength $taps] $x $y [lmap sink $group { lindex $sink 0 }]]
    lappend taps $tap
    dict lappend tap_sinks $region [list [$tap findITerm A] $x $y]
  }
}

# hubs: at most 6 taps within 90 um
set hub_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set hubs {}
dict for {region sinks} $tap_sinks {
  foreach group [split_sinks $sinks 6 [expr {90 * $dbu}]] {
    lassign [centroid $group] x y
    set hub [clock_buffer $hub_master clk_core_hub_[llength $hubs] $x $y [lmap sink $group { lindex $sink 0 }]]
    lappend hubs [list $hub $region $x $y]
  }
}

# trunk
# The root buffer beside the test mux drives one buffer in each region, at the centre of the
# region's hubs, and each of those drives its hubs. Every register is then six cells below the
# test mux (root, region, hub, tap, leaf driver), and the regions differ only in wire.
lassign [$test_mux getLocation] mux_x mux_y
set root_buffer [clock_buffer [$db findMaster BUFx24_ASAP7_75t_SL] clk_core_root_buffer \
  [expr {$mux_x + [[$test_mux getMaster] getWidth]}] $mux_y {}]
[$root_buffer findITerm A] connect $core_root
set region_buffers {}
foreach region [lsort -integer -unique [lmap hub $hubs { lindex $hub 1 }]] {
  set members {}
  foreach hub $hubs {
    if {[lindex $hub 1] == $region} {
      lappend members [list [[lindex $hub 0] findITerm A] [lindex $hub 2] [lindex $hub 3]]
    }
  }
  lassign [centroid $members] x y
  set buffer [clock_buffer $hub_master clk_core_region_$region $x $y [lmap member $members { lindex $member 0 }]]
  [$buffer findITerm A] connect [[$root_buffer findITerm Y] getNet]
  lappend region_buffers $buffer
}
puts "[llength $taps] taps, [llength $hubs] hubs, [llength $region_buffers] region buffers"
foreach entry $hubs {
  lassign $entry hub region x y
  puts [format "%s in region %d at (%.1f, %.1f) drives %d taps" [$hub getName] $region [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {[llength [[[$hub findITerm Y] getNet] getITerms]] - 1}]]
}

# The root, region and hub nets are the only nets left as clock nets for the router, whose
# clock layers are M6 and M7. Routed freely, the trunk ran on M4 at 20 ohm/um. The root and
# region nets, the longest, are drawn 0.16 um wide, the next width that the layers' width
# table allows, at the wide-wire spacing of 0.072 um: about 2.5 ohm/um.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set trunk_nets {}
foreach inst [concat [list $root_buffer] $region_buffers [lmap hub $hubs { lindex $hub 0 }]] {
  set net [[$inst findITerm Y] getNet]
  if {$inst eq $root_buffer || $inst in $region_buffers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  lappend trunk_nets $net
}

# trees from the link and ring roots
set clock_nets {}
foreach name {u_test_mux_link u_test_mux_ring} {
  lappend clock_nets [[[[$block findInst u_clk_mux.$name] findITerm Y] getNet] getName]
}
global_connect
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -no_insertion_delay -clk_nets $clock_nets

$test_mux setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/soe_FULL.sdc
set leaf_drivers [lmap pin $leaves { $pin getInst }]

# The tree is balanced on global routes, since the trunk's layers decide its delay and the
# placement estimate takes every clock wire as M5.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ni $trunk_nets} {
    $net setSigType SIGNAL
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion

# balance by sizing
# Each pass takes the median of the leaf drivers' mean arrivals as the target. A region buffer,
# hub or tap whose leaf drivers are more than 12, 10 or 8 ps early or late on average is sized
# one step, and so is a leaf driver more than 4 ps off. A leaf driver is made weaker only while the slew at its registers
# stays within 65 ps at the slow corner. That is about 45 ps at TT, which leaves room for the
# routed wire under the 60 ps limit there.
set slew_limit 65.0
set leaf_sizes {
  ICG {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  BUF {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
}
set tap_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc leaf_arrival {inst} {
  set total 0.0
  set count 0
  foreach pin [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set total [expr {$total + [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc upstream {inst pattern} {
  while {![string match $pattern [$inst getName]]} {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return $inst
}
proc leaf_slew {inst} {
  set worst 0.0
  foreach pin [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max])}]
  }
  return $worst
}
proc step {inst sizes offset} {
  set index [expr {[lsearch $sizes [[$inst getMaster] getName]] + $offset}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  return 1
}
set leaf_taps [lmap inst $leaf_drivers { upstream $inst clk_core_tap_* }]
set leaf_hubs [lmap inst $leaf_drivers { upstream $inst clk_core_hub_* }]
set leaf_regions [lmap inst $leaf_drivers { upstream $inst clk_core_region_* }]
proc balance_pass {pass} {
  global leaf_drivers leaf_regions leaf_hubs leaf_taps tap_sizes leaf_sizes slew_limit target arrivals
  estimate_parasitics -global_routing
  set arrivals [lmap inst $leaf_drivers { leaf_arrival $inst }]
  set sorted [lsort -real $arrivals]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set resized 0
  foreach {drivers margin} [list $leaf_regions 12.0 $leaf_hubs 10.0 $leaf_taps 8.0] {
    set sums {}
    foreach driver $drivers arrival $arrivals {
      dict lappend sums $driver $arrival
    }
    dict for {driver values} $sums {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$mean < $target - $margin} {
        incr resized [step $driver $tap_sizes -1]
      } elseif {$mean > $target + $margin} {
        incr resized [step $driver $tap_sizes 1]
      }
    }
  }
  foreach inst $leaf_drivers arrival $arrivals {
    set sizes [dict get $leaf_sizes [string range [[$inst getMaster] getName] 0 2]]
    if {$arrival < $target - 4.0 && [step $inst $sizes -1]} {
      if {[leaf_slew $inst] > $slew_limit} {
        step $inst $sizes 1
      } else {
        incr resized
      }
    } elseif {$arrival > $target + 4.0} {
      incr resized [step $inst $sizes 1]
    }
  }
  puts [format "balance pass %d: leaf drivers %.1f to %.1f ps, target %.1f ps, %d resized" \
    $pass [lindex $sorted 0] [lindex $sorted end] $target $resized]
}
for {set pass 0} {$pass < 7} {incr pass} {
  balance_pass $pass
}

# pads
# The passes leave some leaf drivers early at their smallest size, with nothing upstream to
# slow them without slowing their neighbours: on route-l1d the leaf drivers spread from 295.9 to
# 343.8 ps after the last pass, and the early end was a clock gate of four registers in the west
# strip at ICGx1. A leaf driver more than 10 ps early at its smallest size gets an SLVT buffer in
# front of its clock input, and three more passes follow.
estimate_parasitics -global_routing
set arrivals [lmap inst $leaf_drivers { leaf_arrival $inst }]
set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
global_route -start_incremental
set pads 0
foreach inst $leaf_drivers arrival $arrivals {
  set sizes [dict get $leaf_sizes [string range [[$inst getMaster] getName] 0 2]]
  if {$arrival >= $target - 10.0 || [lsearch $sizes [[$inst getMaster] getName]] != 0} continue
  set input [clock_input $inst]
  set net [$input getNet]
  set pad [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] [$inst getName]_pad]
  set pad_net [odb::dbNet_create $block [$inst getName]_pad_clock]
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $input disconnect
  $input connect $pad_net
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  puts [format "%s padded, %.1f ps against a target of %.1f ps" [$inst getName] $arrival $target]
  incr pads
}
detailed_placement
global_connect
global_route -end_incremental
puts "$pads leaf drivers padded"
for {} {$pass < 10} {incr pass} {
  balance_pass $pass
}

# slew repair
set resized 0
foreach inst $leaf_drivers {
  set sizes [dict get $leaf_sizes [string range [[$inst getMaster] getName] 0 2]]
  while {[leaf_slew $inst] > $slew_limit && [step $inst $sizes 1]} {
    incr resized
  }
}
puts "$resized leaf driver steps up for slew"

# The SRAM pins need 50 ps of hold, so each SRAM gets a buffer of its own, placed at a buffer
# of the core tree and fed from its output, which reaches the SRAM about 50 ps ahead of the
# registers' mean at the fast corner, on the global routes. The mean leaves out the clock gates,
# which sit one leaf stage ahead of the registers. The new buffer and its wire are taken as 15 ps plus
# 0.6 ps for every um.
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_min_rise]
}
set early [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 50.0}]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_core_(tap|hub|region)_} [$inst getName]]} continue
  set pin [get_pins [$inst getName]/Y]
  if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $x $y [get_property $pin arrival_min_rise] [[$inst findITerm Y] getNet]]
}
foreach {inst root} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach tap $candidates {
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

estimate_parasitics -placement

# forwarded clock
# The port registers are found by walking from the pi_ and fb_ ports through at most six cells.
# The port buffer is moved to the buffer of the tree, within 50 um of the port, whose arrival
# plus 15 ps and 0.6 ps for every um to the port comes closest to their mean.
proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(pi|fb)_} [$bterm getName]]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && $nets ne ""} {incr depth} {
      set next {}
      foreach net $nets {
        foreach pin [$net getITerms] {
          if {$output != [$pin isOutputSignal]} continue
          set inst [$pin getInst]
          if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict keys $found]
}
set port_pins [lmap name [port_registers $block] { sta::find_pin $name/CLK }]
set port_target [expr {[tcl::mathop::+ {*}[lmap pin $port_pins { get_property $pin arrival_max_rise }]] / [llength $port_pins]}]
set port_box [[lindex [[$block findBTerm clk_core_out] getBPins] 0] getBBox]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clk_core_)} [$inst getName]]} continue
  set pin [sta::find_pin [$inst getName]/Y]
  if {$pin eq "" || "clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  lassign [$inst getLocation] x y
  set distance [expr {(abs([$port_box xCenter] - $x) + abs([$port_box yCenter] - $y)) / double($dbu)}]
  if {$distance > 50.0} continue
  set error [expr {abs([get_property $pin arrival_max_rise] + 15.0 + 0.6 * $distance - $port_target)}]
  if {$best eq "" || $error < $best_error} {
    set best $inst
    set best_error $error
    set best_distance $distance
  }
}
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect [[$best findITerm Y] getNet]
$port_buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]
$port_buffer setLocation {*}[$best getLocation]
$port_buffer setPlacementStatus PLACED
puts [format "clk_core_out driven from %s, %.0f um from the port" [$best getName] $best_distance]
global_connect
detailed_placement
estimate_parasitics -placement
set port_arrival [format "clk_core_out buffer output at %.1f ps, port registers at %.1f ps on average (slow corner, before repair)" \
  [get_property [sta::find_pin [$port_buffer getName]/Y] arrival_max_rise] $port_target]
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
puts $file $port_arrival
puts $file "[llength $leaf_drivers] leaf drivers below [llength $taps] taps, [llength $hubs] hubs and [llength $region_buffers] region buffers"
puts $file "[llength $gates] clock gates split into [expr {[llength $gates] + $copies}], $hold_buffers hold buffers"
puts $file "placed instances $instances, of which $cells standard cells without taps and macros, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]] % of those"
close $file

write_db $out/4_cts.odb
