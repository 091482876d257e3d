# the SDC takes its port budgets' reference register from the timing at the
# time it is read (the register nearest the mean clock arrival), so a stage
# with extracted wires reads them first. On engine-r10's final database, with
# the SDC read ahead of the wires, that register was clocked 21.5 ps after the
# mean at FF, and the input hold at FF read 21.5 ps better than sign-off's
proc open_stage {database {spef {}}} {
  read_db $::out/$database
  set ::clock_tree_built 1
  if {$spef ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  }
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
