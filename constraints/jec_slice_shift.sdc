# Times in ps, capacitances in fF (the kit's Liberty units).
source /opt/signoff/sdc.tcl

# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST MODE INPUTS
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n clk_en scan_in* lkp_* trk_* fill_data* sweep_start bist_start}]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 [all_outputs]

# SCAN CHAINS
# The tester drives and strobes the chains at 100 MHz with 2 ns on each side.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 30 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OTHER PORTS
set other_inputs [get_ports {rst_n clk_en lkp_* trk_* fill_data* sweep_start bist_start}]
set other_outputs [get_ports {rsp_* rpt_* busy bist_done bist_fail}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 30 $other_inputs
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs are derated by 10%.
set memories [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
