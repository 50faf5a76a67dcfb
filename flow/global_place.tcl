source flow/setup.tcl
read_db $out/2_floorplan.odb
source $platform/setRC.tcl
read_sdc constraints/soe_FULL.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement -timing_driven -routability_driven -density 0.60
global_connect

source flow/scan_stitch.tcl

write_db $out/3_1_global_place.odb
