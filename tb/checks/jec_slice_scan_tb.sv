// Scan shift of the slice netlist through all 16 chains.
`timescale 1ns/1ps
module jec_slice_scan_tb;
  import jec_scan_chains_pkg::*;

  // SHIFT CLOCK
  // 100 MHz; clk_en stays low, so the slice gate is open by the test inputs alone.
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

  jec_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_en(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lkp_go(1'b0),
    .lkp_set('0),
    .lkp_tag('0),
    .lkp_mask('0),
    .lkp_id('0),
    .lkp_slot('0),
    .trk_go(1'b0),
    .trk_op('0),
    .trk_set('0),
    .trk_tag('0),
    .trk_way('0),
    .trk_mask('0),
    .trk_valids('0),
    .trk_id('0),
    .trk_slot('0),
    .fill_data('0),
    .rsp_valid(),
    .rsp_id(),
    .rsp_mask(),
    .rsp_data(),
    .rsp_err(),
    .rsp_slot(),
    .rsp_cor_words(),
    .rsp_unc_words(),
    .rpt_valid(),
    .rpt_kind(),
    .rpt_id(),
    .rpt_slot(),
    .rpt_mask(),
    .rpt_set(),
    .rpt_tag(),
    .rpt_way(),
    .rpt_valids(),
    .rpt_all_pinned(),
    .sweep_start(1'b0),
    .bist_start(1'b0),
    .busy(),
    .bist_done(),
    .bist_fail()
  );

  jec_scan_shifter u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
