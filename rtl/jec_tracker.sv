// Fill tracker: report handling, pending rows, waiting slots, fetches, fills and the tracker ops.
module jec_tracker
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

  // SLICE REPORTS
  input  logic [NUM_SLICES-1:0] rpt_valid,
  input  logic [NUM_SLICES-1:0][1:0] rpt_kind,
  input  logic [NUM_SLICES-1:0][ID_BITS-1:0] rpt_id,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] rpt_slot,
  input  logic [NUM_SLICES-1:0][SECTORS-1:0] rpt_mask,
  input  logic [NUM_SLICES-1:0][SET_BITS-1:0] rpt_set,
  input  logic [NUM_SLICES-1:0][TAG_BITS-1:0] rpt_tag,
  input  logic [NUM_SLICES-1:0][WAY_BITS-1:0] rpt_way,
  input  logic [NUM_SLICES-1:0][SECTORS-1:0] rpt_valids,
  input  logic [NUM_SLICES-1:0] rpt_all_pinned,
  input  logic [NUM_SLICES-1:0] report_new_select,
  input  logic [NUM_SLICES-1:0] report_tracker_select,

  // CONFIGURATION
  input  logic [TABLES*SECTORS-1:0] hot_masks,

  // LOOKUPS
  input  logic accepted,
  input  logic [SLOT_BITS-1:0] accepted_slot,
  input  logic [1:0] done_valid,
  input  logic [1:0][SLOT_BITS-1:0] done_slot,

  // TRACKER OP QUEUE HEAD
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
  input  logic op_entered,

  // FILL BUS
  input  logic fill_go,
  output logic [1:0][ROW_BITS-1:0] fill_data,

  // ADMISSION STATE
  output logic guard_request,
  output logic [6:0] reserve_count,
  output logic [5:0] row_busy,
  output logic [5:0] report_backlog,
  output logic release_west,
  output logic release_east,

  // EVENTS
  output logic partial_event,
  output logic miss_event,
  output logic fetch_event,

  // FILL REQUEST LINK
  output logic frq_valid,
  output logic [KEY_BITS-1:0] frq_key,
  output logic [SECTORS-1:0] frq_mask,
  output logic [FETCH_BITS-1:0] frq_tag,
  input  logic frq_credit,

  // FILL RETURN LINK
  input  logic frt_valid,
  input  logic [FETCH_BITS-1:0] frt_tag,
  input  logic [SECTORS-1:0] frt_mask,
  input  logic [ROW_BITS-1:0] frt_data,
  output logic frt_credit,
  input  logic credit_grant,

  output logic idle
);

  // REPORT QUEUE
  logic head_valid;
  logic [SLICE_BITS-1:0] head_slice;
  logic [1:0] head_kind;
  logic [ID_BITS-1:0] head_id;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SECTORS-1:0] head_mask;
  logic [SET_BITS-1:0] head_set;
  logic [TAG_BITS-1:0] head_tag;
  logic [WAY_BITS-1:0] head_way;
  logic [SECTORS-1:0] head_valids;
  logic head_all_pinned;

  jec_tracker_reports #(
    .NUM_SLICES (NUM_SLICES),
    .SLICE_BITS (SLICE_BITS)
  ) u_reports (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .slices_in_reset       (slices_in_reset),
    .test_enable           (test_enable),
    .rpt_valid             (rpt_valid),
    .rpt_kind              (rpt_kind),
    .rpt_id                (rpt_id),
    .rpt_slot              (rpt_slot),
    .rpt_mask              (rpt_mask),
    .rpt_set               (rpt_set),
    .rpt_tag               (rpt_tag),
    .rpt_way               (rpt_way),
    .rpt_valids            (rpt_valids),
    .rpt_all_pinned        (rpt_all_pinned),
    .report_new_select     (report_new_select),
    .report_tracker_select (report_tracker_select),
    .head_valid            (head_valid),
    .head_slice            (head_slice),
    .head_kind             (head_kind),
    .head_id               (head_id),
    .head_slot             (head_slot),
    .head_mask             (head_mask),
    .head_set              (head_set),
    .head_tag              (head_tag),
    .head_way              (head_way),
    .head_valids           (head_valids),
    .head_all_pinned       (head_all_pinned),
    .backlog               (report_backlog),
    .release_west          (release_west),
    .release_east          (release_east),
    .partial_event         (partial_event),
    .miss_event            (miss_event)
  );

  // STAGE A REGISTER
  logic a_valid;
  logic [SLICE_BITS-1:0] a_slice;
  logic [1:0] a_kind;
  logic [ID_BITS-1:0] a_id;
  logic [SLOT_BITS-1:0] a_slot;
  logic [SECTORS-1:0] a_mask;
  logic [SET_BITS-1:0] a_set;
  logic [TAG_BITS-1:0] a_tag;
  logic [WAY_BITS-1:0] a_way;
  logic [SECTORS-1:0] a_valids;
  logic a_all_pinned;
  logic [TABLES-1:0] a_table;       // one-hot
  logic [SECTORS-1:0] a_hot;
  logic a_set_as_b;      // key of stage B, which stage A held one edge ago
  logic a_tag_as_b;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      a_slice <= head_slice;
      a_kind <= head_kind;
      a_id <= head_id;
      a_slot <= head_slot;
      a_mask <= head_mask;
      a_set <= head_set;
      a_tag <= head_tag;
      a_way <= head_way;
      a_valids <= head_valids;
      a_all_pinned <= head_all_pinned;
      a_table <= TABLES'(1) << head_tag[TAG_BITS-1 -: 6];
      a_set_as_b <= (head_slice == a_slice) && (head_set == a_set);
      a_tag_as_b <= head_tag == a_tag;
    end
  end

  // ROW ENTRY SIGNALS
  logic [ROW_ENTRIES-1:0] row_match;
  logic row_allocate;
  logic row_allocate_need_way;
  logic [SECTORS-1:0] row_allocate_valids;
  logic [SECTORS-1:0] row_allocate_wanted;
  logic [ROW_ENTRIES-1:0] row_free_onehot;
  logic [ROW_INDEX_BITS-1:0] row_free_index;
  logic row_free_valid;
  logic [ROW_ENTRIES-1:0] row_update;
  logic row_update_waiter;
  logic row_update_hold;
  logic [SECTORS-1:0] row_update_wanted;
  logic row_update_sleep;
  logic [ROW_ENTRIES-1:0] row_handover_done;
  logic [ROW_ENTRIES-1:0] row_retire;
  logic [ROW_ENTRIES-1:0] row_wake;
  logic [ROW_ENTRIES-1:0] need_way;
  logic [ROW_ENTRIES-1:0] woken;
  logic [ROW_ENTRIES-1:0] active;
  logic [ROW_ENTRIES-1:0] giving;
  logic [ROW_ENTRIES-1:0] row_idle;
  logic [ROW_ENTRIES-1:0] way_busy;
  logic [ROW_ENTRIES-1:0] giver_match;
  logic [ROW_ENTRIES-1:0] row_same_set;
  logic [ROW_ENTRIES-1:0][SLICE_BITS-1:0] row_slice;
  logic [ROW_ENTRIES-1:0][SET_BITS-1:0] row_set;
  logic [ROW_ENTRIES-1:0][TAG_BITS-1:0] row_tag;
  logic [ROW_ENTRIES-1:0][1:0] row_key_low;
  logic [ROW_ENTRIES-1:0][WAY_BITS-1:0] row_way;
  logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_valids;
  logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_inflight;
  logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_wanted;
  logic [ROW_ENTRIES-1:0] send_ready;
  logic [ROW_ENTRIES-1:0] send_rows;

  // STAGE B REGISTER
  logic b_valid;
  logic [SLICE_BITS-1:0] b_slice;
  logic [1:0] b_kind;
  logic [ID_BITS-1:0] b_id;
  logic [WAIT_SLOTS-1:0] b_slot;
  logic [SECTORS-1:0] b_mask;
  logic [SET_BITS-1:0] b_set;
  logic [TAG_BITS-1:0] b_tag;
  logic [WAY_BITS-1:0] b_way;
  logic [SECTORS-1:0] b_valids;
  logic b_all_pinned;
  logic [SECTORS-1:0] b_hot;
  logic [ROW_ENTRIES-1:0] b_row;
  logic [ROW_INDEX_BITS-1:0] b_row_index;
  logic b_set_waits;
  logic b_handover;
  logic b_retire;
  logic [ROW_ENTRIES-1:0] b_retire_row;
  logic [ROW_INDEX_BITS-1:0] b_retire_index;
  logic b_wake;
  logic [ROW_ENTRIES-1:0] b_wake_row;
  logic [ROW_INDEX_BITS-1:0] b_wake_index;
  logic b_miss;
  logic b_waiting_row;

  // STAGE A
  // The report is matched against the row entries and its marker work is worked out from
  // the matched row. Effects of the report in stage B reach the tables one edge later, so
  // they are forwarded here: its new row, its hand-over, its wake and its sleep.
  logic a_forward;
  logic [ROW_ENTRIES-1:0] a_row;
  logic [ROW_ENTRIES-1:0] a_retire_row;
  logic a_set_waits;
  logic a_handover;
  logic [ROW_ENTRIES-1:0] a_key_rows;
  logic [ROW_ENTRIES-1:0] a_wake_candidates;
  logic [ROW_ENTRIES-1:0] a_wake_oldest;
  logic [ROW_ENTRIES-1:0] b_handover_row;
  logic [ROW_ENTRIES-1:0] b_sleep_row;
  logic [ROW_ENTRIES-1:0] offered_receiver;
  logic [WAIT_SLOTS-1:0] a_slot_onehot;

  assign a_forward = b_valid && row_allocate && a_set_as_b && a_tag_as_b;
  assign a_row = a_forward ? row_free_onehot : row_match;
  assign b_handover_row = (b_valid && b_handover) ? b_row : '0;
  assign b_sleep_row = (b_miss && b_waiting_row) ? b_row : '0;

  always_comb begin
    for (int index = 0; index < ROW_ENTRIES; index++) begin
      a_key_rows[index] = need_way[index] && row_same_set[index];
    end
    a_slot_onehot = '0;
    a_slot_onehot[a_slot] = 1'b1;
  end

  assign a_set_waits = (|a_key_rows) || (b_valid && row_allocate && row_allocate_need_way && a_set_as_b);
  assign a_handover = (a_kind == RPT_FILL) && (|(a_row & way_busy & ~b_handover_row));
  assign a_retire_row = (a_kind == RPT_UNPIN) ? (a_row & giving) : (a_handover ? giver_match : '0);
  assign a_wake_candidates = a_key_rows & (~woken | b_sleep_row) & ~(b_valid ? b_wake_row : '0) & ~offered_receiver;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_slice <= a_slice;
      b_kind <= a_kind;
      b_id <= a_id;
      b_slot <= a_slot_onehot;
      b_mask <= a_mask;
      b_set <= a_set;
      b_tag <= a_tag;
      b_way <= a_way;
      b_valids <= a_valids;
      b_all_pinned <= a_all_pinned;
      b_hot <= a_hot;
      b_row <= a_row;
      b_set_waits <= a_set_waits;
      b_handover <= a_handover;
      b_retire_row <= a_retire_row;
      b_wake_row <= ((a_kind == RPT_UNPIN) || (a_kind == RPT_RELEASE)) ? a_wake_oldest : '0;
    end
  end

  // The hot mask of the report's table is picked by a one-hot select, an AND-OR of the
  // 64 masks, as the report moves into stage B.
  always_comb begin
    a_hot = '0;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      a_hot = a_hot | (a_table[table_index] ? hot_masks[table_index*SECTORS +: SECTORS] : '0);
    end
  end

  // STAGE B INDICES
  always_comb begin
    for (int bit_index = 0; bit_index < ROW_INDEX_BITS; bit_index++) begin
      logic [ROW_ENTRIES-1:0] with_bit;
      for (int index = 0; index < ROW_ENTRIES; index++) begin
        with_bit[index] = ((index >> bit_index) & 1) == 1;
      end
      b_row_index[bit_index] = |(b_row & with_bit);
      b_retire_index[bit_index] = |(b_retire_row & with_bit);
      b_wake_index[bit_index] = |(b_wake_row & with_bit);
    end
  end

  assign b_retire = |b_retire_row;
  assign b_wake = |b_wake_row;

  // STAGE B: REPORT HANDLING
  // A lookup that is not a full hit joins its row. A pending row keeps its way, and a victim
  // that the lookup claimed is owed back. A row whose way is being given up holds the lookup
  // until its marker returns. A new row takes the slice's way, or waits for one when the set
  // is fully pinned or older rows of the set already wait.
  logic b_live;
  logic b_active;
  logic b_giving;
  logic b_victim;
  logic [SECTORS-1:0] b_row_valids;
  logic [SECTORS-1:0] b_row_inflight;
  logic [SECTORS-1:0] b_row_wanted;
  logic [SECTORS-1:0] b_needed;
  logic [SECTORS-1:0] b_new_wanted;
  logic [SECTORS-1:0] b_fresh_valids;

  always_comb begin
    for (int bit_index = 0; bit_index < SECTORS; bit_index++) begin
      logic [ROW_ENTRIES-1:0] valids_column;
      logic [ROW_ENTRIES-1:0] inflight_column;
      logic [ROW_ENTRIES-1:0] wanted_column;
      for (int index = 0; index < ROW_ENTRIES; index++) begin
        valids_column[index] = row_valids[index][bit_index];
        inflight_column[index] = row_inflight[index][bit_index];
        wanted_column[index] = row_wanted[index][bit_index];
      end
      b_row_valids[bit_index] = |(b_row & active & valids_column);
      b_row_inflight[bit_index] = |(b_row & active & inflight_column);
      b_row_wanted[bit_index] = |(b_row & wanted_column);
    end
  end

  assign b_miss = b_valid && (b_kind == RPT_MISS);
  assign b_active = |(b_row & active);
  assign b_waiting_row = |(b_row & need_way);
  assign b_giving = |(b_row & giving);
  assign b_live = b_active || b_waiting_row || b_giving;
  assign b_victim = (b_valids == '0) && !b_all_pinned;
  assign b_needed = b_mask & ~b_row_valids & ~b_row_inflight & ~b_row_wanted;
  assign b_new_wanted = (b_needed != '0) ? ((b_mask | b_hot) & ~b_row_valids & ~b_row_inflight & ~b_row_wanted) : '0;
  assign b_fresh_valids = b_victim || b_all_pinned ? '0 : b_valids;

  assign row_allocate = b_miss && !b_live;
  assign row_allocate_need_way = b_all_pinned || (b_victim && b_set_waits);
  assign row_allocate_valids = b_fresh_valids;
  assign row_allocate_wanted = (b_mask | b_hot) & ~b_fresh_valids;

  assign row_update = (b_miss && b_live) ? b_row : '0;
  assign row_update_waiter = !b_giving;
  assign row_update_hold = b_giving;
  assign row_update_wanted = b_giving ? '0 : b_new_wanted;
  assign row_update_sleep = b_waiting_row;

  // MARKERS
  // A FILL marker of a row that received a way ends the hand-over and retires the row that
  // gave the way. An UNPIN marker retires its row. UNPIN and RELEASE markers free a way,
  // which wakes the oldest waiting row of the set that is not awake yet.
  assign row_handover_done = (b_valid && b_handover) ? b_row : '0;
  assign row_retire = (b_valid && b_retire) ? b_retire_row : '0;
  assign row_wake = (b_valid && b_wake) ? b_wake_row : '0;

  // ROW ENTRY TABLE
  logic [ROW_ENTRIES-1:0] busy_now;
  logic [ROW_ENTRIES-1:0] fill_rows;
  logic [SECTORS-1:0] fill_pick_mask;
  logic [WAIT_SLOTS-1:0] replay_slots;
  logic [ROW_ENTRIES-1:0] replay_rows;
  logic replay_hold;
  logic [ROW_ENTRIES-1:0] give_up;
  logic [ROW_ENTRIES-1:0] receive;
  logic [WAY_BITS-1:0] receive_way;

  assign busy_now = b_miss ? b_row : '0;

  jec_tracker_rows #(
    .SLICE_BITS (SLICE_BITS)
  ) u_rows (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .test_enable       (test_enable),
    .next_load         (head_valid),
    .next_slice        (head_slice),
    .next_set          (head_set),
    .next_tag          (head_tag),
    .match_way         (a_way),
    .match             (row_match),
    .giver_match       (giver_match),
    .same_set          (row_same_set),
    .allocate          (row_allocate),
    .allocate_need_way (row_allocate_need_way),
    .allocate_slice    (b_slice),
    .allocate_set      (b_set),
    .allocate_tag      (b_tag),
    .allocate_way      (b_way),
    .allocate_valids   (row_allocate_valids),
    .allocate_wanted   (row_allocate_wanted),
    .free_onehot       (row_free_onehot),
    .free_index        (row_free_index),
    .free_valid        (row_free_valid),
    .update            (row_update),
    .update_waiter     (row_update_waiter),
    .update_hold       (row_update_hold),
    .update_wanted     (row_update_wanted),
    .update_sleep      (row_update_sleep),
    .handover_done     (row_handover_done),
    .retire            (row_retire),
    .wake              (row_wake),
    .fill              (fill_rows),
    .fill_mask         (fill_pick_mask),
    .replay            (replay_rows),
    .replay_hold       (replay_hold),
    .give_up           (give_up),
    .receive           (receive),
    .receive_way       (receive_way),
    .send              (send_rows),
    .send_ready        (send_ready),
    .need_way          (need_way),
    .woken             (woken),
    .active            (active),
    .giving            (giving),
    .idle              (row_idle),
    .way_busy          (way_busy),
    .row_slice         (row_slice),
    .row_set           (row_set),
    .row_tag           (row_tag),
    .row_key_low       (row_key_low),
    .row_way           (row_way),
    .row_valids        (row_valids),
    .row_inflight      (row_inflight),
    .row_wanted        (row_wanted),
    .busy_count        (row_busy)
  );

  // WAIT ORDER OF ROWS WITHOUT A WAY
  logic [ROW_ENTRIES-1:0] giveup_candidates;
  logic [ROW_ENTRIES-1:0] giveup_oldest;

  jec_tracker_age u_age (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .test_enable       (test_enable),
    .enter             (row_allocate && row_allocate_need_way),
    .enter_index       (row_free_index),
    .first_candidates  (a_wake_candidates),
    .first_oldest      (a_wake_oldest),
    .second_candidates (giveup_candidates),
    .second_oldest     (giveup_oldest)
  );

  // WAITING SLOTS
  logic [WAIT_SLOTS-1:0] replay_ready;
  logic [WAIT_SLOTS-1:0] owed;
  logic [WAIT_SLOTS-1:0] holding;
  logic [WAIT_SLOTS-1:0][ID_BITS-1:0] slot_id;
  logic [WAIT_SLOTS-1:0][SECTORS-1:0] slot_mask;
  logic [WAIT_SLOTS-1:0][ROW_INDEX_BITS-1:0] slot_row;
  logic [WAIT_SLOTS-1:0][WAY_BITS-1:0] slot_victim;
  logic [WAIT_SLOTS-1:0] owed_sent;
  logic [WAIT_SLOTS-1:0] reserve_slots;
  logic [1:0][WAIT_SLOTS-1:0] done_slots;
  logic fill_wake;
  logic [ROW_INDEX_BITS-1:0] fill_wake_row;
  logic [SECTORS-1:0] fill_wake_valids;
  logic slots_idle;

  always_comb begin
    reserve_slots = '0;
    reserve_slots[accepted_slot] = accepted;
    for (int half = 0; half < 2; half++) begin
      done_slots[half] = '0;
      done_slots[half][done_slot[half]] = done_valid[half];
    end
  end

  jec_tracker_slots u_slots (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_enable     (test_enable),
    .reserve         (reserve_slots),
    .write           (b_miss ? b_slot : '0),
    .write_hold      (b_giving),
    .write_id        (b_id),
    .write_mask      (b_mask),
    .write_row       (b_live ? b_row_index : row_free_index),
    .write_victim    (b_way),
    .write_replay    (b_active && ((b_mask & ~b_row_valids) == '0)),
    .write_owe       (b_victim && (b_live || row_allocate_need_way)),
    .write_unreserve (!b_giving),
    .hold_wake       (b_valid && b_retire),
    .hold_row        (b_retire_index),
    .row_wake        (b_valid && b_wake),
    .wake_row        (b_wake_index),
    .fill_wake       (fill_wake),
    .fill_row        (fill_wake_row),
    .fill_valids     (fill_wake_valids),
    .owed_sent       (owed_sent),
    .replay_pick     (replay_slots),
    .done            (done_slots),
    .replay_ready    (replay_ready),
    .owed            (owed),
    .holding         (holding),
    .slot_id         (slot_id),
    .slot_mask       (slot_mask),
    .slot_row        (slot_row),
    .slot_victim     (slot_victim),
    .reserve_count   (reserve_count),
    .idle            (slots_idle)
  );

  // GIVEN-BACK WAYS
  logic way_valid;
  logic [1:0] way_code;
  logic [SLICE_BITS-1:0] way_slice;
  logic [SET_BITS-1:0] way_set;
  logic [TAG_BITS-1:0] way_tag;
  logic [WAY_BITS-1:0] way_way;
  logic way_taken;
  logic giveup_idle;

  jec_tracker_giveup #(
    .SLICE_BITS (SLICE_BITS)
  ) u_giveup (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .owed             (owed),
    .slot_row         (slot_row),
    .slot_victim      (slot_victim),
    .idle             (row_idle),
    .need_way         (need_way),
    .busy_now         (busy_now),
    .wake_now         ((b_valid && b_wake) ? b_wake_row : '0),
    .row_slice        (row_slice),
    .row_set          (row_set),
    .row_tag          (row_tag),
    .row_way          (row_way),
    .age_candidates   (giveup_candidates),
    .age_oldest       (giveup_oldest),
    .offer_valid      (way_valid),
    .offer_code       (way_code),
    .offer_slice      (way_slice),
    .offer_set        (way_set),
    .offer_tag        (way_tag),
    .offer_way        (way_way),
    .offer_taken      (way_taken),
    .offered_receiver (offered_receiver),
    .give_up          (give_up),
    .owed_sent        (owed_sent),
    .receive          (receive),
    .receive_way      (receive_way),
    .idle_engine      (giveup_idle)
  );

  // FILL BUFFERS
  logic fill_ready;
  logic [FETCH_BITS-1:0] fill_tag;
  logic [SECTORS-1:0] fill_mask;
  logic fill_pick;
  logic fill_idle;

  jec_tracker_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .test_enable  (test_enable),
    .frt_valid    (frt_valid),
    .frt_tag      (frt_tag),
    .frt_mask     (frt_mask),
    .frt_data     (frt_data),
    .frt_credit   (frt_credit),
    .credit_grant (credit_grant),
    .ready        (fill_ready),
    .ready_tag    (fill_tag),
    .ready_mask   (fill_mask),
    .pick         (fill_pick),
    .fill_go      (fill_go),
    .fill_data    (fill_data),
    .idle         (fill_idle)
  );

  // OP PICKER
  logic picker_idle;

  jec_tracker_picker #(
    .SLICE_BITS (SLICE_BITS)
  ) u_picker (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .test_enable      (test_enable),
    .fill_ready       (fill_ready),
    .fill_tag         (fill_tag),
    .fill_mask        (fill_mask),
    .way_valid        (way_valid),
    .way_code         (way_code),
    .way_slice        (way_slice),
    .way_set          (way_set),
    .way_tag          (way_tag),
    .way_way          (way_way),
    .way_taken        (way_taken),
    .row_slice        (row_slice),
    .row_set          (row_set),
    .row_tag          (row_tag),
    .row_way          (row_way),
    .row_valids       (row_valids),
    .replay_ready     (replay_ready),
    .owed             (owed),
    .holding          (holding),
    .slot_id          (slot_id),
    .slot_mask        (slot_mask),
    .slot_row         (slot_row),
    .fill_pick        (fill_pick),
    .fill_rows        (fill_rows),
    .fill_pick_mask   (fill_pick_mask),
    .replay_slots     (replay_slots),
    .replay_rows      (replay_rows),
    .replay_hold      (replay_hold),
    .fill_wake        (fill_wake),
    .fill_wake_row    (fill_wake_row),
    .fill_wake_valids (fill_wake_valids),
    .op_valid         (op_valid),
    .op_code          (op_code),
    .op_slice         (op_slice),
    .op_set           (op_set),
    .op_tag           (op_tag),
    .op_way           (op_way),
    .op_mask          (op_mask),
    .op_valids        (op_valids),
    .op_id            (op_id),
    .op_slot          (op_slot),
    .entered          (op_entered),
    .guard_request    (guard_request),
    .idle             (picker_idle)
  );

  // FILL REQUESTS
  jec_tracker_fetch u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .send_ready  (send_ready),
    .row_set     (row_set),
    .row_tag     (row_tag),
    .row_key_low (row_key_low),
    .row_wanted  (row_wanted),
    .send_rows   (send_rows),
    .frq_valid   (frq_valid),
    .frq_key     (frq_key),
    .frq_mask    (frq_mask),
    .frq_tag     (frq_tag),
    .frq_credit  (frq_credit),
    .fetch_event (fetch_event)
  );

  // DRAIN STATE
  assign idle = (report_backlog == '0) && !a_valid && !b_valid && (row_busy == '0) && fill_idle && picker_idle
             && giveup_idle && slots_idle;

  // ASSERTIONS
  partial_hit_in_row_way: assert property (@(posedge clk) disable iff (!core_rst_n)
    b_miss && b_active && (b_valids != '0) |-> b_way == row_way[b_row_index]);
  partial_hit_not_waiting_row: assert property (@(posedge clk) disable iff (!core_rst_n)
    b_miss && b_waiting_row |-> b_valids == '0);
  unpin_marker_has_row: assert property (@(posedge clk) disable iff (!core_rst_n)
    b_valid && (b_kind == RPT_UNPIN) |-> b_retire);
  allocate_has_entry: assert property (@(posedge clk) disable iff (!core_rst_n) row_allocate |-> row_free_valid);
  one_row_per_key: assert property (@(posedge clk) disable iff (!core_rst_n) a_valid |-> $onehot0(row_match));

endmodule
