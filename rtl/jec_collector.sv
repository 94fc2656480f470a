// Response collector: one bank per half and the older of the two heads on the port.
module jec_collector
  import jec_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic slices_in_reset,
  input  logic test_enable,

  // SLICE RESPONSES
  input  logic [NUM_SLICES-1:0] slice_rsp_valid,
  input  logic [NUM_SLICES-1:0][ID_BITS-1:0] slice_rsp_id,
  input  logic [NUM_SLICES-1:0][SECTORS-1:0] slice_rsp_mask,
  input  logic [NUM_SLICES-1:0][ROW_BITS-1:0] slice_rsp_data,
  input  logic [NUM_SLICES-1:0] slice_rsp_err,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] slice_rsp_slot,
  input  logic [NUM_SLICES-1:0][WORD_COUNT_BITS-1:0] slice_rsp_cor_words,
  input  logic [NUM_SLICES-1:0][WORD_COUNT_BITS-1:0] slice_rsp_unc_words,
  input  logic [NUM_SLICES-1:0] response_select_early,
  input  logic [NUM_SLICES-1:0] response_replay_early,
  input  logic release_west,
  input  logic release_east,

  // RESPONSE PORT
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [ROW_BITS-1:0] rsp_data,
  output logic [SECTORS-1:0] rsp_mask,
  output logic [ID_BITS-1:0] rsp_id,
  output logic rsp_err,

  // BANK EVENTS
  output logic take_west,
  output logic take_east,
  output logic [1:0] done_valid,
  output logic [1:0][SLOT_BITS-1:0] done_slot,
  output logic [1:0] done_first_pass,
  output logic [1:0][WORD_COUNT_BITS-1:0] done_cor_words,
  output logic [1:0][WORD_COUNT_BITS-1:0] done_unc_words
);

  localparam int HALF = NUM_SLICES / 2;
  localparam int ORDER_DEPTH = 2 * BANK_DEPTH;
  localparam int ORDER_BITS = 5;
  localparam int SELECT_COPIES = 64;
  localparam int SLICE_SELECT_COPIES = 16;

  // HALF SELECT
  // At most one LOOKUP a cycle enters each half, so at most one response a cycle reaches
  // each bank and the select is the op history. Each slice's select is kept in several
  // copies, each driving one group of the response bits.
  logic [SLICE_SELECT_COPIES-1:0][NUM_SLICES-1:0] select_copy;
  logic [NUM_SLICES-1:0] response_select;
  logic [NUM_SLICES-1:0] response_replay;

  logic [1:0] reported;

  // The copies load from the op history, which a core reset clears at the same edge, so they
  // are cleared there too. A stale select would write the response of a dropped op into a bank.
  always_ff @(posedge clk) begin
    select_copy <= {SLICE_SELECT_COPIES{core_rst_n ? response_select_early : {NUM_SLICES{1'b0}}}};
    response_replay <= response_replay_early;
    reported <= {release_east, release_west};
  end

  assign response_select = select_copy[0];

  // A LOOKUP either reports at edge 4 or responds at edge 6, so whether a response comes is
  // known from registers in the spine. The slices' own valid flags only feed an assertion,
  // because they arrive too late across the spine for the bank control.
  logic [1:0] expected;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      expected[half] = (|response_select[half * HALF +: HALF]) && !reported[half];
    end
  end

  logic [1:0] incoming_valid;
  logic [1:0][RESPONSE_BITS-1:0] incoming_entry;
  logic [1:0][SLOT_BITS-1:0] incoming_slot;
  logic [1:0] incoming_replay;
  logic [1:0][WORD_COUNT_BITS-1:0] incoming_cor;
  logic [1:0][WORD_COUNT_BITS-1:0] incoming_unc;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      incoming_valid[half] = expected[half];
      incoming_slot[half] = '0;
      incoming_replay[half] = 1'b0;
      incoming_cor[half] = '0;
      incoming_unc[half] = '0;
      for (int member = 0; member < HALF; member++) begin
        if (response_select[half * HALF + member]) begin
          incoming_slot[half] = incoming_slot[half] | slice_rsp_slot[half * HALF + member];
          incoming_replay[half] = incoming_replay[half] | response_replay[half * HALF + member];
          incoming_cor[half] = incoming_cor[half] | slice_rsp_cor_words[half * HALF + member];
          incoming_unc[half] = incoming_unc[half] | slice_rsp_unc_words[half * HALF + member];
        end
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bit_index = 0; bit_index < RESPONSE_BITS; bit_index++) begin
        incoming_entry[half][bit_index] = 1'b0;
        for (int member = 0; member < HALF; member++) begin
          logic [RESPONSE_BITS-1:0] member_entry;
          member_entry = {slice_rsp_err[half * HALF + member], slice_rsp_id[half * HALF + member],
                          slice_rsp_mask[half * HALF + member], slice_rsp_data[half * HALF + member]};
          incoming_entry[half][bit_index] = incoming_entry[half][bit_index]
            | (select_copy[bit_index * SLICE_SELECT_COPIES / RESPONSE_BITS][half * HALF + member]
               & member_entry[bit_index]);
        end
      end
    end
  end

  // BANKS
  logic [1:0] head_valid;
  logic [1:0][RESPONSE_BITS-1:0] head_entry;
  logic [1:0] take;

  for (genvar half = 0; half < 2; half++) begin : g_bank
    jec_resp_bank u_bank (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .test_enable (test_enable),
      .write_valid (incoming_valid[half]),
      .write_entry (incoming_entry[half]),
      .take        (take[half]),
      .head_valid  (head_valid[half]),
      .head_entry  (head_entry[half])
    );
  end

  // WRITE ORDER
  // A shift register of bank numbers in write order. Its first entry names the bank whose
  // head is the older one and drives the port's 2:1 select.
  logic [ORDER_DEPTH-1:0] order_bank;
  logic [ORDER_BITS-1:0] order_count;
  logic port_take;
  logic [ORDER_DEPTH-1:0] order_bank_next;
  logic [ORDER_BITS-1:0] order_count_next;

  assign port_take = rsp_valid && rsp_ready;
  assign take[0] = port_take && !order_bank[0];
  assign take[1] = port_take && order_bank[0];
  assign take_west = take[0];
  assign take_east = take[1];

  // Both next states are built from registers and the late take only selects between them.
  logic [ORDER_DEPTH-1:0] order_if_kept;
  logic [ORDER_DEPTH-1:0] order_if_taken;
  logic [ORDER_BITS-1:0] count_if_kept;
  logic [ORDER_BITS-1:0] count_if_taken;
  logic [ORDER_BITS-1:0] taken_base;

  always_comb begin
    order_if_kept = order_bank;
    order_if_taken = {1'b0, order_bank[ORDER_DEPTH-1:1]};
    taken_base = order_count - ORDER_BITS'(1);
    if (incoming_valid[0]) begin
      order_if_kept[order_count] = 1'b0;
      order_if_taken[taken_base] = 1'b0;
    end
    if (incoming_valid[1]) begin
      order_if_kept[order_count + ORDER_BITS'(incoming_valid[0])] = 1'b1;
      order_if_taken[taken_base + ORDER_BITS'(incoming_valid[0])] = 1'b1;
    end
    count_if_kept = order_count + ORDER_BITS'(incoming_valid[0]) + ORDER_BITS'(incoming_valid[1]);
    count_if_taken = taken_base + ORDER_BITS'(incoming_valid[0]) + ORDER_BITS'(incoming_valid[1]);
  end

  assign order_bank_next = port_take ? order_if_taken : order_if_kept;
  assign order_count_next = port_take ? count_if_taken : count_if_kept;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_bank <= '0;
      order_count <= '0;
      rsp_valid <= 1'b0;
    end else begin
      order_bank <= order_bank_next;
      order_count <= order_count_next;
      rsp_valid <= (port_take ? (count_if_taken != '0) : (count_if_kept != '0)) && rst_n;
    end
  end

  // PORT
  // The bank select drives over a thousand output muxes, so it is kept in several copies that
  // each drive one slice of the port.
  logic [SELECT_COPIES-1:0] port_select;
  logic [RESPONSE_BITS-1:0] port_entry;

  always_ff @(posedge clk) begin
    port_select <= {SELECT_COPIES{order_bank_next[0]}};
  end

  always_comb begin
    for (int bit_index = 0; bit_index < RESPONSE_BITS; bit_index++) begin
      port_entry[bit_index] = port_select[bit_index * SELECT_COPIES / RESPONSE_BITS] ? head_entry[1][bit_index]
                                                                                      : head_entry[0][bit_index];
    end
  end
  assign rsp_data = port_entry[ROW_BITS-1:0];
  assign rsp_mask = port_entry[ROW_BITS +: SECTORS];
  assign rsp_id = port_entry[ROW_BITS + SECTORS +: ID_BITS];
  assign rsp_err = port_entry[RESPONSE_BITS-1];

  // DONE EVENTS
  // Uncorrectable words are counted and flagged, and the sector stays valid. Invalidating it
  // here would write a tag outside the tracker's op order and race with the row's pins.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= incoming_slot;
    done_first_pass <= ~incoming_replay;
    for (int half = 0; half < 2; half++) begin
      done_cor_words[half] <= incoming_valid[half] ? incoming_cor[half] : '0;
      done_unc_words[half] <= incoming_valid[half] ? incoming_unc[half] : '0;
    end
  end

  // ASSERTIONS
  order_bound: assert property (@(posedge clk) disable iff (!core_rst_n) order_count <= ORDER_BITS'(ORDER_DEPTH));
  port_matches_head: assert property (@(posedge clk) disable iff (!core_rst_n)
    rsp_valid |-> head_valid[order_bank[0]]);
  response_expected: assert property (@(posedge clk) disable iff (!core_rst_n || slices_in_reset)
    slice_rsp_valid == (response_select & ~{{HALF{reported[1]}}, {HALF{reported[0]}}}));

endmodule
