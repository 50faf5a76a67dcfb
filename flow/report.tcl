# parasitics
# One extraction with the platform's rules, which hold a single process corner, serves every
# mode and corner. It is read back from the file because kept in memory it lacks the coupling
# capacitance. Sign-off's own extraction of the same layout gives the same SPEF.
set spef $::env(FLOW_OUT)/6_report.spef
if {$::env(FLOW_MODE) eq "extract"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_db $::env(FLOW_OUT)/6_final.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.new
  file rename -force $spef.new $spef
  exit
}

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
source flow/corner.tcl
read_db $out/6_final.odb
read_spef $spef

# constraints
# The port budgets take their reference register from the clock arrivals in this session, so
# the parasitics go in before the SDC. They are read again after it, as in sign-off, because
# the arrivals asked for inside the SDC leave each net with a reduced model that later
# constraints do not update.
set ::clock_tree_built 1
read_sdc constraints/soe_$mode.sdc
read_spef $spef

# paths in sign-off's units and format
set_cmd_units -time ns -capacitance fF -resistance kohm
set prefix $out/reports/6_report_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > ${prefix}_hold.rpt

# summary and design rules
# The summary is renamed into place last, so make takes its presence as the end of the session.
set file [open $prefix.rpt.new w]
foreach {check name} {max setup min hold} {
  puts $file [format "%-7s %-2s %-5s worst slack %9.6f ns, total negative slack %10.6f ns" $mode $corner $name \
    [expr {[sta::worst_slack_cmd $check] * 1e9}] [expr {[sta::total_negative_slack_cmd $check] * 1e9}]]
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.rpt.new
report_check_types -min_pulse_width -violators >> $prefix.rpt.new
report_clock_skew -digits 4 >> $prefix.rpt.new
report_clock_skew -hold -digits 4 >> $prefix.rpt.new
file rename -force $prefix.rpt.new $prefix.rpt
