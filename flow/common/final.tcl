# FINAL DATABASE
# Fill every row, join the new cells to the supplies, and write the layout that
# sign-off and the GDS are made from, before any extraction.
set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(FLOW_DESIGN)/setup.tcl

# A level that reroutes the nets at its router's markers starts from that stage.
set routed [file join $::env(FLOW_DIR) 5_1_reroute.odb]
if {![file exists [file join flow $::env(FLOW_DESIGN) reroute.tcl]]} {
  set routed [file join $::env(FLOW_DIR) 5_route.odb]
}
read_db $routed
# Each threshold voltage has its own implant, so each gets its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_stage 6_final

# EXTRACTED TIMING
# Both corners from the kit's extraction rules, the flow's last word on slack
# before sign-off extracts its own.
read_constraints
set_propagated_clock [all_clocks]
# A layout with shorts cannot be extracted. The stage still ends with its
# database, so that sign-off and the routed layout check can judge it, and the
# report says why it has no slack.
set spef [file join $::env(FLOW_DIR) 6_final.spef]
file delete -force $spef
set report [file join $::env(FLOW_DIR) reports 6_final.txt]
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  set stream [open $report w]
  puts $stream "no extraction: $message"
  close $stream
} else {
  write_spef $spef
  read_spef $spef
  report_stage 6_final
  report_clock_skew >> $report
}
