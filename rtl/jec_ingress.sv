// Lookup admission, the two op buses into the slices and the slice clock enables.
module jec_ingress
  import jec_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int SLICE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic slices_in_reset,
  input  logic test_enable,

  // LOOKUP PORT
  input  logic lkp_valid,
  output logic lkp_ready,
  input  logic [KEY_BITS-1:0] lkp_key,
  input  logic [SECTORS-1:0] lkp_mask,
  input  logic [ID_BITS-1:0] lkp_id,

  // ADMISSION STATE
  input  logic core_open,
  input  logic guard_request,
  input  logic [6:0] reserve_count,
  input  logic [5:0] row_busy,
  input  logic [5:0] report_backlog,

  // SLOT RETURNS
  input  logic [1:0] free_valid,
  input  logic [1:0][SLOT_BITS-1:0] free_slot,

  // RESPONSE BANK EVENTS
  input  logic take_west,
  input  logic take_east,
  input  logic release_west,
  input  logic release_east,

  // TRACKER OP HEAD
  input  logic op_valid,
  input  logic [1:0] op_code,
  input  logic [SLICE_BITS-1:0] op_slice,
  input  logic [SET_BITS-1:0] op_set,
  input  logic [TAG_BITS-1:0] op_tag,
  input  logic [WAY_BITS-1:0] op_way,
  input  logic [SECTORS-1:0] op_mask,
  input  logic [SECTORS-1:0] op_valids,
  input  logic [ID_BITS-1:0] op_id,
  input  logic [SLOT_BITS-1:0] op_slot,
  output logic op_entered,

  // NEW LOOKUP BUS, ONE COPY PER HALF
  output logic [NUM_SLICES-1:0] new_go,
  output logic [1:0][SET_BITS-1:0] new_set,
  output logic [1:0][TAG_BITS-1:0] new_tag,
  output logic [1:0][SECTORS-1:0] new_mask,
  output logic [1:0][ID_BITS-1:0] new_id,
  output logic [1:0][SLOT_BITS-1:0] new_slot,
  output logic [SLOT_BITS-1:0] accepted_slot,

  // TRACKER BUS, ONE COPY PER HALF
  output logic [NUM_SLICES-1:0] trk_go,
  output logic [1:0][1:0] trk_op,
  output logic [1:0][SET_BITS-1:0] trk_set,
  output logic [1:0][TAG_BITS-1:0] trk_tag,
  output logic [1:0][WAY_BITS-1:0] trk_way,
  output logic [1:0][SECTORS-1:0] trk_mask,
  output logic [1:0][SECTORS-1:0] trk_valids,
  output logic [1:0][ID_BITS-1:0] trk_id,
  output logic [1:0][SLOT_BITS-1:0] trk_slot,
  output logic trk_fill,

  // OP HISTORY
  output logic [NUM_SLICES-1:0] report_new_select,
  output logic [NUM_SLICES-1:0] report_tracker_select,
  output logic [NUM_SLICES-1:0] response_select_early,
  output logic [NUM_SLICES-1:0] response_replay_early,
  output logic accepted,

  // SLICE CLOCK ENABLES
  input  logic [NUM_SLICES-1:0] slice_busy,
  input  logic slices_awake,
  output logic [NUM_SLICES-1:0] clk_en,

  // DRAIN STATE
  output logic slices_quiet,
  output logic slots_idle,
  output logic banks_idle
);

  localparam int HISTORY = 5;
  localparam int REPORT_STAGES = 5;
  localparam int LIFE_CYCLES = 6;

  // INPUT CYCLE
  logic [2:0] hash_full;
  logic [SLICE_BITS-1:0] hash_index;
  logic [NUM_SLICES-1:0] hash_onehot;
  logic accept;
  logic [SECTORS-1:0] mask_in;

  assign hash_full = slice_of(lkp_key, SLICE_BITS);
  assign hash_index = hash_full[SLICE_BITS-1:0];
  assign accept = lkp_valid && lkp_ready;
  assign mask_in = (lkp_mask == '0) ? '1 : lkp_mask;

  always_comb begin
    hash_onehot = '0;
    hash_onehot[hash_index] = 1'b1;
  end

  // SLOT FREE LIST
  // Two free slots wait in a small queue in front of the free vector. The queue follows a
  // taken lookup one edge later, and the head skips the slot just taken meanwhile, so the
  // lookup port only reaches the ingress register.
  logic [WAIT_SLOTS-1:0] slot_free;
  logic [WAIT_SLOTS-1:0] slot_pick;
  logic [SLOT_BITS-1:0] slot_pick_index;
  logic slot_pick_valid;
  logic slot_push;
  logic [1:0][SLOT_BITS-1:0] slot_queue;
  logic [1:0] slot_count;
  logic [1:0] slot_left;
  logic [SLOT_BITS-1:0] slot_head;

  jec_first #(
    .WIDTH      (WAIT_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_slot_pick (
    .request (slot_free),
    .first   (slot_pick),
    .index   (slot_pick_index),
    .any     (slot_pick_valid)
  );

  assign slot_left = slot_count - 2'(accepted);
  assign slot_push = slot_pick_valid && (slot_left != 2'd2);
  assign slot_head = accepted ? slot_queue[1] : slot_queue[0];

  logic [WAIT_SLOTS-1:0] slot_returned;

  always_comb begin
    slot_returned = '0;
    for (int port = 0; port < 2; port++) begin
      if (free_valid[port]) begin
        slot_returned[free_slot[port]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_free <= '1;
      slot_count <= '0;
    end else begin
      slot_free <= (slot_free | slot_returned) & ~(slot_push ? slot_pick : '0);
      slot_count <= slot_left + 2'(slot_push);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      slot_queue[0] <= slot_queue[1];
    end
    if (slot_push) begin
      slot_queue[slot_left[0]] <= slot_pick_index;
    end
  end

  logic [WAIT_SLOTS-1:0] queued_slots;

  always_comb begin
    queued_slots = '0;
    for (int entry = 0; entry < 2; entry++) begin
      if (slot_count > 2'(entry)) begin
        queued_slots[slot_queue[entry]] = 1'b1;
      end
    end
    if (accepted) begin
      queued_slots[slot_queue[0]] = 1'b0;
    end
  end

  assign slots_idle = &(slot_free | queued_slots);

  // RESPONSE BANK COUNTS
  // Entries held by responses and by lookups in the slices that may still respond. The ops
  // of the last edge are added from the bus registers, so no input reaches the counters but
  // the take.
  logic [3:0] bank_west;
  logic [3:0] bank_east;
  logic op_lookup;
  logic op_east;
  logic trk_lookup;
  logic entered_west;
  logic entered_east;
  logic [4:0] held_west;
  logic [4:0] held_east;

  assign op_lookup = op_code == OP_LOOKUP;
  assign op_east = op_slice[SLICE_BITS-1];
  assign trk_lookup = trk_op[0] == OP_LOOKUP;
  assign entered_west = (|new_go[NUM_SLICES/2-1:0]) || (trk_lookup && (|trk_go[NUM_SLICES/2-1:0]));
  assign entered_east = (|new_go[NUM_SLICES-1:NUM_SLICES/2]) || (trk_lookup && (|trk_go[NUM_SLICES-1:NUM_SLICES/2]));
  assign held_west = 5'(bank_west) + 5'(entered_west);
  assign held_east = 5'(bank_east) + 5'(entered_east);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_west <= '0;
      bank_east <= '0;
    end else begin
      bank_west <= take_west ? 4'(held_west - 5'(release_west) - 5'd1) : 4'(held_west - 5'(release_west));
      bank_east <= take_east ? 4'(held_east - 5'(release_east) - 5'd1) : 4'(held_east - 5'(release_east));
    end
  end

  assign banks_idle = (held_west == '0) && (held_east == '0);

  // At most one LOOKUP enters each half in a cycle, so a half grows by one at most: by the
  // lookup offered now if it hashes there, or by a waiting tracker LOOKUP of that half. The
  // accept and take terms only select between compares made from registers.
  logic hash_east;
  logic grow_west;
  logic grow_east;
  logic [4:0] west_limit;
  logic [4:0] east_limit;
  logic west_room;
  logic east_room;

  assign hash_east = hash_index[SLICE_BITS-1];
  assign grow_west = (accept && !hash_east) || (op_valid && op_lookup && !op_east);
  assign grow_east = (accept && hash_east) || (op_valid && op_lookup && op_east);
  assign west_limit = 5'(BANK_DEPTH - 1) + 5'(release_west);
  assign east_limit = 5'(BANK_DEPTH - 1) + 5'(release_east);

  always_comb begin
    case ({grow_west, take_west})
      2'b10: west_room = held_west + 5'd1 <= west_limit;
      2'b01: west_room = held_west <= west_limit + 5'd1;
      default: west_room = held_west <= west_limit;
    endcase
    case ({grow_east, take_east})
      2'b10: east_room = held_east + 5'd1 <= east_limit;
      2'b01: east_room = held_east <= east_limit + 5'd1;
      default: east_room = held_east <= east_limit;
    endcase
  end

  // REPORT CREDITS
  // Every op in the slices may report, so ops in flight, captured reports and the queue
  // together must fit the report queue.
  logic [REPORT_STAGES-1:0] new_stage_busy;
  logic [REPORT_STAGES-1:0] trk_stage_busy;
  logic [5:0] report_used;

  always_comb begin
    report_used = report_backlog;
    for (int stage = 0; stage < REPORT_STAGES; stage++) begin
      report_used = report_used + 6'(new_stage_busy[stage]) + 6'(trk_stage_busy[stage]);
    end
  end

  logic enter_report_room;
  logic ready_report_room;

  assign enter_report_room = report_used + 6'(lkp_ready) + 6'd1 <= 6'(REPORT_QUEUE_DEPTH);
  assign ready_report_room = report_used + 6'(lkp_ready) + 6'(op_valid) + 6'd2 <= 6'(REPORT_QUEUE_DEPTH);

  // TRACKER OP ENTRY
  // A tracker op enters only beside a new lookup that goes to another slice, and for a
  // LOOKUP only beside one in the other half.
  logic [NUM_SLICES-1:0] op_onehot;
  logic [NUM_SLICES-1:0] op_conflict;
  logic op_bank_room;
  logic op_ready;
  logic op_enter;
  logic lookup_conflict;
  logic [NUM_SLICES-1:0] ready_onehot;

  always_comb begin
    op_onehot = '0;
    op_onehot[op_slice] = 1'b1;
    op_conflict = op_onehot;
    if (op_lookup) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if ((slice >= NUM_SLICES / 2) == op_east) begin
          op_conflict[slice] = 1'b1;
        end
      end
    end
  end

  assign op_bank_room = !op_lookup || (op_east ? (held_east < 5'(BANK_DEPTH)) : (held_west < 5'(BANK_DEPTH)));
  assign op_ready = op_valid && op_bank_room && enter_report_room;
  assign lookup_conflict = accept && op_conflict[hash_index];
  assign op_enter = op_ready && !lookup_conflict;
  assign ready_onehot = op_ready ? op_onehot : '0;

  // ADMISSION
  // lkp_ready assumes that the lookup offered now is taken, so the checks keep one entry of
  // margin for it. Every lookup in flight holds a reservation of a row entry, which is also
  // its fetch entry, until its report merges or allocates, or until it fully hits.
  logic slot_room;
  logic reserve_room;
  logic guard_block;
  logic ready_next;

  assign slot_room = (slot_left == 2'd2) || ((slot_left == 2'd1) && (!lkp_ready || slot_pick_valid))
                  || (!lkp_ready && slot_pick_valid);
  assign reserve_room = 7'(reserve_count) + 7'(row_busy) + 7'(accepted) + 7'(lkp_ready) < 7'(ROW_ENTRIES);
  assign guard_block = guard_request && !(!lkp_ready && op_ready);
  assign ready_next = core_open && !guard_block && slot_room && reserve_room && west_room && east_room
                   && ready_report_room;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= ready_next && rst_n;
    end
  end

  // INGRESS REGISTER
  // Each half of the spine gets its own copy of the bus fields, so no register drives all
  // eight slices.
  for (genvar half = 0; half < 2; half++) begin : g_ingress
    logic ingress_clk;

    jec_clock_gate u_ingress_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (test_enable),
      .gated_clk   (ingress_clk)
    );

    logic [SET_BITS-1:0] stored_set;
    logic [TAG_BITS-1:0] stored_tag;
    logic [SECTORS-1:0] stored_mask;
    logic [ID_BITS-1:0] stored_id;
    logic [SLOT_BITS-1:0] stored_slot;

    always_ff @(posedge ingress_clk) begin
      stored_set <= set_of(lkp_key);
      stored_tag <= tag_of(lkp_key);
      stored_mask <= mask_in;
      stored_id <= lkp_id;
      stored_slot <= slot_head;
    end

    assign new_set[half] = stored_set;
    assign new_tag[half] = stored_tag;
    assign new_mask[half] = stored_mask;
    assign new_id[half] = stored_id;
    assign new_slot[half] = stored_slot;
  end

  assign accepted_slot = new_slot[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      new_go <= '0;
      accepted <= 1'b0;
    end else begin
      new_go <= accept ? hash_onehot : '0;
      accepted <= accept;
    end
  end

  // TRACKER BUS REGISTER
  for (genvar half = 0; half < 2; half++) begin : g_tracker
    logic tracker_clk;

    jec_clock_gate u_tracker_gate (
      .clk         (clk),
      .enable      (op_enter),
      .test_enable (test_enable),
      .gated_clk   (tracker_clk)
    );

    logic [1:0] stored_op;
    logic [SET_BITS-1:0] stored_set;
    logic [TAG_BITS-1:0] stored_tag;
    logic [WAY_BITS-1:0] stored_way;
    logic [SECTORS-1:0] stored_mask;
    logic [SECTORS-1:0] stored_valids;
    logic [ID_BITS-1:0] stored_id;
    logic [SLOT_BITS-1:0] stored_slot;

    always_ff @(posedge tracker_clk) begin
      stored_op <= op_code;
      stored_set <= op_set;
      stored_tag <= op_tag;
      stored_way <= op_way;
      stored_mask <= op_mask;
      stored_valids <= op_valids;
      stored_id <= op_id;
      stored_slot <= op_slot;
    end

    assign trk_op[half] = stored_op;
    assign trk_set[half] = stored_set;
    assign trk_tag[half] = stored_tag;
    assign trk_way[half] = stored_way;
    assign trk_mask[half] = stored_mask;
    assign trk_valids[half] = stored_valids;
    assign trk_id[half] = stored_id;
    assign trk_slot[half] = stored_slot;
  end

  // A FILL with sectors frees the front fill buffer once the slice has taken its data. A
  // hand-over FILL writes no sectors.
  assign trk_fill = (|trk_go) && (trk_op[0] == OP_FILL) && (trk_mask[0] != '0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      trk_go <= '0;
      op_entered <= 1'b0;
    end else begin
      trk_go <= ready_onehot & ~{NUM_SLICES{lookup_conflict}};
      op_entered <= op_enter;
    end
  end

  // OP HISTORY
  // Reports leave the slices four edges after the bus register and responses six. The
  // response selects are given one edge early, for the collector's own copies.
  logic [HISTORY:1][NUM_SLICES-1:0] new_history;
  logic [HISTORY:1][NUM_SLICES-1:0] trk_history;
  logic [HISTORY:1] trk_lookup_history;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      new_history <= '0;
      trk_history <= '0;
      trk_lookup_history <= '0;
    end else begin
      new_history[1] <= new_go;
      trk_history[1] <= trk_go;
      trk_lookup_history[1] <= trk_lookup;
      for (int stage = 2; stage <= HISTORY; stage++) begin
        new_history[stage] <= new_history[stage-1];
        trk_history[stage] <= trk_history[stage-1];
        trk_lookup_history[stage] <= trk_lookup_history[stage-1];
      end
    end
  end

  always_comb begin
    new_stage_busy[0] = |new_go;
    trk_stage_busy[0] = |trk_go;
    for (int stage = 1; stage < REPORT_STAGES; stage++) begin
      new_stage_busy[stage] = |new_history[stage];
      trk_stage_busy[stage] = |trk_history[stage];
    end
  end

  assign report_new_select = new_history[4];
  assign report_tracker_select = trk_history[4];
  assign response_replay_early = trk_lookup_history[HISTORY] ? trk_history[HISTORY] : '0;
  assign response_select_early = new_history[HISTORY] | response_replay_early;

  // SLICE CLOCK ENABLES
  // The enable register resets to 1 and is set by a lookup taken at edge 0. It stays high
  // while a tracker op waits for the slice, through the edge after an op's last flop update
  // (the life count starts from the bus register), and while the slice is busy.
  logic [NUM_SLICES-1:0][2:0] life;
  logic [NUM_SLICES-1:0] busy_delayed;
  logic [NUM_SLICES-1:0] enter;
  logic [NUM_SLICES-1:0] waiting;

  assign enter = new_go | trk_go;
  assign waiting = op_valid ? op_onehot : '0;

  always_ff @(posedge clk) begin
    busy_delayed <= slice_busy;
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_enable
    always_ff @(posedge clk) begin
      if (!core_rst_n || slices_in_reset) begin
        life[slice] <= 3'(LIFE_CYCLES);
        clk_en[slice] <= 1'b1;
      end else begin
        if (enter[slice]) begin
          life[slice] <= 3'(LIFE_CYCLES);
        end else if (life[slice] != '0) begin
          life[slice] <= life[slice] - 3'd1;
        end
        clk_en[slice] <= (accept && hash_onehot[slice]) || enter[slice] || waiting[slice] || (life[slice] != '0)
                      || slice_busy[slice] || busy_delayed[slice] || slices_awake;
      end
    end
  end

  always_comb begin
    slices_quiet = 1'b1;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (life[slice] != '0) begin
        slices_quiet = 1'b0;
      end
    end
  end

  // ASSERTIONS
  new_lookup_one_slice: assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(new_go));
  tracker_op_one_slice: assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(trk_go));
  buses_apart: assert property (@(posedge clk) disable iff (!core_rst_n) (new_go & trk_go) == '0);
  bank_west_bound: assert property (@(posedge clk) disable iff (!core_rst_n) bank_west <= 4'(BANK_DEPTH));
  bank_east_bound: assert property (@(posedge clk) disable iff (!core_rst_n) bank_east <= 4'(BANK_DEPTH));
  logic [NUM_SLICES-1:0] lookup_entry;

  assign lookup_entry = new_go | (trk_lookup ? trk_go : '0);

  one_lookup_west: assert property (@(posedge clk) disable iff (!core_rst_n)
    $onehot0(lookup_entry[NUM_SLICES/2-1:0]));
  one_lookup_east: assert property (@(posedge clk) disable iff (!core_rst_n)
    $onehot0(lookup_entry[NUM_SLICES-1:NUM_SLICES/2]));
  accept_has_slot: assert property (@(posedge clk) disable iff (!core_rst_n) accept |-> slot_left != '0);

endmodule
