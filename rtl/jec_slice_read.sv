// Read path of a full hit up to the response register, with error correction.
module jec_slice_read
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic read_valid,
  input  logic [ID_BITS-1:0] read_id,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [SECTORS-1:0] read_mask,
  input  logic [2*SECTORS-1:0][SECTOR_BITS/2-1:0] data_read_data,
  input  logic [SECTORS-1:0][SECTOR_CHECK_BITS-1:0] check_read_data,

  output logic rsp_valid,
  output logic [ID_BITS-1:0] rsp_id,
  output logic [SECTORS-1:0] rsp_mask,
  output logic [ROW_BITS-1:0] rsp_data,
  output logic rsp_err,
  output logic [SLOT_BITS-1:0] rsp_slot,
  output logic [WORD_COUNT_BITS-1:0] rsp_cor_words,
  output logic [WORD_COUNT_BITS-1:0] rsp_unc_words
);

  logic syndrome_valid;
  logic [ID_BITS-1:0] syndrome_id;
  logic [SLOT_BITS-1:0] syndrome_slot;
  logic [SECTORS-1:0] syndrome_mask;
  logic [ROW_WORDS-1:0][WORD_BITS-1:0] stored_data;
  logic [ROW_WORDS-1:0][CHECK_BITS-1:0] stored_syndrome;
  logic [ROW_WORDS-1:0] corrected_word;
  logic [ROW_WORDS-1:0] uncorrectable_word;
  logic [ROW_WORDS-1:0] requested_word;
  logic [ROW_BITS-1:0] response_data;
  logic [WORD_COUNT_BITS-1:0] corrected_count;
  logic [WORD_COUNT_BITS-1:0] uncorrectable_count;
  logic control_clk;
  logic response_clk;

  // SYNDROME STAGE (EDGE 5)
  jec_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= read_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    syndrome_id <= read_id;
    syndrome_slot <= read_slot;
    syndrome_mask <= read_mask;
  end

  // Each sector loads only after its own memories were read at the edge before,
  // because read data after an idle cycle is undefined.
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    logic sector_clk;
    logic [SECTOR_BITS-1:0] sector_data;

    assign sector_data = {data_read_data[2*sector+1], data_read_data[2*sector]};

    jec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_valid & read_mask[sector]) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (sector_clk)
    );

    for (genvar word = 0; word < WORDS_PER_SECTOR; word++) begin : g_word
      localparam int INDEX = sector * WORDS_PER_SECTOR + word;
      logic [CHECK_BITS-1:0] expected_check;
      logic [WORD_BITS-1:0] word_data;
      logic [CHECK_BITS-1:0] word_syndrome;

      jec_secded_enc u_enc (
        .data  (sector_data[word*WORD_BITS +: WORD_BITS]),
        .check (expected_check)
      );

      always_ff @(posedge sector_clk) begin
        word_data <= sector_data[word*WORD_BITS +: WORD_BITS];
        word_syndrome <= expected_check ^ check_read_data[sector][word*CHECK_BITS +: CHECK_BITS];
      end

      assign stored_data[INDEX] = word_data;
      assign stored_syndrome[INDEX] = word_syndrome;
    end
  end

  // CORRECTION STAGE
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_correct
    for (genvar word = 0; word < WORDS_PER_SECTOR; word++) begin : g_word
      localparam int INDEX = sector * WORDS_PER_SECTOR + word;
      logic [WORD_BITS-1:0] corrected;

      jec_secded_dec u_dec (
        .data                (stored_data[INDEX]),
        .syndrome            (stored_syndrome[INDEX]),
        .corrected           (corrected),
        .corrected_error     (corrected_word[INDEX]),
        .uncorrectable_error (uncorrectable_word[INDEX])
      );

      assign requested_word[INDEX] = syndrome_mask[sector];
      assign response_data[INDEX*WORD_BITS +: WORD_BITS] = corrected & {WORD_BITS{syndrome_mask[sector]}};
    end
  end

  // WORD COUNTS
  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int index = 0; index < ROW_WORDS; index++) begin
      corrected_count = corrected_count + WORD_COUNT_BITS'(corrected_word[index] & requested_word[index]);
      uncorrectable_count = uncorrectable_count + WORD_COUNT_BITS'(uncorrectable_word[index] & requested_word[index]);
    end
  end

  // RESPONSE REGISTER (EDGE 6)
  jec_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (syndrome_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    rsp_id <= syndrome_id;
    rsp_slot <= syndrome_slot;
    rsp_mask <= syndrome_mask;
    rsp_data <= response_data;
    rsp_err <= |(uncorrectable_word & requested_word);
    rsp_cor_words <= corrected_count;
    rsp_unc_words <= uncorrectable_count;
  end

endmodule
