set block [ord::get_db_block]

# clock roots, at the test muxes
set roots {}
foreach {domain pattern} {core {(^|[./])u_test_mux$} link {(^|[./])u_test_mux_link$} ring {(^|[./])u_test_mux_ring$}} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one test mux for the $domain root, found [llength $found]"
  }
  foreach iterm [[lindex $found 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set roots [[$iterm getNet] getId] $domain
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from a clock pin through clock gates and buffers to its root. Flops of the
# glitch-free mux have none.
proc root_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::roots [$net getId]]} {
      return [dict get $::roots [$net getId]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set clock_input [$cell findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$cell findITerm A]
    }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  return ""
}

# A synchronizer's first stage takes a foreign flop or an input port of another interface
# straight into D, at most through buffers and inverters. Such a flop must not end a chain.
set own_ports {core {pi_* fb_*} link {lk_*} ring {rg_*}}
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set own 0
      foreach pattern [dict get $::own_ports $domain] {
        set own [expr {$own || [string match $pattern [$bterm getName]]}]
      }
      if {[$bterm getIoType] eq "INPUT" && !$own} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell findITerm QN] ne "NULL"} {
      return [expr {[root_domain $cell] ne $domain}]
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# scan flops by root
set members [dict create core {} link {} ring {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set domain [root_domain $inst]
  if {$domain eq ""} {
    error "no clock root found for scan flop [$inst getName]"
  }
  dict lappend members $domain [list $inst $x $y]
}

# Order a group in bands of 10 um, alternating direction, so that neighbours in a chain are neighbours on the die.
proc snake {flops} {
  set band [expr {10 * [$::block getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Chains 0 to 5 split the core flops into columns of equal count, 6 and 7 take link and ring.
set chains {}
set core [lsort -integer -index 1 [dict get $members core]]
set count [llength $core]
for {set chain 0} {$chain < 6} {incr chain} {
  set first [expr {$chain * $count / 6}]
  set last [expr {($chain + 1) * $count / 6 - 1}]
  lappend chains core [snake [lrange $core $first $last]]
}
lappend chains link [snake [dict get $members link]]
lappend chains ring [snake [dict get $members ring]]

set listing [open $out/reports/3_scan_chains.rpt w]
set index 0
foreach {domain flops} $chains {
  if {![llength $flops]} {
    error "scan chain $index on the $domain root is empty"
  }

  # move the nearest flop that is no synchronizer stage to the end
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [first_stage [lindex $flops $end] $domain]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan chain $index has no flop that may end it"
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $listing "chain $index $domain [llength $flops]"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
  puts "scan chain $index: [llength $flops] flops on the $domain root"
  incr index
}
close $listing
