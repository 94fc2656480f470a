package jec_ref_model;

  // SIZES
  localparam int SLICES = 8;
  localparam int SETS = 64;
  localparam int SECTORS = 4;
  localparam int TABLES = 64;
  localparam int IDS = 256;
  localparam int FETCH_TAGS = 32;
  localparam int FILL_BUFFERS = 2;
  localparam int HIT_LATENCY = 8;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HOT_MASK0 = 12'h010;
  localparam logic [11:0] REG_CNT_LOOKUPS = 12'h040;
  localparam logic [11:0] REG_CNT_HITS = 12'h044;
  localparam logic [11:0] REG_CNT_PARTIAL = 12'h048;
  localparam logic [11:0] REG_CNT_MISSES = 12'h04C;
  localparam logic [11:0] REG_CNT_FETCHES = 12'h050;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h054;
  localparam logic [11:0] REG_CNT_UNCORRECTABLE = 12'h058;
  localparam logic [31:0] ID_VALUE = 32'h4A45_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ERROR REPORTING
  // Outputs are judged for unknown values once the first reset has acted.
  bit x_checks_on = 1'b0;
  int errors = 0;
  int max_printed_errors = 40;

  // BENCH TIME
  // now_edge is the number of the clock edge that the current falling-edge step prepares.
  longint now_edge = 0;
  real bench_period_ns = 0.714;

  function automatic void fail(input string message);
    errors++;
    if (errors <= max_printed_errors) begin
      $display("BENCH FAIL at %0.3f ns (edge %0d): %s", bench_period_ns * real'(now_edge), now_edge, message);
    end
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same run in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // KEY FIELDS AND SLICE HASH
  function automatic int table_of(input logic [31:0] key);
    return int'(key[31:26]);
  endfunction

  function automatic int set_of(input logic [31:0] key);
    return int'(key[7:2]);
  endfunction

  function automatic logic [2:0] fold(input logic [31:0] key);
    logic [2:0] value;
    value = 3'b000;
    for (int group = 0; group < 10; group++) begin
      value = value ^ key[2 + 3 * group +: 3];
    end
    return value;
  endfunction

  function automatic int slice_of(input logic [31:0] key);
    return int'({1'b0, key[1:0]} ^ fold(key));
  endfunction

  function automatic int half_of(input logic [31:0] key);
    return slice_of(key) / (SLICES / 2);
  endfunction

  // Key of a row in a given table, slice and set. Rows differ by index (11 bits) and salt
  // (6 bits); key bit 19 is chosen so that the fold lands on the slice.
  function automatic logic [31:0] make_key(input int table_index, input int slice, input int set,
                                           input int index, input int salt = 0);
    logic [31:0] key;
    logic [2:0] folded;
    key = {6'(table_index), 6'(salt), 1'b0, 11'(index), 6'(set), 2'b00};
    folded = fold(key);
    if (folded[2] != 1'(slice >> 2)) begin
      key[19] = 1'b1;
      folded = fold(key);
    end
    key[1:0] = 2'(slice) ^ folded[1:0];
    return key;
  endfunction

  // MEMORY IMAGE
  // The NoC side serves a fixed image: every 64-bit word is a hash of key, sector and word.
  function automatic logic [63:0] memory_word(input logic [31:0] key, input int sector, input int word);
    logic [63:0] value;
    value = {key, 26'd0, 2'(sector), 2'(word), 2'b01} ^ 64'h6A09_E667_F3BC_C908;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value;
  endfunction

  function automatic logic [255:0] sector_data(input logic [31:0] key, input int sector);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[64 * word +: 64] = memory_word(key, sector, word);
    end
    return data;
  endfunction

  function automatic logic [1023:0] row_data(input logic [31:0] key, input logic [3:0] mask);
    logic [1023:0] data;
    data = '0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      if (mask[sector]) begin
        data[256 * sector +: 256] = sector_data(key, sector);
      end
    end
    return data;
  endfunction

  // HOT MASKS AS PROGRAMMED
  logic [3:0] hot_mask [TABLES] = '{default: 0};
  // Hot bits that a fetch may still carry: current ones, and ones since the last quiet point.
  logic [3:0] hot_allowed [TABLES] = '{default: 0};

  function automatic void set_hot_register(input int index, input logic [31:0] value);
    for (int j = 0; j < 8; j++) begin
      hot_mask[8 * index + j] = value[4 * j +: 4];
      hot_allowed[8 * index + j] = hot_allowed[8 * index + j] | value[4 * j +: 4];
    end
  endfunction

  function automatic void clear_hot_masks();
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      hot_mask[table_index] = 4'b0000;
    end
  endfunction

  function automatic void quiet_point();
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      hot_allowed[table_index] = hot_mask[table_index];
    end
  endfunction

  // OUTSTANDING LOOKUPS
  typedef struct {
    logic [31:0] key;
    logic [3:0] mask;
    longint accept_edge;
    bit uncontended;
    bit expect_err;
    logic [127:0] allowed_flip;
  } lookup_t;

  lookup_t outstanding [IDS];
  bit busy [IDS] = '{default: 0};
  // A second lookup with the ID of an outstanding one, when a test breaks the requester's rule.
  lookup_t duplicate [IDS];
  bit duplicate_busy [IDS] = '{default: 0};
  bit allow_duplicates = 1'b0;
  int free_ids [$];
  int outstanding_count = 0;
  int contended_outstanding = 0;
  longint last_fill_edge = 0;
  longint answer_edge [IDS] = '{default: 0};

  // ROWS SEEN FROM THE PORTS
  // filled: sectors returned by a fill since the last sweep or reset (a superset of what is valid).
  // in_flight: sectors of fetches sent and not yet returned.
  // strict: the running test keeps at most four rows per set, so nothing is evicted and
  // a sector once filled stays valid.
  logic [3:0] filled [logic [31:0]];
  logic [3:0] in_flight [logic [31:0]];
  logic [31:0] fetch_key [FETCH_TAGS] = '{default: 0};
  logic [3:0] fetch_mask [FETCH_TAGS] = '{default: 0};
  bit fetch_busy [FETCH_TAGS] = '{default: 0};
  bit strict = 1'b0;

  // STATISTICS
  longint accepted_total = 0;
  longint answered_total = 0;
  longint fetches_total = 0;
  longint fills_total = 0;
  longint accepted_since_clear = 0;
  longint fetches_since_clear = 0;
  longint answered_sectors [SLICES] = '{default: 0};
  longint filled_sectors [SLICES] = '{default: 0};
  int max_uncontended_latency = 0;
  int uncontended_count = 0;
  longint latency_sum = 0;

  function automatic void reset_ids();
    free_ids.delete();
    for (int id = 0; id < IDS; id++) begin
      busy[id] = 1'b0;
      duplicate_busy[id] = 1'b0;
      free_ids.push_back(id);
    end
    outstanding_count = 0;
    contended_outstanding = 0;
  endfunction

  function automatic void init();
    errors = 0;
    now_edge = 0;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      hot_mask[table_index] = 4'b0000;
      hot_allowed[table_index] = 4'b0000;
    end
    for (int tag = 0; tag < FETCH_TAGS; tag++) begin
      fetch_busy[tag] = 1'b0;
    end
    reset_ids();
    filled.delete();
    in_flight.delete();
    strict = 1'b0;
    max_uncontended_latency = 0;
    uncontended_count = 0;
  endfunction

  function automatic int take_id();
    int id;
    if (free_ids.size() == 0) begin
      return -1;
    end
    id = free_ids.pop_front();
    return id;
  endfunction

  function automatic void give_back_id(input int id);
    free_ids.push_back(id);
  endfunction

  // ACCEPTANCE
  // A hit counts as uncontended only while no other kind of lookup and no fill is near.
  function automatic bit quiet_for_hit();
    return contended_outstanding == 0 && fetches_idle() && now_edge > last_fill_edge + 16;
  endfunction

  function automatic void note_accept(input int id, input logic [31:0] key, input logic [3:0] mask,
                                      input longint accept_edge, input bit uncontended);
    if (busy[id]) begin
      if (!allow_duplicates || duplicate_busy[id]) begin
        fail($sformatf("bench reused outstanding id %0d", id));
      end
      duplicate[id].key = key;
      duplicate[id].mask = (mask == 4'b0000) ? 4'b1111 : mask;
      duplicate[id].accept_edge = accept_edge;
      duplicate[id].uncontended = 1'b0;
      duplicate[id].expect_err = 1'b0;
      duplicate[id].allowed_flip = '0;
      duplicate_busy[id] = 1'b1;
      contended_outstanding++;
      outstanding_count++;
      accepted_total++;
      accepted_since_clear++;
      return;
    end
    if (allow_duplicates) begin
      foreach (free_ids[index]) begin
        if (free_ids[index] == id) begin
          free_ids.delete(index);
          break;
        end
      end
    end
    busy[id] = 1'b1;
    outstanding[id].key = key;
    outstanding[id].mask = (mask == 4'b0000) ? 4'b1111 : mask;
    outstanding[id].accept_edge = accept_edge;
    outstanding[id].uncontended = uncontended && quiet_for_hit();
    if (!outstanding[id].uncontended) begin
      contended_outstanding++;
    end
    outstanding[id].expect_err = 1'b0;
    outstanding[id].allowed_flip = '0;
    outstanding_count++;
    accepted_total++;
    accepted_since_clear++;
  endfunction

  // Expect an error on a lookup: the data may differ from the image by flip, placed on one
  // 128-bit macro word of a requested sector; with expect_err the flag must be set.
  function automatic void expect_flip(input int id, input logic [127:0] flip, input bit expect_err);
    outstanding[id].allowed_flip = flip;
    outstanding[id].expect_err = expect_err;
  endfunction

  // RESPONSE CHECK
  // Each 128-bit macro word of a requested sector either reads clean or differs by exactly flip.
  function automatic bit flip_matches(input logic [1023:0] difference, input logic [3:0] mask,
                                      input logic [127:0] flip);
    bit seen;
    seen = 1'b0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int half = 0; half < 2; half++) begin
        logic [127:0] chunk;
        chunk = difference[256 * sector + 128 * half +: 128];
        if (chunk == flip && mask[sector]) begin
          seen = 1'b1;
        end else if (chunk != 0) begin
          return 1'b0;
        end
      end
    end
    return seen;
  endfunction

  function automatic void check_response(input int id, input logic [3:0] mask, input logic [1023:0] data,
                                         input bit err, input longint take_edge);
    logic [1023:0] expected;
    logic [1023:0] difference;
    logic [3:0] missing;
    int latency;
    int slice;
    bit keep_id;

    keep_id = 1'b0;
    if (!busy[id]) begin
      fail($sformatf("response for id %0d, which is not outstanding", id));
      return;
    end
    // With two lookups under one ID, the response is matched to the one whose data it carries.
    if (duplicate_busy[id]) begin
      lookup_t first;
      first = outstanding[id];
      if (mask !== first.mask || data !== row_data(first.key, first.mask)) begin
        outstanding[id] = duplicate[id];
        duplicate[id] = first;
      end
      duplicate_busy[id] = 1'b0;
      keep_id = 1'b1;
    end
    expected = row_data(outstanding[id].key, outstanding[id].mask);
    difference = data ^ expected;
    latency = int'(take_edge - outstanding[id].accept_edge);

    if (mask !== outstanding[id].mask) begin
      fail($sformatf("id %0d key %h: rsp_mask %b, expected %b", id, outstanding[id].key, mask,
                     outstanding[id].mask));
    end
    if (outstanding[id].allowed_flip != 0) begin
      if (outstanding[id].expect_err) begin
        if (!flip_matches(difference, outstanding[id].mask, outstanding[id].allowed_flip)) begin
          fail($sformatf("id %0d key %h: uncorrectable word not returned raw (difference %h)", id,
                         outstanding[id].key, difference));
        end
      end else if (difference != 0) begin
        fail($sformatf("id %0d key %h: corrected data wrong (difference %h)", id, outstanding[id].key,
                       difference));
      end
    end else if (difference != 0) begin
      fail($sformatf("id %0d key %h mask %b: rsp_data differs from the image (difference %h)", id,
                     outstanding[id].key, outstanding[id].mask, difference));
    end
    if (err !== outstanding[id].expect_err) begin
      fail($sformatf("id %0d key %h: rsp_err %b, expected %b", id, outstanding[id].key, err,
                     outstanding[id].expect_err));
    end
    missing = outstanding[id].mask & ~(filled.exists(outstanding[id].key) ? filled[outstanding[id].key] : 4'b0000);
    if (missing != 0) begin
      fail($sformatf("id %0d key %h: answered sectors %b that no fill brought since the last sweep", id,
                     outstanding[id].key, missing));
    end
    if (latency < HIT_LATENCY) begin
      fail($sformatf("id %0d answered after %0d cycles, below the pipeline's %0d", id, latency, HIT_LATENCY));
    end
    if (!outstanding[id].uncontended) begin
      contended_outstanding--;
    end
    if (outstanding[id].uncontended) begin
      uncontended_count++;
      if (latency > max_uncontended_latency) begin
        max_uncontended_latency = latency;
      end
    end
    latency_sum += latency;
    slice = slice_of(outstanding[id].key);
    answered_sectors[slice] = answered_sectors[slice] + $countones(outstanding[id].mask);
    outstanding_count--;
    answered_total++;
    answer_edge[id] = take_edge;
    if (keep_id) begin
      outstanding[id] = duplicate[id];
    end else begin
      busy[id] = 1'b0;
      give_back_id(id);
    end
  endfunction

  // FETCH CHECK
  function automatic logic [3:0] requested_by_outstanding(input logic [31:0] key);
    logic [3:0] mask;
    mask = 4'b0000;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && outstanding[id].key == key) begin
        mask = mask | outstanding[id].mask;
      end
      if (duplicate_busy[id] && duplicate[id].key == key) begin
        mask = mask | duplicate[id].mask;
      end
    end
    return mask;
  endfunction

  function automatic void note_fetch(input logic [31:0] key, input logic [3:0] mask, input int tag);
    logic [3:0] allowed;
    logic [3:0] flying;
    logic [3:0] present;

    fetches_total++;
    fetches_since_clear++;
    allowed = requested_by_outstanding(key) | hot_allowed[table_of(key)];
    flying = in_flight.exists(key) ? in_flight[key] : 4'b0000;
    present = filled.exists(key) ? filled[key] : 4'b0000;
    if (mask == 4'b0000) begin
      fail($sformatf("fetch of key %h with an empty mask", key));
    end
    if ((mask & ~allowed) != 0) begin
      fail($sformatf("fetch of key %h mask %b: sectors %b neither requested by an outstanding lookup nor hot",
                     key, mask, mask & ~allowed));
    end
    if (flying != 0) begin
      fail($sformatf("fetch of key %h mask %b while a request for the row (sectors %b) is in flight", key, mask,
                     flying));
    end
    if (strict && (mask & present) != 0) begin
      fail($sformatf("fetch of key %h mask %b: sectors %b already filled and not evictable", key, mask,
                     mask & present));
    end
    if (fetch_busy[tag]) begin
      fail($sformatf("frq_tag %0d reused while its fetch (key %h) is in flight", tag, fetch_key[tag]));
    end
    fetch_busy[tag] = 1'b1;
    fetch_key[tag] = key;
    fetch_mask[tag] = mask;
    in_flight[key] = flying | mask;
  endfunction

  function automatic void note_fill(input int tag);
    logic [31:0] key;
    int slice;
    key = fetch_key[tag];
    fills_total++;
    last_fill_edge = now_edge;
    slice = slice_of(key);
    filled_sectors[slice] = filled_sectors[slice] + $countones(fetch_mask[tag]);
    fetch_busy[tag] = 1'b0;
    in_flight[key] = in_flight[key] & ~fetch_mask[tag];
    filled[key] = (filled.exists(key) ? filled[key] : 4'b0000) | fetch_mask[tag];
  endfunction

  // A core reset loses every lookup and fetch in flight; a sweep or reset invalidates every row.
  // Lost IDs go to the back of the free list, so a late answer to one of them is caught.
  function automatic void core_reset();
    for (int id = 0; id < IDS; id++) begin
      duplicate_busy[id] = 1'b0;
      if (busy[id]) begin
        busy[id] = 1'b0;
        free_ids.push_back(id);
      end
    end
    outstanding_count = 0;
    contended_outstanding = 0;
    for (int tag = 0; tag < FETCH_TAGS; tag++) begin
      fetch_busy[tag] = 1'b0;
    end
    in_flight.delete();
    filled.delete();
    accepted_since_clear = 0;
    fetches_since_clear = 0;
  endfunction

  function automatic void sweep();
    filled.delete();
  endfunction

  function automatic bit fetches_idle();
    for (int tag = 0; tag < FETCH_TAGS; tag++) begin
      if (fetch_busy[tag]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
