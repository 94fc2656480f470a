// Single-error correction and double-error detection of one 64-bit word from its syndrome.
module jec_secded_dec
  import jec_pkg::*;
(
  input  logic [WORD_BITS-1:0] data,
  input  logic [CHECK_BITS-1:0] syndrome,
  output logic [WORD_BITS-1:0] corrected,
  output logic corrected_error,
  output logic uncorrectable_error
);

  localparam int SYNDROMES = 1 << CHECK_BITS;

  // SYNDROMES OF SINGLE ERRORS
  function automatic logic [SYNDROMES-1:0] single_error_syndromes();
    logic [SYNDROMES-1:0] single;
    single = '0;
    for (int column = 0; column < WORD_BITS; column++) begin
      single[SECDED_COLUMNS[column]] = 1'b1;
    end
    for (int row = 0; row < CHECK_BITS; row++) begin
      single[1 << row] = 1'b1;
    end
    return single;
  endfunction

  localparam logic [SYNDROMES-1:0] SINGLE_ERROR = single_error_syndromes();

  logic [WORD_BITS-1:0] flip;

  // CORRECTION
  for (genvar column = 0; column < WORD_BITS; column++) begin : g_column
    assign flip[column] = (syndrome == SECDED_COLUMNS[column]);
  end

  assign corrected = data ^ flip;

  // CLASSIFICATION
  // A nonzero syndrome of no single error is uncorrectable, and the word then
  // passes unchanged.
  assign corrected_error = SINGLE_ERROR[syndrome];
  assign uncorrectable_error = (syndrome != '0) & ~corrected_error;

endmodule
