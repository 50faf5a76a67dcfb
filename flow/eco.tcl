# apply a list of swaps
# Extraction rewrites the order of the routed wires in the database, and a database written
# after it streamed to GDS with M2 ends cut short (12,291 V1 enclosure markers). So the swaps
# found on extracted parasitics are applied here, in a session that never extracted.
if {[info exists ::env(ECO_SWAPS)]} {
  source flow/setup.tcl
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set file [open $::env(ECO_SWAPS)]
  set swaps 0
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swaps
  }
  close $file
  puts "$swaps swaps applied from $::env(ECO_SWAPS)"
  write_db $::env(ECO_OUTPUT)
  exit
}

# setup at SS
# Setup is read in a session of its own with the slow corner alone, on the parasitics that the
# hold session wrote. The table step gives each cell its worst setup slack before any swap, the
# check step reads setup again with the swaps of the list in place.
if {[info exists ::env(ECO_STEP)]} {
  set corner SS
  source flow/corner.tcl
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set mode $::env(FLOW_MODE)
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/soe_$mode.sdc

  if {$::env(ECO_STEP) eq "skew"} {
    source flow/eco_skew.tcl
    exit
  }

  if {$::env(ECO_STEP) eq "table"} {
    # the clock swaps of the skew step are in place, so that the table holds the slack with them
    set file [open $::env(ECO_SKEW)]
    foreach line [split [read $file] \n] {
      if {[llength $line] != 2} continue
      lassign $line name master
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    close $file
    # drivers of pins over 300 ps of slew at SS, which is where the slew is worst
    set file [open $::env(ECO_FASTER) w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew eq "" || $slew <= 300.0} continue
        set driver [[$iterm getNet] getFirstDriverInst]
        if {$driver ne "NULL"} {
          puts $file [list [$driver getName] [format %.1f $slew] [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    close $file

    set file [open $::env(ECO_TABLE) w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set worst ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        puts $file [list [$inst getName] $worst]
      }
    }
    close $file
    exit
  }

  set file [open $::env(ECO_LIST)]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $file
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set report [open $out/reports/5_2_eco_$mode.rpt a]
  puts $report [format "%s setup worst slack %.1f ps at SS with the swaps, total negative slack %.1f ps" \
    $mode $setup [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  close $report
  report_checks -path_delay max -group_path_count 3 > $out/reports/5_2_eco_${mode}_setup.rpt
  if {$setup < 0} {
    error "the swaps leave setup at $setup ps at SS in $mode"
  }
  exit
}

# hold at FF
set corner FF
source flow/corner.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)

# extracted parasitics
# They are written to SPEF and read back. Kept from extraction alone, they gave the clock root
# net 2.3 fF where the SPEF has 19.8 fF, and read setup 100 ps better and hold 3 ps worse than
# sign-off on the l1c layout. Read back from SPEF they agreed with sign-off to 0.01 ps.
set spef $out/5_2_eco_$mode.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The constraints are read once the parasitics are in. Their port delays count from the mean
# clock arrival, and read before the parasitics they took a reference register 9 ps later at
# FF than sign-off's, which hid a hold miss of 5 ps from scan_in[0] in SHIFT.
set ::clock_tree_built 1
read_sdc constraints/soe_$mode.sdc

# clock skew at SS
# The skew step steps trunk buffers of the early side of the clk_core tree to a slower flavor
# while the skew at SS is over its target (flow/eco_skew.tcl). Its swaps go into the list first,
# so that every later step times them.
set skew_list $out/5_2_eco_${mode}_skew.txt
set log $out/logs/5_2_eco_${mode}_skew.log
if {[catch {exec env ECO_STEP=skew ECO_SPEF=$spef ECO_SKEW=$skew_list \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/eco.tcl > $log 2>@1}]} {
  error "the skew step failed, see $log"
}
set skew_swaps {}
set file [open $skew_list]
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  dict set skew_swaps $name $master
}
close $file

set table $out/5_2_eco_${mode}_setup.txt
set log $out/logs/5_2_eco_${mode}_table.log
set faster_list $out/5_2_eco_${mode}_slew.txt
if {[catch {exec env ECO_STEP=table ECO_SPEF=$spef ECO_TABLE=$table ECO_FASTER=$faster_list ECO_SKEW=$skew_list \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/eco.tcl > $log 2>@1}]} {
  error "the setup table step failed, see $log"
}
set setup_slack {}
set file [open $table]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set setup_slack {*}$line
  }
}
close $file

# The slack query answers in seconds, the path and pin queries in picoseconds.
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# Only a cell's flavor changes here (SLVT, LVT, RVT). The flavors share the cell's footprint and
# pins, so every routed wire stays as it is.
proc flavor {master step} {
  set flavors {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  foreach suffix $flavors {
    if {[string match *$suffix [$master getName]]} {
      set index [expr {[lsearch $flavors $suffix] + $step}]
      if {$index < 0 || $index >= [llength $flavors]} {
        return NULL
      }
      set name [string range [$master getName] 0 end-[string length $suffix]][lindex $flavors $index]
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

# shift enable
# The enable tree is buffered at global route for 250 ps. A driver is still swapped to a faster
# flavor where an enable pin reads over 300 ps here, which leaves 20 ps to the 320 ps limit.
set enable_limit 300.0
set drivers {}
foreach pin [get_pins -of_objects [concat [get_cells -filter "ref_name =~ ICG*"] [get_cells -filter "ref_name =~ SDF*"]] -filter "name == SE"] {
  if {[get_property $pin slew_max] <= $enable_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL"} {
    dict set drivers [$driver getName] $driver
  }
}
set faster 0
set swapped $skew_swaps
dict for {name driver} $drivers {
  if {[dict exists $skew_swaps $name]} continue
  while {[set master [flavor [$driver getMaster] 1]] ne "NULL"} {
    $driver swapMaster $master
    dict set swapped $name [$master getName]
    incr faster
  }
}

# slew
# The driver of a pin over 300 ps at SS is stepped to its fastest flavor, before the hold swaps,
# which then see its shorter delay.
set slew_drivers 0
set file [open $faster_list]
foreach line [split [read $file] \n] {
  if {[llength $line] != 3} continue
  set driver [$block findInst [lindex $line 0]]
  if {$driver eq "NULL" || [dict exists $skew_swaps [$driver getName]]} continue
  while {[set master [flavor [$driver getMaster] 1]] ne "NULL"} {
    $driver swapMaster $master
    dict set swapped [$driver getName] [$master getName]
    incr faster
  }
  incr slew_drivers
}
close $file

# hold
# A cell on a short path takes its slower flavor. The margin of 2 ps covers the filler cells
# and the DEF that sign-off reads, and a cell is swapped only while its setup slack at SS before
# the swaps keeps 40 ps.
set hold_margin 2.0
set setup_guard 40.0
set enable_swaps [expr {[dict size $swapped] - [dict size $skew_swaps]}]
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  # The paths are read out as database instances first, since a swap invalidates the timer's
  # path objects.
  set candidates {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    # The data path begins after the launching register's clock pin: what comes before it is the
    # clock tree, which no hold swap touches.
    set insts {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set insts {}
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
    lappend candidates $insts
  }
  foreach insts $candidates {
    foreach inst $insts {
      if {[dict exists $swapped [$inst getName]]} continue
      set slower [flavor [$inst getMaster] -1]
      if {$slower eq "NULL"} continue
      if {![dict exists $setup_slack [$inst getName]] || [dict get $setup_slack [$inst getName]] < $setup_guard} continue
      $inst swapMaster $slower
      dict set swapped [$inst getName] [$slower getName]
      incr count
      break
    }
  }
  puts "round $round: [llength $candidates] short paths, $count cells swapped"
  if {$count == 0} break
}

set file [open $::env(ECO_LIST) w]
dict for {name master} $swapped {
  puts $file [list $name $master]
}
close $file

set enable_worst 0.0
foreach pin [get_pins -of_objects [concat [get_cells -filter "ref_name =~ ICG*"] [get_cells -filter "ref_name =~ SDF*"]] -filter "name == SE"] {
  set enable_worst [expr {max($enable_worst, [get_property $pin slew_max])}]
}
set report [open $out/reports/5_2_eco_$mode.rpt w]
puts $report [format "%s hold worst slack %.1f ps before, %.1f ps after at FF, %d endpoints under %.0f ps" $mode $hold_before \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [find_timing_paths -path_delay min -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max $hold_margin]] $hold_margin]
puts $report [format "shift enable worst slew %.1f ps at FF, %d flavor steps up on %d enable drivers and %d drivers over 300 ps at SS" \
  $enable_worst $faster [dict size $drivers] $slew_drivers]
puts $report "[dict size $skew_swaps] clock buffers swapped to a slower flavor for skew (see [file tail $skew_list])"
puts $report "[expr {[dict size $swapped] - $enable_swaps - [dict size $skew_swaps]}] cells swapped to a slower flavor for hold"
dict for {name master} $swapped {
  puts $report "$name $master"
}
close $report
report_checks -path_delay min -group_path_count 3 > $out/reports/5_2_eco_${mode}_hold.rpt

set log $out/logs/5_2_eco_${mode}_check.log
if {[catch {exec env ECO_STEP=check ECO_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/eco.tcl > $log 2>@1}]} {
  error "setup at SS fails with the swaps, see $log"
}
