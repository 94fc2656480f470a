set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/jec_slice/setup.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
slice_settings
slice_layers
set_wire_rc -clock -layer M5
set reports [file join $::env(FLOW_DIR) reports]

# GLOBAL ROUTE
# M2 is mostly taken by the rails and pin access, so it gets less capacity.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.2
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
run_hook after_route

write_stage 5_route
