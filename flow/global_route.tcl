# timing steps
# Setup and hold are repaired and judged in sessions that load one corner alone, which this file
# starts below with GRT_STEP set, one session for each mode, because a second read_sdc in a
# session keeps the case analysis of the first mode.
if {[info exists ::env(GRT_STEP)]} {
  set step $::env(GRT_STEP)
  set mode $::env(FLOW_MODE)
  set corner [dict get {setup SS hold FF slow SS typical TT fast FF} $step]
  source flow/corner.tcl
  read_db $::env(GRT_INPUT)
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/soe_$mode.sdc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set report [open $out/reports/5_1_grt.rpt a]

  # input port paths of clk_core
  # Input delays count from the register nearest the mean clock arrival. On route-l1d the flow's
  # extraction clocked clk_core's reference register 9 ps later at FF than sign-off's, so every
  # input port path timed against clk_core read 9 ps more hold slack in the flow than in
  # sign-off, and one scan input missed by 1.9 ps there. The ports timed against clk_core (pi_,
  # fb_ and the scan inputs of chains 0 to 5) are therefore given 25 ps of hold slack at FF
  # instead of 10: an endpoint under that gets a buffer in front of its pin, up to three rounds.
  # Only endpoints with over 250 ps of setup slack at FF are padded, so that no port budget is
  # spent. The link and ring ports count from their own trees and keep the common margin.
  proc port_hold {} {
    set ends {}
    set ports [get_ports -filter "direction == input" {pi_* fb_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
    foreach port $ports {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
          dict set ends [get_full_name $pin] 1
        }
      }
    }
    set padded 0
    for {set round 0} {$round < 3} {incr round} {
      set pins {}
      foreach name [dict keys $ends] {
        set pin [get_pins $name]
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= 25.0 || [get_property $pin slack_max] < 250.0} continue
        lappend pins $pin
      }
      if {$pins eq ""} break
      foreach pin $pins {
        set name port_hold_${::mode}_$padded
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
          -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
        incr padded
      }
    }
    set worst ""
    foreach name [dict keys $ends] {
      set slack [get_property [get_pins $name] slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts [format "clk_core input port paths: %d endpoints, %d buffers added, worst hold slack %s ps at FF" \
      [dict size $ends] $padded $worst]
    return $padded
  }

  # repair
  # A repair session routes the whole design again, so that the incremental route after the
  # repair sees every other net. The slack query answers in seconds.
  if {$step in {setup hold}} {
    global_route -verbose
    estimate_parasitics -global_routing
    set check [expr {$step eq "setup" ? "max" : "min"}]
    set before [expr {[sta::worst_slack_cmd $check] * 1e12}]
    set cells [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental
    if {$step eq "setup" && $before < 0} {
      repair_timing -setup -repair_tns 100
    }
    # The margin of 10 ps covers the global-route estimate, which read up to 12 ps more hold
    # slack at FF than the routed and extracted layout, and over 5 ps on 1% of the endpoints
    # within 15 ps of the limit. The few endpoints left over are taken by the ECO.
    if {$step eq "hold"} {
      repair_timing -hold -hold_margin 10 -max_buffer_percent 10
      puts $report "hold $mode at $corner: [port_hold] buffers on input port paths"
    }
    detailed_placement
    global_connect
    global_route -end_incremental -verbose -congestion_report_file $out/reports/5_1_congestion_${step}_$mode.rpt
    estimate_parasitics -global_routing
    puts $report [format "%s %s at %s: worst slack %.1f ps before repair, %.1f ps after, %d cells added" \
      $step $mode $corner $before [expr {[sta::worst_slack_cmd $check] * 1e12}] \
      [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]]
    write_db $::env(GRT_OUTPUT)
    close $report
    exit
  }

  # judgement on the final routes
  estimate_parasitics -global_routing
  foreach check {max min} {
    puts $report [format "%-7s %-3s %s worst slack %7.1f ps, total negative slack %8.1f ps" $mode $corner $check \
      [expr {[sta::worst_slack_cmd $check] * 1e12}] [expr {[sta::total_negative_slack_cmd $check] * 1e12}]]
  }
  if {$mode eq "FULL"} {
    foreach kind {ICG SDF} {
      set worst 0.0
      set where ""
      foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ${kind}*"] -filter "name == SE"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
      puts $report [format "%-7s %-3s shift enable worst slew %.1f ps on %s pins (%s)" $mode $corner $worst $kind $where]
    }
  }
  close $report
  report_checks -path_delay [expr {$corner eq "FF" ? "min" : "max"}] -group_path_count 3 -fields {slew cap} \
    > $out/reports/5_1_grt_paths_${mode}_$corner.rpt
  exit
}

set start [clock seconds]
source flow/setup.tcl
read_db $out/4_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/soe_FULL.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set cells_before [llength [[ord::get_db_block] getInsts]]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# global route
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -allow_congestion -verbose

# regions from the macro rows
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [[$inst getMaster] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set regions {}
set macro_x0 1e12
set macro_x1 0
foreach {master boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  set index 0
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > 5 * $dbu} {
      lappend regions "channel $master $index" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
      incr index
    }
  }
  set macro_x0 [expr {min($macro_x0, [lindex $boxes 0 0])}]
  set macro_x1 [expr {max($macro_x1, [lindex $boxes end 2])}]
}
set force_top [lindex [lsort -integer -index 3 [dict get $rows fakeram_256x64]] end 3]
set frame_bottom [lindex [lsort -integer -index 1 [dict get $rows fakeram_256x128]] 0 1]
set die [$block getDieArea]
lappend regions "middle band" [list $macro_x0 $force_top $macro_x1 $frame_bottom]
lappend regions "east region" [list $macro_x1 [$die yMin] [$die xMax] [$die yMax]]
lappend regions "west strip" [list [$die xMin] [expr {round(30.0 * $dbu)}] $macro_x0 [$die yMax]]

# congestion by region and layer
# Usage and capacity are the router's own, in tracks per gcell, as it leaves them in the database.
# Usage there includes obstructions and supply straps, so a gcell at a macro edge or under a
# strap reads full without any overflow. Gcells at 90% or more are counted as hot.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "global route left no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set overflow_cells 0
set tile_usage {}
set tile_capacity {}
set totals {}
foreach {name box} $regions {
  foreach layer_name {M4 M5 M6} {
    dict set totals $name $layer_name {0 0 0 0}
  }
}
set report [open $out/reports/5_1_grt.rpt w]
puts $report [format "%-28s %-5s %8s %8s %7s %7s %9s" region layer usage capacity "use %" hot overflow]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x [lindex $grid_x $i]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set y [lindex $grid_y $j]
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage > $capacity} {
        incr overflow_cells
      }
      if {$layer_name ni {M4 M5 M6}} continue
      set key [list $layer_name [expr {$i / 4}] [expr {$j / 4}]]
      if {[dict exists $tile_usage $key]} {
        dict set tile_usage $key [expr {[dict get $tile_usage $key] + $usage}]
        dict set tile_capacity $key [expr {[dict get $tile_capacity $key] + $capacity}]
      } else {
        dict set tile_usage $key $usage
        dict set tile_capacity $key $capacity
      }
      foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        lassign [dict get $totals $name $layer_name] used available hot over
        if {$capacity > 0 && $usage >= 0.9 * $capacity} {
          incr hot
        }
        if {$usage > $capacity} {
          incr over
        }
        dict set totals $name $layer_name [list [expr {$used + $usage}] [expr {$available + $capacity}] $hot $over]
      }
    }
  }
}
foreach {name box} $regions {
  foreach layer_name {M4 M5 M6} {
    lassign [dict get $totals $name $layer_name] used available hot over
    puts $report [format "%-28s %-5s %8.0f %8.0f %7.1f %7d %9d" $name $layer_name $used $available \
      [expr {$available > 0 ? 100.0 * $used / $available : 0.0}] $hot $over]
  }
}
puts $report "gcells over capacity on M2 to M7: $overflow_cells"
close $report

# congestion map
# One character for each tile of 4 by 4 gcells, north at the top: the use of the busiest of M4,
# M5 and M6 in tens of percent, '.' under 50%, 'X' over capacity. M2 and M3 are left out, since
# their rails and via stacks read nearly full everywhere. Macros and the keep-out read full too,
# because usage counts their obstructions.
set map [open $out/reports/5_1_congestion_map.txt w]
for {set row [expr {([llength $grid_y] - 1) / 4}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column <= ([llength $grid_x] - 1) / 4} {incr column} {
    set percent 0.0
    foreach layer_name {M4 M5 M6} {
      set key [list $layer_name $column $row]
      if {[dict exists $tile_capacity $key] && [dict get $tile_capacity $key] > 0} {
        set percent [expr {max($percent, 100.0 * [dict get $tile_usage $key] / [dict get $tile_capacity $key])}]
      }
    }
    if {$percent > 100.0} {
      append line X
    } elseif {$percent < 50.0} {
      append line .
    } else {
      append line [expr {min(9, int($percent / 10.0))}]
    }
  }
  puts $map $line
}
close $map
if {$overflow_cells > 0} {
  error "global route overflows in $overflow_cells gcells, see $out/reports/5_1_grt.rpt"
}

# slew and capacitance
# They are repaired with the shift enable and test mode freed, as in placement, because their
# case analysis hides the enable nets of the clock gates.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
global_route -start_incremental
repair_design

# shift enable tree
# The enable is held constant in every mode, so its tree costs no timing, only slew. Its nets are
# repaired on their own to 250 ps, 22% under the 320 ps pin limit, because the routed and
# extracted wires read 4 to 14% slower than this estimate and sign-off reads the worst slew at
# FF. The tree is walked from the port through its buffers. The single-net repair runs after
# repair_design, which sets up the placement grid that it legalizes its buffers in.
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend enable_nets $net
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || ![string match BUF* [[[$pin getInst] getMaster] getName]]} continue
    lappend pending [[[$pin getInst] findITerm Y] getNet]
  }
}
set cells [llength [$block getInsts]]
foreach net $enable_nets {
  rsz::repair_net_cmd [sta::find_net [$net getName]] 0 22 20
}
set enable_buffers [expr {[llength [$block getInsts]] - $cells}]

set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/reports/5_1_grt.rpt
set report [open $out/reports/5_1_grt.rpt a]
puts $report "[llength $enable_nets] shift enable nets repaired with $enable_buffers cells added"
puts $report "[expr {[llength [$block getInsts]] - $cells_before}] cells added by electrical repair"
close $report
write_db $out/5_1_grt_electrical.odb

# setup at SS, hold at FF in every mode, then the final judgement
set steps {setup FULL hold FULL hold REDUCED hold SHIFT slow FULL slow REDUCED slow SHIFT fast FULL fast REDUCED fast SHIFT typical FULL}
set input $out/5_1_grt_electrical.odb
foreach {step mode} $steps {
  set output $out/5_1_grt_${step}_$mode.odb
  set log $out/logs/5_1_grt_${step}_$mode.log
  if {[catch {exec env GRT_STEP=$step FLOW_MODE=$mode GRT_INPUT=$input GRT_OUTPUT=$output \
      openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/global_route.tcl > $log 2>@1}]} {
    error "global route step $step in $mode failed, see $log"
  }
  if {$step in {setup hold}} {
    set input $output
  }
}
file copy -force $input $out/5_1_grt.odb
set report [open $out/reports/5_1_grt.rpt a]
puts $report "global route stage [expr {[clock seconds] - $start}] s"
close $report
