// Tag and valid memory of one way, behind its own clock gate.
module jec_sram_tag (
  input  logic clk,
  input  logic test_enable,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic macro_clk;

  // MACRO CLOCK
  jec_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
