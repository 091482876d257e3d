source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $out/3_pdn.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use $dont_use

# global placement
# ci stops after it and skips the timing-driven passes to stay within its time
set timing_driven [expr {$::env(STOP_AFTER_GLOBAL) ? {} : {-timing_driven}}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

if {$::env(SCAN_STITCH)} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

# ci stops here, legalized so that the design checks see real rows
if {$::env(STOP_AFTER_GLOBAL)} {
  detailed_placement
  global_connect
  check_constraints
  check_macros
  check_supplies
  write_db $out/4_1_global.odb
  write_def $out/4_1_global.def
  finish_checks $out/flow_checks.rpt
  exit
}
check_constraints
check_macros
check_supplies 0

# port buffers and electrical repair
buffer_ports -inputs -outputs -max_utilization 95
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 95
global_connect
detailed_placement
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 95 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# results
estimate_parasitics -placement
set report [open $out/place.rpt w]
puts $report "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]"
puts $report "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/place_setup.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_design_area
check_supplies
finish_checks $out/flow_checks.rpt
write_db $out/4_place.odb
write_def $out/4_place.def
