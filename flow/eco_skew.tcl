# clk_core skew at SS on the routed database
# Sourced by flow/eco.tcl in its SS session, with the extracted parasitics and the mode's
# constraints read. The tree is balanced on global-route parasitics, and detailed routing adds
# some 20 to 26 ps to the spread between its regions. Here the skew is measured as the clock
# check measures it: the late arrival at the registers of one leaf driver against the early
# arrival at another's, less the late-early difference at the output of the last cell that the
# two clock paths share. While it is over the target, the cell just below that shared cell on the
# early side, or the next one down, takes one slower flavor (SLVT to LVT). A flavor swap keeps
# the footprint, the pins and every routed wire. A swap that lowers the worst setup slack at SS
# is taken back; hold at FF is read and repaired by the hold step after this one.

set skew_target_ps 72.0
set skew_rounds 8

# latency of a clk_core rising edge at a pin, min or max over the paths
proc skew_latency {pin side} {
  set vertex [lindex [$pin vertices] end]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne "clk_core"} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# the clock cells from the test mux down to a leaf driver
proc skew_chain {block name} {
  set chain {}
  set inst [$block findInst $name]
  while {$inst ne "NULL" && [llength $chain] < 40} {
    set chain [linsert $chain 0 [$inst getName]]
    if {[string match *u_test_mux [$inst getName]]} break
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return $chain
}

proc skew_spread {block name} {
  set inst [$block findInst $name]
  set pin [sta::find_pin $name/[[[$inst getFirstOutput] getMTerm] getName]]
  set late [skew_latency $pin max]
  set early [skew_latency $pin min]
  if {$late eq "" || $early eq ""} {
    return 0.0
  }
  return [expr {$late - $early}]
}

# The register clock pins on clk_core, without the clock gates and the SRAMs, whose clocks are
# early on purpose, as the clock check takes them.
set skew_registers {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock==1"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  lappend skew_registers $pin
}
if {$skew_registers eq ""} {
  error "no register on clk_core"
}

# the worst pair: {skew late_leaf early_leaf common}
proc skew_measure {block registers} {
  set leaf_late {}
  set leaf_early {}
  foreach pin $registers {
    set late [skew_latency $pin max]
    set early [skew_latency $pin min]
    if {$late eq "" || $early eq ""} {
      error "[get_full_name $pin] gets no clk_core arrival"
    }
    set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set name [$leaf getName]
    if {![dict exists $leaf_late $name] || $late > [dict get $leaf_late $name]} {
      dict set leaf_late $name $late
    }
    if {![dict exists $leaf_early $name] || $early < [dict get $leaf_early $name]} {
      dict set leaf_early $name $early
    }
  }
  set chains {}
  set spreads {}
  foreach name [dict keys $leaf_late] {
    dict set chains $name [skew_chain $block $name]
    foreach cell [dict get $chains $name] {
      if {![dict exists $spreads $cell]} {
        dict set spreads $cell [skew_spread $block $cell]
      }
    }
  }
  set worst 0.0
  set pair {}
  dict for {late_leaf late} $leaf_late {
    set late_chain [dict get $chains $late_leaf]
    dict for {early_leaf early} $leaf_early {
      if {$late - $early <= $worst} continue
      set common ""
      foreach a $late_chain b [dict get $chains $early_leaf] {
        if {$a ne $b} break
        set common $a
      }
      set value [expr {$late - $early - ($common eq "" ? 0.0 : [dict get $spreads $common])}]
      if {$value > $worst} {
        set worst $value
        set pair [list $late_leaf $early_leaf $common]
      }
    }
  }
  return [list [expr {$worst * 1e12}] {*}$pair [dict get $chains [lindex $pair 1]]]
}

set skew_swaps {}
set skew_tried {}
set setup_start [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_now $setup_start
lassign [skew_measure $block $skew_registers] skew late_leaf early_leaf common early_chain
set skew_start $skew
puts [format "%s skew %.1f ps at SS, behind %s and %s, parted after %s; setup worst slack %.2f ps" \
  $mode $skew $late_leaf $early_leaf $common $setup_start]
for {set round 1} {$round <= $skew_rounds && $skew > $skew_target_ps} {incr round} {
  # the early side's cells below the shared one, from the top
  set below [lrange $early_chain [expr {[lsearch $early_chain $common] + 1}] end]
  set stepped ""
  foreach name $below {
    if {[dict exists $skew_swaps $name] || [dict exists $skew_tried $name]} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(BUF\S+)_ASAP7_75t_SL$} [$master getName] -> base]} continue
    set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$setup < $setup_now - 0.05} {
      $inst swapMaster $master
      dict set skew_tried $name 1
      puts [format "round %d: %s to %s taken back, setup %.2f ps" $round $name [$slower getName] $setup]
      continue
    }
    set setup_now $setup
    dict set skew_swaps $name [$slower getName]
    set stepped $name
    break
  }
  if {$stepped eq ""} {
    puts "round $round: no cell left to step below $common on the side of $early_leaf"
    break
  }
  lassign [skew_measure $block $skew_registers] skew late_leaf early_leaf common early_chain
  puts [format "round %d: %s to %s, skew %.1f ps behind %s and %s, parted after %s; setup %.2f ps" \
    $round $stepped [dict get $skew_swaps $stepped] $skew $late_leaf $early_leaf $common $setup_now]
}

set file [open $::env(ECO_SKEW) w]
dict for {name master} $skew_swaps {
  puts $file [list $name $master]
}
close $file
set report [open $out/reports/5_2_eco_${mode}_skew.rpt w]
puts $report [format "%s clk_core skew at SS %.1f ps before, %.1f ps after (target %.0f), %d buffers to a slower flavor, setup worst slack %.2f to %.2f ps" \
  $mode $skew_start $skew $skew_target_ps [dict size $skew_swaps] $setup_start $setup_now]
dict for {name master} $skew_swaps {
  puts $report "$name $master"
}
close $report
