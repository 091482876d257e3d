source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/stage.tcl
open_stage 5_1_global_route.odb
read_guides $out/route.guide

# fill before detailed routing, so the router sees the filled rows
fill_rows
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations $violations"
check_antennas
write_db $out/5_2_route.odb
if {$violations > 0} {
  utl::warn FLW 41 "$violations routing violations remain, see $out/5_route_drc.rpt"
}
