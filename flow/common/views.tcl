# BLOCK VIEWS
# One session a corner, since a session with several corners writes the slow
# clock-to-output into every view. The constraints are read without their
# driving cells, which the model would otherwise count into every arc.
source flow/common/libraries.tcl

set corner $::env(VIEW_CORNER)
set design $::env(FLOW_DESIGN)
set stage [file join $::env(FLOW_DIR) $::env(VIEW_STAGE)]
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_libraries $corner
read_db $stage.odb
read_constraints
set_propagated_clock [all_clocks]
set spef [file join $::env(FLOW_DIR) ${design}_$corner.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design}_$corner [file join $::env(FLOW_DIR) ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(FLOW_DIR) $design.lef]
}
