# Phases of clk_core at the clock mux output, by static timing without derate
# The specification holds both phases at the mux output (u_clk_mux.u_nand/Y) to at least 470 ps.
# The mode constraints set that bound with set_min_pulse_width, but the sign-off command judges
# pulse width at register clock pins only, so this check and the timed rate-switch run stand in
# for it. It reads one mode and one corner, with the routed database's SPEF and the SDC's port
# drivers, takes the derates off, and times the edge of clk_core that each PLL edge makes at the
# mux output: the high phase is the falling edge's arrival less the rising edge's.
source [file join [file dirname [info script]] checks_common.tcl]
set phase_limit_ps 470.0
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set tag "${mode}_$corner"
set block [load_database]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
foreach master [[$block getDataBase] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$cell getName] -> suffix]} {
      dict set flavours [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
  }
}
foreach flavour [dict keys $flavours] {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

set sdc [file join $sdc_dir soe_$mode.sdc]
if {![file readable $sdc]} {
  item FAIL phase_$tag "cannot read $sdc"
  finish
}
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
  item FAIL phase_$tag "no readable SPEF given (SPEF)"
  finish
}
set ::clock_tree_built 1
source $sdc
read_spef $::env(SPEF)
unset_timing_derate

set pin [get_pins -quiet u_clk_mux.u_nand/Y]
if {$pin eq "" || [sta::find_clock clk_core] eq "NULL"} {
  item FAIL phase_$tag "no mux output u_clk_mux.u_nand/Y or no clk_core"
  finish
}
sta::worst_slack_cmd max

# arrival of the clk_core edge at the pin, latest over the paths
proc edge_arrival {pin transition} {
  set vertex [lindex [$pin vertices] end]
  set found ""
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \S \(clock prop} [$path tag] -> clock] || $clock ne "clk_core"} continue
    if {$found eq "" || [$path arrival] > $found} {
      set found [$path arrival]
    }
  }
  $paths finish
  return $found
}
set rise [edge_arrival $pin rise]
set fall [edge_arrival $pin fall]
if {$rise eq "" || $fall eq ""} {
  item FAIL phase_$tag "clk_core has no rising or no falling arrival at [get_full_name $pin]"
  finish
}
set period [expr {[[sta::find_clock clk_core] period] * 1e12}]
set high [expr {($fall - $rise) * 1e12}]
set low [expr {$period - $high}]
puts [format "clk_core %s %s at %s: rising edge %.2f ps, falling edge %.2f ps after the PLL edge, period %.1f ps, no derate" \
  $mode $corner [get_full_name $pin] [expr {$rise * 1e12}] [expr {$fall * 1e12 - $period / 2.0}] $period]
item [expr {$high >= $phase_limit_ps ? "PASS" : "FAIL"}] high_$tag [format "%.2f ps (limit %.0f)" $high $phase_limit_ps]
item [expr {$low >= $phase_limit_ps ? "PASS" : "FAIL"}] low_$tag [format "%.2f ps (limit %.0f)" $low $phase_limit_ps]
finish
