source $::env(FLOW_DIR)/load.tcl
read_db $out/4_place.odb
set corner [lindex $corners 0]

# the model is written without drivers and derates; the top applies its own
# derates to the lane's arcs, which would otherwise count them twice
set ::timing_model 1
read_sdc $::env(SDC)
unset_timing_derate
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dq_lane_$corner -cell_name dq_lane $out/dq_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/dq_lane.lef
}
