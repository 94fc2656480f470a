# Times in ps, capacitances in fF (the kit's Liberty units).
source /opt/signoff/sdc.tcl

# CLOCK
set period 714
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST MODE INPUTS
# Held at 0 where sign-off names a mode, so the functional mode sees closed scan
# muxes and clock gates driven by their enables. The layout steps read this file
# without SIGNOFF_MODE and leave both inputs free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The timing views are written without the driving cell, which would otherwise
# be counted into every arc of the view.
set op_inputs [get_ports {lkp_* trk_* fill_data* sweep_start bist_start}]
set all_data_inputs [get_ports {rst_n clk_en scan_en test_mode scan_in* lkp_* trk_* fill_data* sweep_start bist_start}]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $all_data_inputs
}
set_load 10 [all_outputs]

# OP BUSES FROM THE TOP
# The top registers an op at edge 0 in the middle of its spine and drives it to
# the far slice, about 400 um away, through repeaters: 400 ps of the cycle.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $op_inputs
set_input_delay {*}$outside -min 30 $op_inputs

# SLICE CLOCK ENABLE
# The slice gate sits at the clock pin and is clocked ahead of the registers,
# from whose mean arrival the budget counts, by the whole insertion delay of the
# slice's tree. The top keeps the enable register beside the slice's clock pin
# and gets 200 ps; the slice keeps the rest for its tree, the pin wire and the
# gate's setup.
set_input_delay {*}$outside -max 200 [get_ports clk_en]
set_input_delay {*}$outside -min 30 [get_ports clk_en]

# RESET
# The top keeps a registered copy of the reset beside each slice, and the slice
# needs most of the cycle for its buffer tree to every register.
set_input_delay {*}$outside -max 250 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 30 [get_ports {rst_n scan_in*}]

# TEST INPUTS
# Both reach the slice gate at the clock pin, ahead of the tree, as clk_en does.
set_input_delay {*}$outside -max 200 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en test_mode}]

# RESPONSE AND REPORT
# Both leave straight from registers and are registered in the top after its
# 2:1 muxes along half the spine, about 200 um: 400 ps of the cycle. The slice
# keeps the rest because the interleaved pin order carries each sector's bits
# across the whole port edge.
set outputs [get_ports {rsp_* rpt_* busy bist_done bist_fail scan_out*}]
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs are derated by 10%.
set memories [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
