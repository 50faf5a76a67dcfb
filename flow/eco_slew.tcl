# slew repair on the routed database by buffering
# The global-route stage repairs slew once, on the routes of its first pass, and each later
# repair session routes the design anew, so a net can end over the limit with no repair after
# it. The flavor swaps of the next stage keep every wire and can only make a driver faster.
# This stage gives each signal net whose load pins read over 300 ps of slew at SS on extracted
# parasitics, with its driver at the fastest flavor, one buffer at the centre of its load pins.
# Only the new buffers move, and only the split nets are routed again, incrementally, on the
# routed database.
#
# ECO_SLEW_STEP=find   list the nets (a session that extracts and writes no database)
# ECO_SLEW_STEP=check  read the slew and setup on the result (extracts, writes no database)
# no step              insert the buffers from the list and route them
# Extraction rewrites the order of the routed wires in the database, and a database written
# after it streams to GDS with M2 ends cut short, so the session that writes never extracts.

set slew_limit 300.0
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set slew_limit $::env(ECO_SLEW_LIMIT)
}
set buffer_master BUFx6f_ASAP7_75t_L

proc extracted_session {input} {
  uplevel #0 {
    set corner SS
    source flow/corner.tcl
  }
  read_db $input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::out/5_route_slew_[string tolower $::env(ECO_SLEW_STEP)].spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/soe_FULL.sdc
}

# the worst slew at the input pins of a net's cells, in ps
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc fastest {master} {
  foreach suffix {_ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$suffix [$master getName]]} {
      set fast [[ord::get_db] findMaster [string range [$master getName] 0 end-[string length $suffix]]_ASAP7_75t_SL]
      if {$fast ne "NULL"} {
        return $fast
      }
    }
  }
  return $master
}

if {[info exists ::env(ECO_SLEW_STEP)] && $::env(ECO_SLEW_STEP) eq "find"} {
  extracted_session $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[load_slew $net] <= $slew_limit} continue
    set before [load_slew $net]
    # the next stage steps the driver of such a net to its fastest flavor; if that is enough,
    # the net keeps its wires
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      $driver swapMaster [fastest $master]
      set after [load_slew $net]
      $driver swapMaster $master
    } else {
      set after $before
    }
    puts [format "%s: %.1f ps, %.1f ps with the driver at its fastest flavor" [$net getName] $before $after]
    if {$after > $slew_limit} {
      lappend nets [list [$net getName] [format %.1f $before] [format %.1f $after] \
        [expr {$driver eq "NULL" ? "-" : [$driver getName]}]]
    }
  }
  set file [open $::env(ECO_SLEW_LIST) w]
  foreach entry $nets {
    puts $file $entry
  }
  close $file
  puts "[llength $nets] nets over $slew_limit ps at SS with the driver at its fastest flavor"
  exit
}

if {[info exists ::env(ECO_SLEW_STEP)] && $::env(ECO_SLEW_STEP) eq "check"} {
  extracted_session $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set report [open $out/reports/5_route_slew.rpt a]
  set file [open $::env(ECO_SLEW_LIST)]
  set over 0
  foreach line [split [read $file] \n] {
    if {[llength $line] != 4} continue
    set name [lindex $line 0]
    foreach net_name [list $name ${name}_slew] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "net missing after the repair: $net_name"
      }
      set slew [load_slew $net]
      puts $report [format "%-40s %6.1f ps at SS after the repair" [$net getName] $slew]
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  close $file
  set worst 0.0
  set worst_pin ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  puts $report [format "worst signal pin slew %.1f ps at SS (%s), before the flavor swaps" $worst $worst_pin]
  puts $report [format "FULL setup worst slack %.1f ps at SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  close $report
  if {$over > 0} {
    error "$over repaired nets still over $slew_limit ps"
  }
  exit
}

# insertion
# With no net listed the routed database goes on unchanged.
if {[file size $::env(ECO_SLEW_LIST)] == 0} {
  set report [open $::env(FLOW_OUT)/reports/5_route_slew.rpt w]
  puts $report "buffers added 0"
  close $report
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}
source flow/setup.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# the router keeps the routed design's guides and takes back only the nets that change below
global_route -start_incremental

set added {}
set touched {}
set file [open $::env(ECO_SLEW_LIST)]
set entries {}
foreach line [split [read $file] \n] {
  if {[llength $line] == 4} {
    lappend entries $line
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $::env(ECO_SLEW_LIST): $line"
  }
}
close $file
foreach entry $entries {
  set name [lindex $entry 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  if {[llength $loads] == 0} {
    error "net $name has no load pin"
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set new [odb::dbNet_create $block ${name}_slew]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${name}_slew_buffer]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend touched $net $new
}
global_connect

# placement: only the new buffers move
set start_status {}
set start_location {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
  if {![$inst isFixed]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    if {[$inst getLocation] ne [dict get $start_location $name]} {
      error "cell $name moved"
    }
  }
}
check_placement -verbose

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/reports/5_route_slew_congestion.rpt
detailed_route -output_drc $out/reports/5_route_slew_drc.rpt -drc_report_iter_step 5 -verbose 1 -save_guide_updates

set markers 0
if {[file exists $out/reports/5_route_slew_drc.rpt]} {
  set file [open $out/reports/5_route_slew_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
set report [open $out/reports/5_route_slew.rpt w]
puts $report "buffers added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach entry $entries {
  lassign $entry name before after driver
  puts $report "  $name: $before ps at SS before, $after ps with $driver at its fastest flavor"
}
puts $report "router markers $markers"
close $report
if {$markers > 0} {
  error "$markers router markers after the slew repair"
}
write_db $::env(ECO_OUTPUT)
