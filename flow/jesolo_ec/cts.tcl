set stage_corners {slow fast}
source flow/jesolo_ec/setup.tcl
source flow/jesolo_ec/threshold.tcl

read_db $::env(FLOW_DIR)/3_place.odb
top_settings
top_layers

# CLOCK TREES
# clk and aclk enter on the west edge. Each slice is a sink whose own tree
# the block's views give as insertion delay, so the top's registers are
# balanced against the slices' registers and not against their clock pins.
# Both trees run on M4 to M7, so estimates take M5's resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 30 -useful_skew 30
set_propagated_clock [all_clocks]

# The port budgets count from the trees' mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5

# AXI CLOCK
# aclk comes from outside as the synchronous half of clk and shares no part of
# its tree, so its root is held back by a chain of buffers at the pin until
# the mean arrival at its registers is that of the clk registers.
estimate_parasitics -placement
set aclk_pin [lindex [[[ord::get_db_block] findBTerm aclk] getBPins] 0]
set aclk_box [$aclk_pin getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set aclk_location [list [expr {([$aclk_box xMin] + 10.0 * $dbu) / $dbu}] [expr {[$aclk_box yMin] / $dbu}]]
set clk_arrival [mean_clock_arrival clk slow]
set lag [expr {$clk_arrival - [mean_clock_arrival aclk slow]}]
set delay_buffers 0
while {$lag > 10.0} {
  if {$delay_buffers >= 60} {
    error "aclk: still [format %.1f $lag] ps behind clk after $delay_buffers delay buffers"
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports aclk]] \
    -location $aclk_location -buffer_name aclk_delay -net_name aclk_delay]
  set_dont_touch $buffer
  incr delay_buffers
  estimate_parasitics -placement
  set lag [expr {$clk_arrival - [mean_clock_arrival aclk slow]}]
}
puts [format "aclk: %d delay buffers, %.1f ps behind clk" $delay_buffers $lag]
detailed_placement

# REPAIR
# Setup is repaired on the trees' real arrivals, which first show the clock
# gates' early clocks. Hold waits for the global routes.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
limit_slvt_share 0.33
check_placement -verbose

estimate_parasitics -placement
write_stage 4_cts
report_stage 4_cts
report_clock_skew >> [file join $::env(FLOW_DIR) reports 4_cts.txt]
