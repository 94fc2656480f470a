// Tracker op selection: fills, given-back ways and replays into a two-entry op queue.
module jec_tracker_picker
  import jec_pkg::*;
#(
  parameter int SLICE_BITS = 3
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // FILL BUFFER
  input  logic fill_ready,
  input  logic [FETCH_BITS-1:0] fill_tag,
  input  logic [SECTORS-1:0] fill_mask,

  // GIVEN-BACK WAYS
  input  logic way_valid,
  input  logic [1:0] way_code,
  input  logic [SLICE_BITS-1:0] way_slice,
  input  logic [SET_BITS-1:0] way_set,
  input  logic [TAG_BITS-1:0] way_tag,
  input  logic [WAY_BITS-1:0] way_way,
  output logic way_taken,

  // ROWS
  input  logic [ROW_ENTRIES-1:0][SLICE_BITS-1:0] row_slice,
  input  logic [ROW_ENTRIES-1:0][SET_BITS-1:0] row_set,
  input  logic [ROW_ENTRIES-1:0][TAG_BITS-1:0] row_tag,
  input  logic [ROW_ENTRIES-1:0][WAY_BITS-1:0] row_way,
  input  logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_valids,

  // SLOTS
  input  logic [WAIT_SLOTS-1:0] replay_ready,
  input  logic [WAIT_SLOTS-1:0] owed,
  input  logic [WAIT_SLOTS-1:0] holding,
  input  logic [WAIT_SLOTS-1:0][ID_BITS-1:0] slot_id,
  input  logic [WAIT_SLOTS-1:0][SECTORS-1:0] slot_mask,
  input  logic [WAIT_SLOTS-1:0][ROW_INDEX_BITS-1:0] slot_row,

  // PICKS
  output logic fill_pick,
  output logic [ROW_ENTRIES-1:0] fill_rows,
  output logic [SECTORS-1:0] fill_pick_mask,
  output logic [WAIT_SLOTS-1:0] replay_slots,
  output logic [ROW_ENTRIES-1:0] replay_rows,
  output logic replay_hold,

  // FILL WAKE, ONE CYCLE AFTER THE PICK
  output logic fill_wake,
  output logic [ROW_INDEX_BITS-1:0] fill_wake_row,
  output logic [SECTORS-1:0] fill_wake_valids,

  // OP QUEUE HEAD
  output logic op_valid,
  output logic [1:0] op_code,
  output logic [SLICE_BITS-1:0] op_slice,
  output logic [SET_BITS-1:0] op_set,
  output logic [TAG_BITS-1:0] op_tag,
  output logic [WAY_BITS-1:0] op_way,
  output logic [SECTORS-1:0] op_mask,
  output logic [SECTORS-1:0] op_valids,
  output logic [ID_BITS-1:0] op_id,
  output logic [SLOT_BITS-1:0] op_slot,
  input  logic entered,
  output logic guard_request,
  output logic idle
);

  typedef struct packed {
    logic [1:0] code;
    logic [SLICE_BITS-1:0] slice;
    logic [SET_BITS-1:0] set;
    logic [TAG_BITS-1:0] tag;
    logic [WAY_BITS-1:0] way;
    logic [SECTORS-1:0] mask;
    logic [SECTORS-1:0] valids;
    logic [ID_BITS-1:0] id;
    logic [SLOT_BITS-1:0] slot;
  } op_t;

  // OP QUEUE STATE
  logic [1:0] queue_count;
  logic room;

  // REPLAY OFFER
  // The replay candidate and its slot fields are registered first, so the op is built from
  // registers and the row table alone. The offer reloads only while empty, so the slot just
  // picked has already left the candidates.
  logic replay_offer;
  logic [SLOT_BITS-1:0] replay_offer_slot;
  logic [ROW_INDEX_BITS-1:0] replay_offer_row;
  logic [ID_BITS-1:0] replay_offer_id;
  logic [SECTORS-1:0] replay_offer_mask;
  logic replay_offer_hold;
  logic [WAIT_SLOTS-1:0] replay_candidates;
  logic [WAIT_SLOTS-1:0] replay_first;
  logic [SLOT_BITS-1:0] replay_first_index;
  logic replay_any;
  logic [ROW_INDEX_BITS-1:0] first_row;
  logic [ID_BITS-1:0] first_id;
  logic [SECTORS-1:0] first_mask;
  logic first_hold;

  assign replay_candidates = replay_ready & ~owed;

  // The pick rotates from the slot offered last, so a ready slot waits for at most one
  // offer of every other slot.
  jec_round_robin #(
    .WIDTH      (WAIT_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_replay_pick (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (replay_candidates),
    .advance (!replay_offer),
    .first   (replay_first),
    .index   (replay_first_index),
    .any     (replay_any)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < ROW_INDEX_BITS; bit_index++) begin
      logic [WAIT_SLOTS-1:0] column;
      for (int index = 0; index < WAIT_SLOTS; index++) begin
        column[index] = slot_row[index][bit_index];
      end
      first_row[bit_index] = |(replay_first & column);
    end
    for (int bit_index = 0; bit_index < ID_BITS; bit_index++) begin
      logic [WAIT_SLOTS-1:0] column;
      for (int index = 0; index < WAIT_SLOTS; index++) begin
        column[index] = slot_id[index][bit_index];
      end
      first_id[bit_index] = |(replay_first & column);
    end
    for (int bit_index = 0; bit_index < SECTORS; bit_index++) begin
      logic [WAIT_SLOTS-1:0] column;
      for (int index = 0; index < WAIT_SLOTS; index++) begin
        column[index] = slot_mask[index][bit_index];
      end
      first_mask[bit_index] = |(replay_first & column);
    end
    first_hold = |(replay_first & holding);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_offer <= 1'b0;
    end else if (!replay_offer) begin
      replay_offer <= replay_any;
    end else if (replay_pick) begin
      replay_offer <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_offer) begin
      replay_offer_slot <= replay_first_index;
      replay_offer_row <= first_row;
      replay_offer_id <= first_id;
      replay_offer_mask <= first_mask;
      replay_offer_hold <= first_hold;
    end
  end

  // SELECTION
  // Fills free return buffers and complete rows, given-back ways free the slots that owe
  // them, and replays answer lookups.
  logic any_fill;
  logic fill_picked;
  logic replay_pick;
  logic [ROW_INDEX_BITS-1:0] fill_pick_row;
  logic [ROW_INDEX_BITS-1:0] replay_row;

  assign any_fill = fill_ready;
  assign fill_picked = room && any_fill;
  assign fill_pick = fill_picked;
  assign way_taken = room && !any_fill && way_valid;
  assign replay_pick = room && !any_fill && !way_valid && replay_offer;

  assign fill_pick_row = ROW_INDEX_BITS'(fill_tag);
  assign fill_pick_mask = fill_mask;
  assign replay_row = replay_offer_row;
  assign replay_hold = replay_offer_hold;

  always_comb begin
    fill_rows = '0;
    fill_rows[fill_pick_row] = fill_picked;
    replay_rows = '0;
    replay_rows[replay_row] = replay_pick;
    replay_slots = '0;
    replay_slots[replay_offer_slot] = replay_pick;
  end

  // NEW OP
  op_t new_op;

  always_comb begin
    new_op = '0;
    if (any_fill) begin
      new_op.code = OP_FILL;
      new_op.slice = row_slice[fill_pick_row];
      new_op.set = row_set[fill_pick_row];
      new_op.tag = row_tag[fill_pick_row];
      new_op.way = row_way[fill_pick_row];
      new_op.mask = fill_pick_mask;
      new_op.valids = row_valids[fill_pick_row] | fill_pick_mask;
    end else if (way_valid) begin
      new_op.code = way_code;
      new_op.slice = way_slice;
      new_op.set = way_set;
      new_op.tag = way_tag;
      new_op.way = way_way;
    end else begin
      new_op.code = OP_LOOKUP;
      new_op.slice = row_slice[replay_row];
      new_op.set = row_set[replay_row];
      new_op.tag = row_tag[replay_row];
      new_op.mask = replay_offer_mask;
      new_op.id = replay_offer_id;
      new_op.slot = replay_offer_slot;
    end
  end

  // FILL WAKE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_wake <= 1'b0;
    end else begin
      fill_wake <= fill_picked;
    end
  end

  always_ff @(posedge clk) begin
    fill_wake_row <= fill_pick_row;
    fill_wake_valids <= new_op.valids;
  end

  // OP QUEUE
  // The entry is known late in the cycle, so the queue pointers follow it one edge later and
  // the head skips the op that has just gone.
  op_t [1:0] queue;
  logic read_pointer;
  logic write_pointer;
  logic pick_any;
  logic head_pointer;
  logic [1:0] queue_left;

  assign pick_any = fill_picked || way_taken || replay_pick;

  for (genvar index = 0; index < 2; index++) begin : g_queue
    logic entry_clk;
    op_t stored;

    jec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pick_any && (write_pointer == 1'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= new_op;
    end

    assign queue[index] = stored;
  end

  assign head_pointer = read_pointer ^ entered;
  assign queue_left = queue_count - 2'(entered);
  assign room = queue_left != 2'd2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      queue_count <= queue_left + 2'(pick_any);
      read_pointer <= head_pointer;
      write_pointer <= write_pointer ^ pick_any;
    end
  end

  assign op_valid = queue_left != '0;
  assign {op_code, op_slice, op_set, op_tag, op_way, op_mask, op_valids, op_id, op_slot}
         = queue[head_pointer];

  // STARVATION GUARD
  // The head op asks for a cycle without a new lookup once it has waited GUARD_CYCLES - 1
  // cycles, so it enters at the latest in the cycle after that. The count restarts from the
  // registered entry, because the entry itself depends on the lookup at the port.
  logic [4:0] wait_count;
  logic [4:0] waited;

  assign waited = entered ? '0 : wait_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !op_valid) begin
      wait_count <= '0;
    end else if (waited != 5'(GUARD_CYCLES - 1)) begin
      wait_count <= waited + 5'd1;
    end else begin
      wait_count <= waited;
    end
  end

  assign guard_request = op_valid && (waited == 5'(GUARD_CYCLES - 1));
  assign idle = (queue_left == '0) && !replay_offer;

  // ASSERTIONS
  replay_offer_ready: assert property (@(posedge clk) disable iff (!core_rst_n)
    replay_offer |-> replay_ready[replay_offer_slot] && !owed[replay_offer_slot]);

endmodule
