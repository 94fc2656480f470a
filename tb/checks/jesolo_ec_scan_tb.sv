// Scan shift of the top netlist, with its slices, through the 16 core chains and the aclk chain.
`timescale 1ns/1ps
module jesolo_ec_scan_tb;
  import jec_scan_chains_pkg::*;

  // SHIFT CLOCK
  // One 100 MHz clock drives both clock ports, so that no chain can see its
  // two clocks skewed in the simulation.
  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  jesolo_ec dut (
    .clk(clk),
    .rst_n(1'b1),
    .aclk(clk),
    .aresetn(1'b1),
    .lkp_valid(1'b0),
    .lkp_ready(),
    .lkp_key('0),
    .lkp_mask('0),
    .lkp_id('0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data(),
    .rsp_mask(),
    .rsp_id(),
    .rsp_err(),
    .frq_valid(),
    .frq_key(),
    .frq_mask(),
    .frq_tag(),
    .frq_credit(1'b0),
    .frt_valid(1'b0),
    .frt_tag('0),
    .frt_mask('0),
    .frt_data('0),
    .frt_credit(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr('0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  jec_scan_shifter u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
