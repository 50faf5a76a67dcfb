set corner $::env(SDF_CORNER)
if {$corner ni {SS TT FF}} {
  error "SDF_CORNER is $corner, expected SS, TT or FF"
}
# SDF_ESTIMATE=placement takes the parasitics from the placement of SDF_ODB in place of a SPEF
set estimate [expr {[info exists ::env(SDF_ESTIMATE)] ? $::env(SDF_ESTIMATE) : ""}]
if {$estimate ni {"" placement}} {
  error "SDF_ESTIMATE is $estimate, expected placement or nothing"
}
set inputs [expr {$estimate eq "" ? {SDF_ODB SDF_SPEF} : {SDF_ODB}}]
foreach name $inputs {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

# liberty noise: output pin timing groups in the kit
suppress_message STA 1212

# one corner of liberty for every flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2111*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2201*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the macros have a typical view only, so it serves every corner
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(SDF_ODB)
if {$estimate eq ""} {
  read_spef $::env(SDF_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# port drive and load as in the mode constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# No clock, case analysis or derate is set, so that every arc is written, including those of the
# mux branch that a mode's constraints tie off, and no delay carries the OCV derate.
set sdf $::env(SDF_OUT)
write_sdf -divider / -digits 4 -no_timestamp $sdf.new

set file [open $sdf.new]
set cells 0
set interconnects 0
while {[gets $file line] >= 0} {
  if {[string match {*(CELLTYPE *} $line]} {
    incr cells
  } elseif {[string match {*(INTERCONNECT *} $line]} {
    incr interconnects
  }
}
close $file
if {$cells == 0 || $interconnects == 0} {
  error "$sdf.new has $cells cells and $interconnects interconnects"
}
file rename -force $sdf.new $sdf
puts "$sdf: corner $corner, $cells cells, $interconnects interconnects[expr {$estimate eq "" ? "" : ", parasitics estimated from the placement"}]"
