source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $out/4_2_legal.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_dont_use $dont_use

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_utilization 95 \
  -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -verbose

# electrical repair again, since removed buffers can leave long wires
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 95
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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/place_setup.rpt
report_tns -digits 3
report_worst_slack -max -digits 3
report_design_area
check_supplies
finish_checks $out/repair_checks.rpt
write_db $out/4_place.odb
write_def $out/4_place.def
