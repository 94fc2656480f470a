set stage_corners {slow fast}
source flow/jec_slice/setup.tcl

read_db $::env(FLOW_DIR)/3_place.odb
slice_settings
slice_layers

# CLOCK TREE
# The tree starts behind the slice gate at the clock pin and runs on M4 to M6,
# so estimates take M5's resistance, a third of the kit's mean over all layers.
# LVT buffers keep the insertion delay short, since the top must time its
# clk_en register and the slice's port budgets against it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -useful_skew 30
set_propagated_clock [all_clocks]

# The port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# REPAIR
# The memories' address and data pins need 50 ps of hold at every corner, so
# hold is repaired at both corners with a small margin.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 4_cts
report_stage 4_cts
report_clock_skew >> [file join $::env(FLOW_DIR) reports 4_cts.txt]
