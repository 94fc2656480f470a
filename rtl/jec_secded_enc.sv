// Check bits of one 64-bit word under the (72,64) Hsiao code.
module jec_secded_enc
  import jec_pkg::*;
(
  input  logic [WORD_BITS-1:0] data,
  output logic [CHECK_BITS-1:0] check
);

  // ONE PARITY TREE PER CHECK BIT
  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
    logic [WORD_BITS-1:0] members;

    for (genvar column = 0; column < WORD_BITS; column++) begin : g_column
      assign members[column] = SECDED_COLUMNS[column][row];
    end

    assign check[row] = ^(data & members);
  end

endmodule
