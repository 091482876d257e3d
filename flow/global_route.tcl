source $::env(FLOW_DIR)/load.tcl
read_db $out/4_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) 0.25
global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $out/route_congestion.rpt
write_guides $out/route.guide
write_db $out/5_global_route.odb
