source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
# ECO_ROUTE_MODE: incremental (release 1.2's route), held (eco/route_held.py) or cleared (the
# held route after eco/place_clear.py, in rounds with eco/touched_drc.py)
set route_mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "incremental"}]
if {$route_mode ni {incremental held cleared}} {
  error "ECO_ROUTE_MODE must be incremental, held or cleared, not $route_mode"
}
if {$route_mode eq "incremental"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  # the router keeps the start's guides and takes back only the nets that change below
  global_route -start_incremental
}

# queries
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc register_out {name} {
  return [pin_net [find_inst $name] QN]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# the output of the one buffer that an input port drives
proc port_buffer {port} {
  set loads {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] != 1 || ![string match BUF* $master]} {
    error "$port does not drive one buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

# The reset net of a domain is the output of the cell that merges its synchronizer's stage 2
# with the scan bypass. Of the two cells on stage 2's output, the inverting one gives the
# active-low reset.
proc reset_net {synchronizer} {
  set net [register_out $synchronizer.stage2_reg]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match OAI21* $master]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "no reset gate on $synchronizer"
}

# edits
set added {}
set touched {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# a new cell, placed on the cell that it serves and legalized below
# A gate is named after its output net with a _cell suffix, because a netlist cannot give a
# cell and a net one name.
proc add_cell {master name near connections} {
  if {![string match *_reg $name]} {
    append name _cell
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lassign [[find_inst $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# the pin's old net becomes an input of a new cell, whose output takes the pin
proc split_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [new_net $name]
  $iterm connect $net
  return [list $old $net]
}

# a new scan flop goes into the chain right after an existing one
proc insert_in_chain {before name output} {
  set chain [register_out $before]
  set successors {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    error "$before has [llength $successors] scan successors"
  }
  set successor [lindex $successors 0]
  touch $chain
  $successor disconnect
  [[find_inst $name] findITerm SI] connect $chain
  $successor connect $output
}

# ring-side sources
set node u_regs.u_ring_node
set valid [port_buffer rg_in_valid]
set execute_n [register_out $node.execute_reg]
set execute_read_n [register_out $node.execute_read_reg]
for {set bit 0} {$bit < 3} {incr bit} {
  set byte_index_n($bit) [register_out "$node.byte_index\\\[$bit\\\]_reg"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [register_out "$node.address\\\[$bit\\\]_reg"]
  set in_data($bit) [pin_net [find_inst "$node.address\\\[$bit\\\]_reg"] D]
}
set data9_n [register_out "$node.data\\\[9\\\]_reg"]
set round_done [find_net u_regs.round_done]
set ring_reset_n [reset_net u_ring_rst]
set hold_clock [pin_net [find_inst "u_regs.config_hold\\\[25\\\]_reg"] CLK]
set ring_clock [pin_net [find_inst u_regs.request_reg] CLK]
set ring_scan_enable [pin_net [find_inst "u_regs.config_hold\\\[25\\\]_reg"] SE]

# core-side sources
set copy [find_net u_regs.copy]
set core_ring_reset_n [reset_net u_core_ring_rst]

# CTRL write with bit 1 set: wr_en, address 0x01 and wr_data[1], which is data[9]
set and_address [new_net eco_clear_address]
set and_frame [new_net eco_clear_frame]
set or_low [new_net eco_clear_low]
set low [new_net eco_clear_low_n]
set clear_write [new_net eco_clear_write]
add_cell AND5x1_ASAP7_75t_L eco_clear_address $node.address\\\[1\\\]_reg [list \
  A $address_n(1) B $address_n(2) C $address_n(3) D $address_n(4) E $address_n(5) Y $and_address]
add_cell AND5x1_ASAP7_75t_L eco_clear_frame $node.execute_read_reg [list \
  A $address_n(6) B $address_n(7) C $execute_read_n D $valid E $byte_index_n(1) Y $and_frame]
add_cell OR5x1_ASAP7_75t_L eco_clear_low $node.execute_reg [list \
  A $execute_n B $byte_index_n(2) C $byte_index_n(0) D $address_n(0) E $data9_n Y $or_low]
add_cell INVx1_ASAP7_75t_L eco_clear_low_n $node.execute_reg [list A $or_low Y $low]
add_cell AND3x1_ASAP7_75t_L eco_clear_write $node.execute_reg [list \
  A $and_address B $and_frame C $low Y $clear_write]

# ring_clear: set by the write, dropped when a round takes it
set ring_clear_n [new_net eco_ring_clear_n]
set keep [new_net eco_ring_clear_keep]
set ring_clear_next [new_net eco_ring_clear_next]
set ring_clear [new_net eco_ring_clear]
add_cell NOR2x1_ASAP7_75t_L eco_ring_clear_keep u_regs.request_reg [list A $ring_clear_n B $round_done Y $keep]
add_cell OA21x2_ASAP7_75t_L eco_ring_clear_next u_regs.request_reg [list \
  A1 $clear_write A2 $keep B $ring_reset_n Y $ring_clear_next]
add_cell SDFHx1_ASAP7_75t_L u_regs.ring_clear_reg u_regs.request_reg [list \
  CLK $ring_clock D $ring_clear_next SE $ring_scan_enable QN $ring_clear_n]
# The free clk_ring reaches ring_clear about 34 ps before the gated clock reaches config_hold,
# so the inverter between them is the slowest one, for hold.
add_cell INVxp33_ASAP7_75t_L eco_ring_clear u_regs.request_reg [list A $ring_clear_n Y $ring_clear]

# config_hold[26] on the gated clock of the rest of the set
set hold_clear_n [new_net eco_hold_clear_n]
add_cell SDFHx1_ASAP7_75t_L u_regs.config_hold\\\[26\\\]_reg "u_regs.config_hold\\\[25\\\]_reg" [list \
  CLK $hold_clock D $ring_clear SE $ring_scan_enable QN $hold_clear_n]

# scan: each new flop follows a register on its own clock net, so that the shift paths see
# no skew between the gated and the free clk_ring
insert_in_chain "u_regs.config_hold\\\[25\\\]_reg" "u_regs.config_hold\\\[26\\\]_reg" $hold_clear_n
insert_in_chain u_regs.request_reg u_regs.ring_clear_reg $ring_clear_n

# core side: the clear is registered at the copy edge and follows acknowledge_core in its chain
set hold_clear [new_net eco_hold_clear]
set clear_next [new_net eco_clear_next]
set clear_n [new_net eco_clear_n]
set core_clock [pin_net [find_inst u_regs.acknowledge_core_reg] CLK]
set core_scan_enable [pin_net [find_inst u_regs.acknowledge_core_reg] SE]
add_cell INVx1_ASAP7_75t_L eco_hold_clear "u_regs.config_hold\\\[25\\\]_reg" [list A $hold_clear_n Y $hold_clear]
add_cell AND3x1_ASAP7_75t_L eco_clear_next u_regs.acknowledge_core_reg [list \
  A $core_ring_reset_n B $copy C $hold_clear Y $clear_next]
add_cell SDFHx1_ASAP7_75t_L u_regs.clear_counts_reg u_regs.acknowledge_core_reg [list \
  CLK $core_clock D $clear_next SE $core_scan_enable QN $clear_n]
insert_in_chain u_regs.acknowledge_core_reg u_regs.clear_counts_reg $clear_n

# counters: each flop's next state is gated by the clear
foreach {unit counter near} {u_ingress stamp_errors "u_ingress.stamp_errors\\\[12\\\]_reg" u_force_rx force_drops "u_force_rx.force_drops\\\[7\\\]_reg"} {
  set branch [new_net eco_clear_n_$counter]
  add_cell BUFx4_ASAP7_75t_L eco_clear_n_$counter $near [list A $clear_n Y $branch]
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [find_inst "$unit.$counter\\\[$bit\\\]_reg"]
    lassign [split_pin $flop D eco_${counter}_next_$bit] old new
    add_cell AND2x2_ASAP7_75t_L eco_${counter}_next_$bit [$flop getName] [list A $old B $branch Y $new]
  }
}

# REVISION at address 0x05 reads 1: a snapshot of address 0x05 loads data[0] high
set zeros_low [new_net eco_revision_zeros_low]
set zeros_high [new_net eco_revision_zeros_high]
set address_match [new_net eco_revision_address]
set read_frame [new_net eco_revision_frame]
set index_one [new_net eco_revision_index]
set load [new_net eco_revision_load]
add_cell NOR3x1_ASAP7_75t_L eco_revision_zeros_low $node.address\\\[1\\\]_reg [list \
  A $in_data(1) B $in_data(3) C $in_data(4) Y $zeros_low]
add_cell NOR3x1_ASAP7_75t_L eco_revision_zeros_high $node.address\\\[5\\\]_reg [list \
  A $in_data(5) B $in_data(6) C $in_data(7) Y $zeros_high]
add_cell AND4x1_ASAP7_75t_L eco_revision_address $node.address\\\[0\\\]_reg [list \
  A $in_data(0) B $in_data(2) C $zeros_low D $zeros_high Y $address_match]
add_cell AND3x1_ASAP7_75t_L eco_revision_frame $node.byte_index\\\[1\\\]_reg [list \
  A $valid B $byte_index_n(1) C $byte_index_n(2) Y $read_frame]
add_cell INVx1_ASAP7_75t_L eco_revision_index $node.byte_index\\\[0\\\]_reg [list A $byte_index_n(0) Y $index_one]
add_cell AND3x1_ASAP7_75t_L eco_revision_load "$node.data\\\[0\\\]_reg" [list \
  A $address_match B $read_frame C $index_one Y $load]
set data0 [find_inst "$node.data\\\[0\\\]_reg"]
lassign [split_pin $data0 D eco_revision_data0] old new
add_cell OR2x2_ASAP7_75t_L eco_revision_data0 [$data0 getName] [list A $old B $load Y $new]

global_connect

# placement: only the new cells move
# Every start cell is fixed while the new cells are legalized into free sites, and gets its
# own status back afterwards.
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
      error "start cell $name moved"
    }
  }
}
check_placement -verbose

# the touched nets lose their wires, and eco/route_held.py routes them with every other net held
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$route_mode eq "incremental"} {
  global_route -end_incremental -congestion_report_file $out/reports/5_2_change_congestion.rpt
  detailed_route -output_drc $out/reports/5_2_change_drc.rpt -drc_report_iter_step 5 -verbose 1 -save_guide_updates
}

# record
set report [open $out/reports/5_2_change.rpt w]
puts $report "cells added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-36s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set names [lsort [lmap net $touched {$net getName}]]
puts $report "nets rerouted [llength $names]"
foreach name $names {
  puts $report "  $name"
}
close $report
set file [open $out/5_2_change_nets.txt w]
puts $file [join $names \n]
close $file
if {$route_mode eq "incremental"} {
  set markers 0
  set file [open $out/reports/5_2_change_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  set report [open $out/reports/5_2_change.rpt a]
  puts $report "router markers $markers"
  close $report
  write_db $out/5_2_eco.odb
} else {
  write_def $out/5_2_change_placed.def
  write_db $out/5_2_change_placed.odb
}
