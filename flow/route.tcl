source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/stage.tcl
open_stage 5_cts.odb
set block [ord::get_db_block]

# hold repair on placement parasitics
# setup repair on the global routes took minutes an iteration on the lane,
# so none is made after the tree
estimate_parasitics -placement
# a repair that reaches the bound ends with RSZ-0060, and what it inserted stays
set before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -max_utilization 95} message]} {
  utl::warn FLW 42 "hold repair stopped: $message"
}
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose

# global route
# no overflow is accepted, so the router stops where congestion stays, unless
# the level names the overflow it accepts
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT)
set congestion [expr {$::env(ROUTE_ACCEPT_OVERFLOW) ? {-allow_congestion} : {}}]
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose {*}$congestion

# electrical repair on the global routes
# placement parasitics miss the detours around the srams and through the
# channels, which left nets of a weak driver at over 300 ps of slew. The
# margin is the level's: at the top, sign-off extraction read up to 108 ps
# on pins that this repair had left within 81 ps (engine-r6)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin 10 -max_utilization 95

# setup repair on the global routes
# both levels lose 50 to 100 ps from the tree to the global routes; buffer
# removal is left out, since the incremental router then stopped with GRT-0228
if {$::env(ROUTE_REPAIR_ITERATIONS) > 0} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) \
    -max_utilization 95 -sequence "sizeup,swap,buffer,vt_swap" -verbose
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt {*}$congestion

# clock trunk routes and guides
source $::env(FLOW_DIR)/clock_trunk_route.tcl

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
stage_report global_route

# antennas
# the kit has no antenna rules and no diode cell, so there is nothing to repair
# and the check only confirms that
check_antennas
global_connect
# the database takes the guides of the file, rerouted trunk nets included
read_guides $out/route.guide
write_db $out/5_1_global_route.odb
