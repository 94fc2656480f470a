set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/jesolo_ec/setup.tcl
source flow/jesolo_ec/threshold.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
top_settings
top_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports [file join $::env(FLOW_DIR) reports]

# PORT BUFFERS
# Repair can take a port's buffer away, leaving the pin on a register's input.
# Each such input gets a buffer again, beside the cell that it drives.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk aclk}} {
    continue
  }
  set net [get_nets -of_objects $port]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $sinks] == 0} {
    continue
  }
  if {[llength $sinks] == 1 && [string match BUF* [get_property [get_cells -of_objects $sinks] ref_name]]} {
    continue
  }
  set first [[ord::get_db_block] findInst [get_full_name [lindex [get_cells -of_objects [lindex $sinks 0]] 0]]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double([lindex [$first getLocation] 0]) / $dbu}] [expr {double([lindex [$first getLocation] 1]) / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -location $location -buffer_name port_buffer -net_name port_net
  puts "port buffer added on $name"
}
detailed_placement

# GLOBAL ROUTE
# The spine's buses run east to west on M4 to M7 between the slice rows, and
# over the slices on M7 alone. M2 is mostly taken by the rails and pin access.
# M7 has no cell pins to reach, so it keeps nearly all of its tracks; over
# the south row's middle slices it carries every south pin into the spine.
# The route goes on to the detailed router with what overflow is left there,
# and the routed layout check lists what that leaves.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.2
set_global_routing_layer_adjustment M7 0.05
global_route -congestion_report_file $reports/5_congestion.rpt -verbose -allow_congestion

# REPAIR ON GLOBAL ROUTES
# The top gets no repair after the detailed route, so setup and hold are
# repaired here. Most hold misses are scan inputs fed from a neighbour under
# another branch of the tree. Sign-off read hold up to 46 ps worse than the
# tree's estimate (run T37), and a margin of 20 ps at the tree stopped at the
# repair's buffer cap (run T33a), so the margin is 10 ps. The repair still
# stops at that cap, after about 28,000 buffers (run T39).
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
limit_slvt_share 0.33
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DECAPS AND FILL
# Decap cells carry M1 shapes, so they go in before the detailed route and
# the router sees them. They fill the spine's free rows with about a sixth
# of the instances that one- and two-site fillers take, which keeps the
# database small. Fillers close the gaps that no decap fits.
set fill_cells {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {R L SL} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
# Sixteen iterations leave 61 markers in the spine where two left 266 (runs
# T25 and T24). The route ends there, so that a layout that does not close
# ends in bounded time with its markers listed. The top gets no routed repair,
# which would first route on through every iteration, and its setup and hold
# misses are listed.
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 -droute_end_iter 16
set ::routed_repair 0
run_hook after_route

write_stage 5_route
