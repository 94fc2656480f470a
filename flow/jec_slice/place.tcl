source flow/jec_slice/setup.tcl
source flow/common/scan.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
slice_settings
slice_layers

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density 0.6 -skip_io
stitch_scan_chains 16

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# TIMING-DRIVEN PLACEMENT
global_placement -density 0.6 -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place
report_stage 3_place
