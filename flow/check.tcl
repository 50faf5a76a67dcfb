source flow/setup.tcl
read_db $out/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(FLOW_MODE)
set failures {}

# constraints: every query must match, and the SDC must read without a warning
sta::redirect_string_begin
read_sdc constraints/soe_$mode.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

# OpenSTA passes no clock edge through an ICG whose test enable is held high, which would leave
# every gated register untimed in shift. The check frees scan_en there and times it like the
# chain inputs.
if {$mode eq "SHIFT"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -max 4000.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
}

# check_setup findings pass only where a set_max_delay bounds the port or pin, where the port
# is a clock source, or where case analysis keeps an input from every register and output
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
proc bounded {way name} {
  set object [expr {$way eq "to" && [string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  foreach end [find_timing_paths -$way $object -path_delay max -group_path_count 10] {
    if {[$end is_path_delay]} {
      return 1
    }
  }
  return 0
}
proc blocked {name} {
  foreach end [find_timing_paths -from [get_ports $name] -unconstrained -group_path_count 100] {
    set pin [[$end path] pin]
    if {[get_full_name $pin] in $::data_pins || [$pin is_top_level_port]} {
      return 0
    }
  }
  return 1
}
set data_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
foreach {kind way} {-no_input_delay from -no_output_delay to -unconstrained_endpoints to -no_clock none -multiple_clock none -loops none -generated_clocks none} {
  sta::redirect_string_begin
  check_setup -verbose $kind
  set findings [sta::redirect_string_end]
  foreach line [split $findings \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    if {$name in $sources} continue
    if {$way ne "none" && [bounded $way $name]} continue
    if {$kind eq "-no_input_delay" && [blocked $name]} continue
    lappend failures "check_setup $kind: $name"
  }
}

# macros: placed, fixed, on the grid, inside the core, in R0 or MY, apart from each other and the keep-out
set core [$block getCoreArea]
set keepout [expr {round(30.0 * $dbu)}]
set grid [expr {round(0.001 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  if {[$box xMin] < $keepout && [$box yMin] < $keepout} {
    lappend failures "macro $name overlaps the PLL keep-out"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    lappend failures "power grid of $net is not connected: $result"
  }
}

# taps: no site more than 30 um from a tap along its row
set reach [expr {round(30.0 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  if {![llength $xs]} {
    lappend failures "row [$row getName] has no tap"
    continue
  }
  set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    lappend gaps [expr {($right - $left) / 2}]
  }
  if {[tcl::mathfunc::max {*}$gaps] > $reach} {
    lappend failures "row [$row getName] has a site more than 30 um from a tap"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow check $mode: [llength $failures] failures"
  exit 1
}
puts "flow check $mode: pass"
