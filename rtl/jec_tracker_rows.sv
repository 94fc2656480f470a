// Row entries of the fill tracker: one per pending row, also the fetch entry that frq_tag names.
module jec_tracker_rows
  import jec_pkg::*;
#(
  parameter int SLICE_BITS = 3
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // KEY OF THE REPORT THAT ENTERS STAGE A AT THE NEXT EDGE
  input  logic next_load,
  input  logic [SLICE_BITS-1:0] next_slice,
  input  logic [SET_BITS-1:0] next_set,
  input  logic [TAG_BITS-1:0] next_tag,

  // MATCH OF THE REPORT IN STAGE A
  input  logic [WAY_BITS-1:0] match_way,
  output logic [ROW_ENTRIES-1:0] match,
  output logic [ROW_ENTRIES-1:0] giver_match,
  output logic [ROW_ENTRIES-1:0] same_set,

  // ALLOCATION BY THE REPORT IN STAGE B
  input  logic allocate,
  input  logic allocate_need_way,
  input  logic [SLICE_BITS-1:0] allocate_slice,
  input  logic [SET_BITS-1:0] allocate_set,
  input  logic [TAG_BITS-1:0] allocate_tag,
  input  logic [WAY_BITS-1:0] allocate_way,
  input  logic [SECTORS-1:0] allocate_valids,
  input  logic [SECTORS-1:0] allocate_wanted,
  output logic [ROW_ENTRIES-1:0] free_onehot,
  output logic [ROW_INDEX_BITS-1:0] free_index,
  output logic free_valid,

  // UPDATES BY THE REPORT IN STAGE B
  input  logic [ROW_ENTRIES-1:0] update,
  input  logic update_waiter,
  input  logic update_hold,
  input  logic [SECTORS-1:0] update_wanted,
  input  logic update_sleep,
  input  logic [ROW_ENTRIES-1:0] handover_done,
  input  logic [ROW_ENTRIES-1:0] retire,
  input  logic [ROW_ENTRIES-1:0] wake,

  // TRACKER OPS AT PICK
  input  logic [ROW_ENTRIES-1:0] fill,
  input  logic [SECTORS-1:0] fill_mask,
  input  logic [ROW_ENTRIES-1:0] replay,
  input  logic replay_hold,
  input  logic [ROW_ENTRIES-1:0] give_up,
  input  logic [ROW_ENTRIES-1:0] receive,
  input  logic [WAY_BITS-1:0] receive_way,

  // FETCH SENDER
  input  logic [ROW_ENTRIES-1:0] send,
  output logic [ROW_ENTRIES-1:0] send_ready,

  // TABLE
  output logic [ROW_ENTRIES-1:0] need_way,
  output logic [ROW_ENTRIES-1:0] woken,
  output logic [ROW_ENTRIES-1:0] active,
  output logic [ROW_ENTRIES-1:0] giving,
  output logic [ROW_ENTRIES-1:0] idle,
  output logic [ROW_ENTRIES-1:0] way_busy,
  output logic [ROW_ENTRIES-1:0][SLICE_BITS-1:0] row_slice,
  output logic [ROW_ENTRIES-1:0][SET_BITS-1:0] row_set,
  output logic [ROW_ENTRIES-1:0][TAG_BITS-1:0] row_tag,
  output logic [ROW_ENTRIES-1:0][1:0] row_key_low,
  output logic [ROW_ENTRIES-1:0][WAY_BITS-1:0] row_way,
  output logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_valids,
  output logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_inflight,
  output logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_wanted,
  output logic [5:0] busy_count
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] NEED_WAY = 3'd1;
  localparam logic [2:0] ACTIVE = 3'd2;
  localparam logic [2:0] GIVING = 3'd3;
  localparam logic [2:0] RETIRING = 3'd4;

  logic [ROW_ENTRIES-1:0][2:0] state;
  logic [ROW_ENTRIES-1:0] released;
  logic [ROW_ENTRIES-1:0] retired_free;
  logic [ROW_ENTRIES-1:0] replayed_free;

  // KEY COMPARE
  // The report's key is compared with every row while the report is still the queue head,
  // so stage A starts from registered results. A row that allocates at the same edge is
  // compared with the key that it takes.
  logic [ROW_ENTRIES-1:0] same_tag;
  logic allocate_same_set;
  logic allocate_same_tag;

  assign allocate_same_set = (allocate_slice == next_slice) && (allocate_set == next_set);
  assign allocate_same_tag = allocate_tag == next_tag;

  always_ff @(posedge clk) begin
    if (next_load) begin
      for (int index = 0; index < ROW_ENTRIES; index++) begin
        if (allocate && free_onehot[index]) begin
          same_set[index] <= allocate_same_set;
          same_tag[index] <= allocate_same_tag;
        end else begin
          same_set[index] <= (row_slice[index] == next_slice) && (row_set[index] == next_set);
          same_tag[index] <= row_tag[index] == next_tag;
        end
      end
    end
  end

  // MATCH
  // Retiring entries keep their key only for the replays of their held lookups. The row that
  // gave its way by hand-over is found by its way, which no other row holds until the
  // hand-over's marker returns.
  always_comb begin
    for (int index = 0; index < ROW_ENTRIES; index++) begin
      match[index] = (state[index] != FREE) && (state[index] != RETIRING) && same_set[index] && same_tag[index];
      giver_match[index] = (state[index] == GIVING) && same_set[index] && (row_way[index] == match_way);
    end
  end

  // FREE LIST
  logic [ROW_ENTRIES-1:0] entry_free;
  logic [ROW_ENTRIES-1:0] entry_free_next;
  logic [ROW_ENTRIES-1:0] pick;
  logic [ROW_INDEX_BITS-1:0] pick_index;
  logic pick_valid;
  logic refill;

  jec_first #(
    .WIDTH      (ROW_ENTRIES),
    .INDEX_BITS (ROW_INDEX_BITS)
  ) u_pick (
    .request (entry_free),
    .first   (pick),
    .index   (pick_index),
    .any     (pick_valid)
  );
  assign refill = allocate || !free_valid;
  assign entry_free_next = (entry_free | released) & ~(refill ? pick : '0);

  // Freed entries leave the count one edge late, which only holds admission back for a cycle.
  logic retired_late;
  logic replayed_late;
  logic [5:0] busy_up;
  logic [5:0] busy_down;
  logic [5:0] busy_down_two;

  assign busy_up = busy_count + 6'd1;
  assign busy_down = busy_count - 6'd1;
  assign busy_down_two = busy_count - 6'd2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_free <= '1;
      free_valid <= 1'b0;
      free_onehot <= '0;
      free_index <= '0;
      busy_count <= '0;
      retired_late <= 1'b0;
      replayed_late <= 1'b0;
    end else begin
      retired_late <= |retired_free;
      replayed_late <= |replayed_free;
      entry_free <= entry_free_next;
      if (refill) begin
        free_valid <= pick_valid;
        free_onehot <= pick;
        free_index <= pick_index;
      end
      case ({allocate, retired_late, replayed_late})
        3'b100: busy_count <= busy_up;
        3'b010, 3'b001, 3'b111: busy_count <= busy_down;
        3'b011: busy_count <= busy_down_two;
        default: busy_count <= busy_count;
      endcase
    end
  end

  // ENTRIES
  for (genvar index = 0; index < ROW_ENTRIES; index++) begin : g_row
    logic here_allocate;
    logic here_update;
    logic key_clk;
    logic fields_clk;
    logic [SLICE_BITS-1:0] stored_slice;
    logic [SET_BITS-1:0] stored_set;
    logic [TAG_BITS-1:0] stored_tag;
    logic [1:0] stored_key_low;
    logic [WAY_BITS-1:0] stored_way;
    logic [SECTORS-1:0] stored_valids;
    logic [SECTORS-1:0] stored_inflight;
    logic [SECTORS-1:0] stored_wanted;
    logic [6:0] stored_waiters;
    logic [6:0] stored_holds;
    logic waiter_up;
    logic waiter_down;
    logic hold_up;
    logic hold_down;
    logic last_hold;

    assign here_allocate = allocate && free_onehot[index];
    assign here_update = update[index];
    assign waiter_up = here_update && update_waiter;
    assign waiter_down = replay[index] && !replay_hold;
    assign hold_up = here_update && update_hold;
    assign hold_down = replay[index] && replay_hold;
    assign last_hold = (state[index] == RETIRING) && hold_down && (stored_holds == 7'd1);

    // KEY
    jec_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (here_allocate),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    // The row's key bits 1:0 are kept beside the slice, so that a fill request copies its
    // key from the table without the fold.
    always_ff @(posedge key_clk) begin
      stored_slice <= allocate_slice;
      stored_set <= allocate_set;
      stored_tag <= allocate_tag;
      stored_key_low <= key_of(3'(allocate_slice), allocate_tag, allocate_set, SLICE_BITS)[1:0];
    end

    // FIELDS
    jec_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (here_allocate || here_update || fill[index] || replay[index] || receive[index] || send[index]),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      if (here_allocate) begin
        stored_way <= allocate_way;
        stored_valids <= allocate_valids;
        stored_inflight <= '0;
        stored_wanted <= allocate_wanted;
        stored_waiters <= 7'd1;
        stored_holds <= '0;
      end else begin
        if (receive[index]) begin
          stored_way <= receive_way;
        end
        if (fill[index]) begin
          stored_valids <= stored_valids | fill_mask;
        end
        if (send[index]) begin
          stored_inflight <= stored_wanted;
        end else if (fill[index]) begin
          stored_inflight <= '0;
        end
        stored_wanted <= (send[index] ? '0 : stored_wanted) | (here_update ? update_wanted : '0);
        if (waiter_up && !waiter_down) begin
          stored_waiters <= stored_waiters + 7'd1;
        end else if (waiter_down && !waiter_up) begin
          stored_waiters <= stored_waiters - 7'd1;
        end
        if (hold_up && !hold_down) begin
          stored_holds <= stored_holds + 7'd1;
        end else if (hold_down && !hold_up) begin
          stored_holds <= stored_holds - 7'd1;
        end
      end
    end

    assign row_slice[index] = stored_slice;
    assign row_set[index] = stored_set;
    assign row_tag[index] = stored_tag;
    assign row_key_low[index] = stored_key_low;
    assign row_way[index] = stored_way;
    assign row_valids[index] = stored_valids;
    assign row_inflight[index] = stored_inflight;
    assign row_wanted[index] = stored_wanted;

    // STATE
    // A retired entry with held lookups stays until their replays are sent, because the
    // replays take the row's key from it.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        state[index] <= FREE;
        woken[index] <= 1'b0;
        way_busy[index] <= 1'b0;
      end else begin
        if (here_allocate) begin
          state[index] <= allocate_need_way ? NEED_WAY : ACTIVE;
          woken[index] <= 1'b0;
          way_busy[index] <= 1'b0;
        end else begin
          if (receive[index]) begin
            state[index] <= ACTIVE;
          end
          if (give_up[index]) begin
            state[index] <= GIVING;
          end
          if (retire[index]) begin
            state[index] <= (stored_holds == '0) ? FREE : RETIRING;
          end
          if (last_hold) begin
            state[index] <= FREE;
          end
          if (here_update && update_sleep) begin
            woken[index] <= 1'b0;
          end else if (wake[index]) begin
            woken[index] <= 1'b1;
          end
          if (receive[index]) begin
            way_busy[index] <= 1'b1;
          end else if (handover_done[index]) begin
            way_busy[index] <= 1'b0;
          end
        end
      end
    end

    assign retired_free[index] = retire[index] && (stored_holds == '0);
    assign replayed_free[index] = last_hold;
    assign released[index] = retired_free[index] || replayed_free[index];
    assign need_way[index] = state[index] == NEED_WAY;
    assign active[index] = state[index] == ACTIVE;
    assign giving[index] = state[index] == GIVING;
    assign idle[index] = (state[index] == ACTIVE) && !way_busy[index] && (stored_inflight == '0)
                      && (stored_wanted == '0) && (stored_waiters == '0);
    assign send_ready[index] = (state[index] == ACTIVE) && (stored_inflight == '0) && (stored_wanted != '0);

    // ASSERTIONS
    fill_in_flight: assert property (@(posedge clk) disable iff (!core_rst_n)
      fill[index] |-> (state[index] == ACTIVE) && (stored_inflight == fill_mask));
    give_up_idle: assert property (@(posedge clk) disable iff (!core_rst_n) give_up[index] |-> idle[index]);
    receive_needs_way: assert property (@(posedge clk) disable iff (!core_rst_n)
      receive[index] |-> state[index] == NEED_WAY);
    retire_giving: assert property (@(posedge clk) disable iff (!core_rst_n)
      retire[index] |-> state[index] == GIVING);
    send_from_ready: assert property (@(posedge clk) disable iff (!core_rst_n) send[index] |-> send_ready[index]);
  end

  allocate_has_entry: assert property (@(posedge clk) disable iff (!core_rst_n) allocate |-> free_valid);

endmodule
