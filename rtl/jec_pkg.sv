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

endpackage
