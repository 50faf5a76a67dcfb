source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc write_guides {path} {
  set file [open $path w]
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $file
}

write_def $out/route_check_start.def
write_guides $out/route_check_start.guides

# the routing steps of eco/change.tcl, with no edit between them
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/route_check_congestion.rpt
write_guides $out/route_check_global.guides
write_def $out/route_check_global.def

detailed_route -output_drc $out/reports/route_check_drc.rpt -drc_report_iter_step 5 -verbose 1 -save_guide_updates
write_guides $out/route_check_routed.guides
write_def $out/route_check_routed.def
write_db $out/route_check.odb
