# STAGE RESULTS
# Each stage saves its database and a DEF of it, so the next stage starts from
# the database and other tools from the DEF.
proc write_stage {name} {
  set base [file join $::env(FLOW_DIR) $name]
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

proc report_stage {name} {
  set reports [file join $::env(FLOW_DIR) reports]
  file mkdir $reports
  set report [file join $reports $name.txt]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
