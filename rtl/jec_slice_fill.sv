// Fill data from the op port to the data and check memories, encoded on the way.
module jec_slice_fill
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic trk_go,
  input  logic [1:0] trk_op,
  input  logic [SECTORS-1:0] trk_mask,
  input  logic [ROW_BITS-1:0] fill_data,

  input  logic bist_active,
  input  logic bist_value,

  output logic [2*SECTORS-1:0][SECTOR_BITS/2-1:0] data_write_data,
  output logic [SECTORS-1:0][SECTOR_CHECK_BITS-1:0] check_write_data
);

  logic [SECTORS-1:0] load_first;
  logic [SECTORS-1:0] load_second;
  logic [SECTORS-1:0] load_third;

  // SECTOR LOADS
  // A fill writes its memories three edges after it enters, and a fill may
  // enter every cycle, so the data passes three register stages. Each stage
  // loads only the sectors that its fill writes. The first stage's gates see
  // the masked go alone, to keep the port-to-enable path short, so a replayed
  // lookup loads it too; the op is checked before the second stage.
  assign load_first = {SECTORS{trk_go}} & trk_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_second <= '0;
      load_third <= '0;
    end else begin
      load_second <= load_first & {SECTORS{trk_op == OP_FILL}};
      load_third <= load_second;
    end
  end

  // DATA STAGES
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    logic first_clk;
    logic second_clk;
    logic third_clk;
    logic [SECTOR_BITS-1:0] first;
    logic [SECTOR_BITS-1:0] second;
    logic [SECTOR_BITS-1:0] third;
    logic [WORDS_PER_SECTOR-1:0][CHECK_BITS-1:0] check;
    logic [WORDS_PER_SECTOR-1:0][CHECK_BITS-1:0] third_check;

    jec_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (load_first[sector] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (first_clk)
    );

    jec_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (load_second[sector] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (second_clk)
    );

    jec_clock_gate u_gate_third (
      .clk         (clk),
      .enable      (load_third[sector] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (third_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= fill_data[sector*SECTOR_BITS +: SECTOR_BITS];
    end

    always_ff @(posedge second_clk) begin
      second <= first;
    end

    // ENCODE
    // Check bits are formed from the second stage and registered with the data,
    // so the memory pins see register outputs only.
    for (genvar word = 0; word < WORDS_PER_SECTOR; word++) begin : g_word
      jec_secded_enc u_enc (
        .data  (second[word*WORD_BITS +: WORD_BITS]),
        .check (check[word])
      );
    end

    always_ff @(posedge third_clk) begin
      third <= second;
      third_check <= check;
    end

    // MEMORY WRITE DATA
    // BIST writes solid backgrounds through the same pins.
    assign data_write_data[2*sector] = bist_active ? {SECTOR_BITS/2{bist_value}} : third[SECTOR_BITS/2-1:0];
    assign data_write_data[2*sector+1] = bist_active ? {SECTOR_BITS/2{bist_value}} : third[SECTOR_BITS-1:SECTOR_BITS/2];
    assign check_write_data[sector] = bist_active ? {SECTOR_CHECK_BITS{bist_value}} : third_check;
  end

endmodule
