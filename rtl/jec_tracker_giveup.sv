// Ways given back by the tracker: owed victims and idle rows, released or handed to the oldest waiting row.
module jec_tracker_giveup
  import jec_pkg::*;
#(
  parameter int SLICE_BITS = 3
) (
  input  logic clk,
  input  logic core_rst_n,

  // CANDIDATES
  input  logic [WAIT_SLOTS-1:0] owed,
  input  logic [WAIT_SLOTS-1:0][ROW_INDEX_BITS-1:0] slot_row,
  input  logic [WAIT_SLOTS-1:0][WAY_BITS-1:0] slot_victim,
  input  logic [ROW_ENTRIES-1:0] idle,
  input  logic [ROW_ENTRIES-1:0] need_way,
  input  logic [ROW_ENTRIES-1:0] busy_now,
  input  logic [ROW_ENTRIES-1:0] wake_now,
  input  logic [ROW_ENTRIES-1:0][SLICE_BITS-1:0] row_slice,
  input  logic [ROW_ENTRIES-1:0][SET_BITS-1:0] row_set,
  input  logic [ROW_ENTRIES-1:0][TAG_BITS-1:0] row_tag,
  input  logic [ROW_ENTRIES-1:0][WAY_BITS-1:0] row_way,

  // OLDEST WAITING ROW OF THE CANDIDATE'S SET
  output logic [ROW_ENTRIES-1:0] age_candidates,
  input  logic [ROW_ENTRIES-1:0] age_oldest,

  // OFFER TO THE PICKER
  output logic offer_valid,
  output logic [1:0] offer_code,
  output logic [SLICE_BITS-1:0] offer_slice,
  output logic [SET_BITS-1:0] offer_set,
  output logic [TAG_BITS-1:0] offer_tag,
  output logic [WAY_BITS-1:0] offer_way,
  input  logic offer_taken,
  output logic [ROW_ENTRIES-1:0] offered_receiver,

  // EFFECTS OF A TAKEN OFFER
  output logic [ROW_ENTRIES-1:0] give_up,
  output logic [WAIT_SLOTS-1:0] owed_sent,
  output logic [ROW_ENTRIES-1:0] receive,
  output logic [WAY_BITS-1:0] receive_way,

  output logic idle_engine
);

  typedef enum logic [2:0] {
    EMPTY,
    KEYING,
    MATCHING,
    LOOKING,
    CHECKING,
    OFFERING
  } stage_e;

  stage_e stage;
  logic from_slot;
  logic [SLOT_BITS-1:0] slot;
  logic [ROW_INDEX_BITS-1:0] row;
  logic [WAY_BITS-1:0] way;
  logic [SLICE_BITS-1:0] key_slice;
  logic [SET_BITS-1:0] key_set;
  logic handover;
  logic [ROW_ENTRIES-1:0] receiver_onehot;

  // SELECTION
  // Owed victims and idle rows take turns while both wait, and each kind is picked in
  // rotating order, so no slot or row waits behind a stream of newer ones. The candidate is
  // registered, then its key, the waiting rows of its set, the oldest of them, and the check
  // against the tables, one step a cycle.
  logic any_owed;
  logic any_idle;
  logic [WAIT_SLOTS-1:0] owed_onehot;
  logic [SLOT_BITS-1:0] owed_first;
  logic [ROW_ENTRIES-1:0] idle_onehot;
  logic [ROW_INDEX_BITS-1:0] idle_first;
  logic [ROW_ENTRIES-1:0] idle_candidates;
  logic [ROW_INDEX_BITS-1:0] owed_row;
  logic [WAY_BITS-1:0] owed_victim;
  logic [WAY_BITS-1:0] idle_way;
  logic take_owed;
  logic last_owed;

  assign idle_candidates = idle & ~busy_now;
  assign take_owed = any_owed && (!any_idle || !last_owed);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_owed <= 1'b0;
    end else if ((stage == EMPTY) && (any_owed || any_idle)) begin
      last_owed <= take_owed;
    end
  end

  jec_round_robin #(
    .WIDTH      (WAIT_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_owed_pick (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (owed),
    .advance ((stage == EMPTY) && take_owed),
    .first   (owed_onehot),
    .index   (owed_first),
    .any     (any_owed)
  );

  jec_round_robin #(
    .WIDTH      (ROW_ENTRIES),
    .INDEX_BITS (ROW_INDEX_BITS)
  ) u_idle_pick (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (idle_candidates),
    .advance ((stage == EMPTY) && !take_owed),
    .first   (idle_onehot),
    .index   (idle_first),
    .any     (any_idle)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < ROW_INDEX_BITS; bit_index++) begin
      logic [WAIT_SLOTS-1:0] column;
      for (int index = 0; index < WAIT_SLOTS; index++) begin
        column[index] = slot_row[index][bit_index];
      end
      owed_row[bit_index] = |(owed_onehot & column);
    end
    for (int bit_index = 0; bit_index < WAY_BITS; bit_index++) begin
      logic [WAIT_SLOTS-1:0] column;
      for (int index = 0; index < WAIT_SLOTS; index++) begin
        column[index] = slot_victim[index][bit_index];
      end
      owed_victim[bit_index] = |(owed_onehot & column);
    end
    for (int bit_index = 0; bit_index < WAY_BITS; bit_index++) begin
      logic [ROW_ENTRIES-1:0] column;
      for (int index = 0; index < ROW_ENTRIES; index++) begin
        column[index] = row_way[index][bit_index];
      end
      idle_way[bit_index] = |(idle_onehot & column);
    end
  end

  // AGE QUERY
  // The waiting rows of the candidate's set are registered before the oldest is chosen.
  always_ff @(posedge clk) begin
    for (int index = 0; index < ROW_ENTRIES; index++) begin
      age_candidates[index] <= need_way[index] && (row_slice[index] == key_slice) && (row_set[index] == key_set);
    end
  end

  // OFFER CHECK
  // The candidate and the receiving row are checked again when the picker takes the offer.
  // A stale offer is dropped and the search starts over. A hand-over also waits while the
  // receiving row is being woken by a marker in the same cycle.
  logic offer_good;
  logic offer_checked;
  logic [ROW_ENTRIES-1:0] row_onehot;
  logic [WAIT_SLOTS-1:0] slot_onehot;
  logic [TAG_BITS-1:0] receiver_tag;

  always_comb begin
    row_onehot = '0;
    row_onehot[row] = 1'b1;
    receiver_tag = '0;
    for (int index = 0; index < ROW_ENTRIES; index++) begin
      receiver_tag = receiver_tag | (receiver_onehot[index] ? row_tag[index] : '0);
    end
    slot_onehot = '0;
    slot_onehot[slot] = 1'b1;
  end

  // The check against the tables is registered. The report in stage B changes the tables at
  // the edge that ends the cycle, so its row is excluded again in the cycle of the offer.
  always_ff @(posedge clk) begin
    offer_checked <= (from_slot || (|(row_onehot & idle & ~busy_now)))
                  && (!handover || (|(receiver_onehot & need_way & ~busy_now)));
  end

  assign offer_good = offer_checked && (from_slot || !(|(row_onehot & busy_now)))
                   && (!handover || !(|(receiver_onehot & busy_now)));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage <= EMPTY;
    end else begin
      case (stage)
        EMPTY: begin
          if (any_owed || any_idle) begin
            stage <= KEYING;
          end
        end
        KEYING: begin
          stage <= MATCHING;
        end
        MATCHING: begin
          stage <= LOOKING;
        end
        LOOKING: begin
          stage <= CHECKING;
        end
        CHECKING: begin
          stage <= OFFERING;
        end
        OFFERING: begin
          if (offer_taken || !offer_good) begin
            stage <= EMPTY;
          end
        end
        default: begin
          stage <= EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage == EMPTY) begin
      from_slot <= take_owed;
      slot <= owed_first;
      row <= take_owed ? owed_row : idle_first;
      way <= take_owed ? owed_victim : idle_way;
    end
    if (stage == KEYING) begin
      key_slice <= row_slice[row];
      key_set <= row_set[row];
    end
    if (stage == LOOKING) begin
      handover <= |age_oldest;
      receiver_onehot <= age_oldest;
    end
  end

  // OFFER
  assign offer_valid = (stage == OFFERING) && offer_good && !(handover && (|(receiver_onehot & wake_now)));
  assign offer_slice = key_slice;
  assign offer_set = key_set;
  assign offer_way = way;

  // The tag is taken from the row table in the cycle of the check, so the offer leaves
  // from registers. Neither row changes its key while the offer stands: the giving row
  // is idle and the receiving row waits for this way.
  always_ff @(posedge clk) begin
    if (stage == CHECKING) begin
      offer_tag <= handover ? receiver_tag : row_tag[row];
    end
  end

  assign offer_code = handover ? OP_FILL : (from_slot ? OP_RELEASE : OP_UNPIN);

  assign offered_receiver = (((stage == CHECKING) || (stage == OFFERING)) && handover) ? receiver_onehot : '0;
  assign give_up = (offer_taken && !from_slot) ? row_onehot : '0;
  assign owed_sent = (offer_taken && from_slot) ? slot_onehot : '0;
  assign receive = (offer_taken && handover) ? receiver_onehot : '0;
  assign receive_way = way;
  assign idle_engine = stage == EMPTY;

  // ASSERTIONS
  taken_only_offered: assert property (@(posedge clk) disable iff (!core_rst_n) offer_taken |-> offer_valid);

endmodule
