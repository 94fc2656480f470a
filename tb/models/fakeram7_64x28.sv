module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  jec_macro_model #(
    .BITS(28),
    .DEPTH(64),
    .ADDR_WIDTH(6),
    .KIND(jec_macro_counts_pkg::KIND_TAG)
  ) u_model (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
