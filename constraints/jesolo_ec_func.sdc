# CLOCKS
create_clock -name clk -period 714 -waveform {0 357} [get_ports clk]

# aclk is divided outside from the core clock and rises with every second clk edge,
# so both are defined from time 0 and timed together
create_clock -name aclk -period 1428 -waveform {0 714} [get_ports aclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan muxes on their data inputs and lets the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the test controls of every clock gate low
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set pooling_inputs [get_ports {lkp_valid lkp_key[*] lkp_mask[*] lkp_id[*] rsp_ready}]
set pooling_outputs [get_ports {lkp_ready rsp_valid rsp_data[*] rsp_mask[*] rsp_id[*] rsp_err}]
set noc_inputs [get_ports {frq_credit frt_valid frt_tag[*] frt_mask[*] frt_data[*]}]
set noc_outputs [get_ports {frq_valid frq_key[*] frq_mask[*] frq_tag[*] frt_credit}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set test_inputs [get_ports {scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk aclk}]
foreach inputs [list $pooling_inputs $noc_inputs $axi_inputs [get_ports {rst_n aresetn scan_in[*]}] $test_inputs] {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}

set_load 3 $pooling_outputs
set_load 10 $noc_outputs
set_load 5 $axi_outputs
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# POOLING UNIT PORTS
set_input_delay {*}$clk_outside -max 286 $pooling_inputs
set_input_delay {*}$clk_outside -min 0 $pooling_inputs
set_output_delay {*}$clk_outside -max 286 $pooling_outputs
set_output_delay {*}$clk_outside -min 0 $pooling_outputs

# NOC PORTS
set_input_delay {*}$clk_outside -max 357 $noc_inputs
set_input_delay {*}$clk_outside -min 0 $noc_inputs
set_output_delay {*}$clk_outside -max 357 $noc_outputs
set_output_delay {*}$clk_outside -min 0 $noc_outputs

# REGISTER PORT
set_input_delay {*}$aclk_outside -max 715 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 715 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# RESETS
set_input_delay {*}$clk_outside -max 357 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# aresetn also gates the AXI handshake outputs in the same cycle, so its budget
# leaves those outputs their own 715 ps
set_input_delay {*}$aclk_outside -max 357 [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]

# TEST PORTS
# Scan ports carry no functional data, so in functional mode their paths keep
# nearly the whole cycle.
set_input_delay {*}$clk_outside -max 36 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_input_delay {*}$clk_outside -max 36 $core_scan_in
set_input_delay {*}$clk_outside -min 0 $core_scan_in
set_output_delay {*}$clk_outside -max 36 $core_scan_out
set_output_delay {*}$clk_outside -min 0 $core_scan_out
set_input_delay {*}$aclk_outside -max 36 [get_ports {scan_in[16]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$aclk_outside -max 36 [get_ports {scan_out[16]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[16]}]
