# parasitics
# One extraction a database, read back from its SPEF so that the coupling capacitance is kept.
# The database itself is never written here, because extraction reorders its wires.
set spef $::env(ECO_SPEF)
if {$::env(FLOW_MODE) eq "extract"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_db $::env(ECO_DB)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.new
  file rename -force $spef.new $spef
  exit
}

set corner $::env(ECO_CORNER)
source flow/corner.tcl
read_db $::env(ECO_DB)
read_spef $spef

# constraints, with the parasitics read before and after them as the final report does
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc constraints/soe_$mode.sdc
read_spef $spef

# setup at SS, hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
set label $::env(ECO_LABEL)
set report $::env(ECO_REPORT)
set file [open $report.new w]
puts $file [format "%-6s %-7s %s worst slack %8.2f ps" $label $mode $corner [expr {[sta::worst_slack_cmd $check] * 1e12}]]

# the cells of the change, by their outputs
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || $name in {u_regs.ring_clear_reg u_regs.config_hold\[26\]_reg u_regs.clear_counts_reg}} {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lappend outputs $pin
    }
  }
}
if {[llength $outputs] > 0} {
  set worst ""
  foreach pin $outputs {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $file [format "%-6s %-7s %s new cells worst slack %8.2f ps" $label $mode $corner $worst]
}

# the path that limits setup in release 1.1, which the change must not make worse
set launch [get_pins {g_lane\[0\].u_lane.queue_read\[0\]_reg/CLK}]
set capture [get_pins {g_lane\[0\].u_lane.s1_data\[252\]_reg/D}]
if {[llength $launch] != 1 || [llength $capture] != 1} {
  error "the limiting path's registers are not found"
}
set path [find_timing_paths -path_delay $check -from $launch -to $capture]
puts $file [format "%-6s %-7s %s limiting path slack %8.2f ps" $label $mode $corner [get_property $path slack]]
close $file

report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} >> $report.new
if {[llength $outputs] > 0} {
  report_checks -path_delay $check -through $outputs >> $report.new
}
report_checks -path_delay $check -from $launch -to $capture >> $report.new
file rename -force $report.new $report
