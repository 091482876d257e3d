proc open_stage {database} {
  read_db $::out/$database
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock $::env(CLOCK_LAYERS)
  set_dont_use $::dont_use
}

proc stage_report {name} {
  set report [open $::out/$name.rpt w]
  puts $report "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
  puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]"
  puts $report "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out/${name}_hold.rpt
}

# every threshold flavour needs its own fillers beside its cells
proc fill_rows {} {
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
}
