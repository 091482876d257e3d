source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/stage.tcl
read_db $out/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
global_connect
check_supplies

# the database, the DEF and the netlist are written ahead of extraction,
# which drops the router's patches (minimum-area and enclosure fixes)
write_verilog $out/6_final.v
write_def $out/6_final.def
write_db $out/6_final.odb

# extraction
# the platform has one set of extraction rules, so every corner reads the
# same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {SS TT FF} {
  file copy -force $out/6_final.spef $out/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# results
stage_report final
report_clock_skew -digits 1 > $out/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_design_area
finish_checks $out/final_checks.rpt

