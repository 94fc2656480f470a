// Shared sizes, op codes and the slice hash of the embedding-row cache.
package jec_pkg;

  // ROW AND KEY
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int SECTORS = 4;
  localparam int SECTOR_BITS = 256;
  localparam int ROW_BITS = SECTORS * SECTOR_BITS;
  localparam int KEY_BITS = 32;
  localparam int TAG_BITS = 24;
  localparam int SET_BITS = 6;
  localparam int WAY_BITS = 2;
  localparam int ID_BITS = 8;
  localparam int TABLES = 64;

  // TAG MACRO WORD
  localparam int TAG_WORD_BITS = TAG_BITS + SECTORS;

  // ECC
  localparam int WORD_BITS = 64;
  localparam int CHECK_BITS = 8;
  localparam int WORDS_PER_SECTOR = SECTOR_BITS / WORD_BITS;
  localparam int SECTOR_CHECK_BITS = WORDS_PER_SECTOR * CHECK_BITS;
  localparam int ROW_WORDS = SECTORS * WORDS_PER_SECTOR;
  localparam int WORD_COUNT_BITS = 5;

  // MISS HANDLING
  localparam int FETCH_ENTRIES = 32;
  localparam int FETCH_BITS = 5;
  localparam int WAIT_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int FILL_BUFFERS = 2;
  localparam int BANK_DEPTH = 9;

  // TEST
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 17;

  // SLICE OPS
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_UNPIN = 2'd3;

  // REPORT KINDS
  localparam logic [1:0] RPT_MISS = 2'd0;
  localparam logic [1:0] RPT_FILL = 2'd1;
  localparam logic [1:0] RPT_RELEASE = 2'd2;
  localparam logic [1:0] RPT_UNPIN = 2'd3;

  // KEY FIELDS
  function automatic logic [SET_BITS-1:0] set_of(input logic [KEY_BITS-1:0] key);
    return key[7:2];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [KEY_BITS-1:0] key);
    return key[31:8];
  endfunction

  function automatic logic [5:0] table_of(input logic [KEY_BITS-1:0] key);
    return key[31:26];
  endfunction

  // SLICE HASH
  // key[1:0] enters the fold exactly once, so it can be recovered from the
  // slice index together with set and tag.
  function automatic logic [2:0] fold3(input logic [KEY_BITS-1:0] key);
    logic [2:0] acc;
    acc = 3'b000;
    for (int group = 0; group < 10; group++) begin
      acc = acc ^ key[2 + 3 * group +: 3];
    end
    return acc;
  endfunction

  function automatic logic [1:0] fold2(input logic [KEY_BITS-1:0] key);
    logic [1:0] acc;
    acc = 2'b00;
    for (int group = 0; group < 15; group++) begin
      acc = acc ^ key[2 + 2 * group +: 2];
    end
    return acc;
  endfunction

  function automatic logic [2:0] slice_of(input logic [KEY_BITS-1:0] key, input int slice_bits);
    logic [2:0] index;
    if (slice_bits == 3) begin
      index = {1'b0, key[1:0]} ^ fold3(key);
    end else begin
      index = {1'b0, key[1:0] ^ fold2(key)};
    end
    return index;
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(input logic [2:0] slice, input logic [TAG_BITS-1:0] tag,
                                                 input logic [SET_BITS-1:0] set, input int slice_bits);
    logic [KEY_BITS-1:0] key;
    key = {tag, set, 2'b00};
    if (slice_bits == 3) begin
      key[1:0] = slice[1:0] ^ fold3(key)[1:0];
    end else begin
      key[1:0] = slice[1:0] ^ fold2(key);
    end
    return key;
  endfunction

  // SEC-DED CODE
  // Hsiao (72,64) check matrix, one column per data bit, data bit 63 first.
  // Check bit k has the column 1 << k. Data bits take every weight-3 column
  // and the eight weight-5 columns that have one nibble all ones.
  localparam logic [WORD_BITS-1:0][CHECK_BITS-1:0] SECDED_COLUMNS = {
    8'h8F, 8'h4F, 8'h2F, 8'h1F, 8'hF8, 8'hF4, 8'hF2, 8'hF1,
    8'hE0, 8'hD0, 8'hB0, 8'h70, 8'hC8, 8'hA8, 8'h68, 8'h98,
    8'h58, 8'h38, 8'hC4, 8'hA4, 8'h64, 8'h94, 8'h54, 8'h34,
    8'h8C, 8'h4C, 8'h2C, 8'h1C, 8'hC2, 8'hA2, 8'h62, 8'h92,
    8'h52, 8'h32, 8'h8A, 8'h4A, 8'h2A, 8'h1A, 8'h86, 8'h46,
    8'h26, 8'h16, 8'h0E, 8'hC1, 8'hA1, 8'h61, 8'h91, 8'h51,
    8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,
    8'h15, 8'h0D, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0B, 8'h07
  };

  // TOP LEVEL
  localparam int ROW_ENTRIES = FETCH_ENTRIES;
  localparam int ROW_INDEX_BITS = FETCH_BITS;
  localparam int REPORT_QUEUE_DEPTH = 16;
  localparam int GUARD_CYCLES = 16;
  localparam int RESET_HOLD_CYCLES = 8;
  localparam int RESPONSE_BITS = ROW_BITS + SECTORS + ID_BITS + 1;

endpackage
