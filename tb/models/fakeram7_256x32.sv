module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  jec_macro_model #(
    .BITS(32),
    .DEPTH(256),
    .ADDR_WIDTH(8),
    .KIND(jec_macro_counts_pkg::KIND_CHECK)
  ) u_model (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
