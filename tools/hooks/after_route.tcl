# Repairs what extracted parasitics show after the detailed route, routes the
# changed nets again, and mends the router's last markers. The count that is
# left goes to the stage's reports for the routed layout check. A stage that
# sets routed_hold_repair to 0 has setup repaired alone, and one that sets
# routed_repair to 0 has no repair, since the repair first routes the layout
# to its end and a route that cannot close then runs all 64 iterations.
set repair_options [list -hold_margin 3 -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
if {[info exists ::routed_hold_repair] && !$::routed_hold_repair} {
  lappend repair_options -skip_hold
}
if {![info exists ::routed_repair] || $::routed_repair} {
  repair_routed_timing {*}$repair_options
}
set markers [finish_route]
set marker_file [open [file join $::env(FLOW_DIR) reports 5_route_markers.txt] w]
puts $marker_file "router_markers $markers"
close $marker_file
