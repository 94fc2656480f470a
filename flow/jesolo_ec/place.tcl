source flow/jesolo_ec/setup.tcl
source flow/jesolo_ec/scan.tcl
source flow/jesolo_ec/threshold.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
top_settings
top_layers
run_hook top_place

# ROOM AT THE WEST CHANNEL MOUTH
# The signals of slices 0 and 1 pass the channel between the first two
# columns on their way east, and the global route overflowed most there (131%
# at (204, 153) um, run T37). Cells in that part of the spine are held to a
# low density, which leaves its low layers to the through wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jec_slice" || ![regexp {(\d+)[^\d]*$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  if {$index == 0} {
    set west_east [expr {[$box xMax] / double($dbu)}]
    set spine_bottom [expr {[$box yMax] / double($dbu)}]
  }
  if {$index == 1} {
    set spine_top [expr {[$box yMin] / double($dbu)}]
  }
  if {$index == 3} {
    set next_west [expr {[$box xMin] / double($dbu)}]
  }
}
set mouth_blockage [create_blockage -region [list [expr {$west_east - 15.0}] $spine_bottom [expr {$next_west + 40.0}] $spine_top] -max_density 15]

# FIRST PLACEMENT AND SCAN CHAINS
# The spine is sized for its east-west wiring rather than its cells, so the
# cells are spread to leave room for routing.
set last_slice {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "jec_slice" && [regexp {(\d+)[^\d]*$} [$inst getName] -> index] && $index == 7} {
    set last_slice [$inst getName]
  }
}
global_placement -density 0.4 -skip_io -random_seed 1
stitch_top_chains 16 $last_slice

# PORT BUFFERS
# Every switching port gets its own buffer, at the spine's south side for the
# south pins and at the spine's west end for the others.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density 0.4 -random_seed 1

# The legalizer refuses the fixed taps under the blockage, which has done its
# work once the cells are spread.
odb::dbBlockage_destroy $mouth_blockage

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The specification allows SLVT in at most 35% of the cells.
limit_slvt_share 0.33
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_stage 3_place
report_stage 3_place

# The slice gate's enable leaves the top a cycle ahead of its op, so every
# slice's clk_en path is reported on its own.
set reports [file join $::env(FLOW_DIR) reports]
set enable_report [open $reports/3_place_clk_en.txt w]
close $enable_report
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "jec_slice"} {
    report_checks -path_delay max -to [get_pins "[$inst getName]/clk_en"] -format full_clock_expanded \
      -fields {slew cap fanout} >> $reports/3_place_clk_en.txt
  }
}
report_checks -path_delay max -from [get_ports rsp_ready] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/3_place_rsp_ready.txt
