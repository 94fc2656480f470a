// Waiting slots of the fill tracker, one per lookup accepted and not yet answered.
module jec_tracker_slots
  import jec_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // RESERVATION AT ACCEPTANCE
  input  logic [WAIT_SLOTS-1:0] reserve,

  // REPORT IN STAGE B
  input  logic [WAIT_SLOTS-1:0] write,
  input  logic write_hold,
  input  logic [ID_BITS-1:0] write_id,
  input  logic [SECTORS-1:0] write_mask,
  input  logic [ROW_INDEX_BITS-1:0] write_row,
  input  logic [WAY_BITS-1:0] write_victim,
  input  logic write_replay,
  input  logic write_owe,
  input  logic write_unreserve,

  // WAKES
  input  logic hold_wake,
  input  logic [ROW_INDEX_BITS-1:0] hold_row,
  input  logic row_wake,
  input  logic [ROW_INDEX_BITS-1:0] wake_row,
  input  logic fill_wake,
  input  logic [ROW_INDEX_BITS-1:0] fill_row,
  input  logic [SECTORS-1:0] fill_valids,

  // PICKS
  input  logic [WAIT_SLOTS-1:0] owed_sent,
  input  logic [WAIT_SLOTS-1:0] replay_pick,

  // FULL HITS
  input  logic [1:0][WAIT_SLOTS-1:0] done,

  // TABLE
  output logic [WAIT_SLOTS-1:0] replay_ready,
  output logic [WAIT_SLOTS-1:0] owed,
  output logic [WAIT_SLOTS-1:0] holding,
  output logic [WAIT_SLOTS-1:0][ID_BITS-1:0] slot_id,
  output logic [WAIT_SLOTS-1:0][SECTORS-1:0] slot_mask,
  output logic [WAIT_SLOTS-1:0][ROW_INDEX_BITS-1:0] slot_row,
  output logic [WAIT_SLOTS-1:0][WAY_BITS-1:0] slot_victim,
  output logic [6:0] reserve_count,
  output logic idle
);

  logic [WAIT_SLOTS-1:0] waiting;
  logic [WAIT_SLOTS-1:0] reserved;

  for (genvar index = 0; index < WAIT_SLOTS; index++) begin : g_slot
    logic here_write;
    logic here_done;
    logic here_woken;
    logic fields_clk;
    logic [ID_BITS-1:0] stored_id;
    logic [SECTORS-1:0] stored_mask;
    logic [ROW_INDEX_BITS-1:0] stored_row;
    logic [WAY_BITS-1:0] stored_victim;

    assign here_write = write[index];
    assign here_done = done[0][index] || done[1][index];
    assign here_woken = (hold_wake && holding[index] && (stored_row == hold_row))
                     || (row_wake && waiting[index] && (stored_row == wake_row))
                     || (fill_wake && waiting[index] && (stored_row == fill_row)
                         && ((stored_mask & ~fill_valids) == '0));

    // FIELDS
    jec_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (here_write),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      stored_id <= write_id;
      stored_mask <= write_mask;
      stored_row <= write_row;
      stored_victim <= write_victim;
    end

    assign slot_id[index] = stored_id;
    assign slot_mask[index] = stored_mask;
    assign slot_row[index] = stored_row;
    assign slot_victim[index] = stored_victim;

    // FLAGS
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        waiting[index] <= 1'b0;
        holding[index] <= 1'b0;
        replay_ready[index] <= 1'b0;
        owed[index] <= 1'b0;
        reserved[index] <= 1'b0;
      end else begin
        if (here_write) begin
          waiting[index] <= !write_hold;
          holding[index] <= write_hold;
          replay_ready[index] <= write_replay;
          owed[index] <= write_owe;
        end else begin
          if (here_woken) begin
            replay_ready[index] <= 1'b1;
          end
          if (replay_pick[index]) begin
            replay_ready[index] <= 1'b0;
            waiting[index] <= 1'b0;
            holding[index] <= 1'b0;
          end
          if (owed_sent[index]) begin
            owed[index] <= 1'b0;
          end
        end
        if (reserve[index]) begin
          reserved[index] <= 1'b1;
        end else if (here_done || (here_write && write_unreserve)) begin
          reserved[index] <= 1'b0;
        end
      end
    end
  end

  // RESERVATION COUNT
  // A report and two full hits can each give back one reservation, always of distinct slots.
  // The count takes them one edge late, which only holds admission back for a cycle.
  logic [1:0] unreserve_count;
  logic [1:0] unreserve_late;

  logic [2:0] unreserved;
  logic reserving;

  assign unreserved[0] = write_unreserve && (|(write & reserved));
  assign unreserved[1] = |(done[0] & reserved);
  assign unreserved[2] = |(done[1] & reserved);
  assign reserving = |reserve;
  assign unreserve_count = 2'(unreserved[0]) + 2'(unreserved[1]) + 2'(unreserved[2]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserve_count <= '0;
      unreserve_late <= '0;
    end else begin
      unreserve_late <= unreserve_count;
      reserve_count <= reserve_count + 7'(reserving) - 7'(unreserve_late);
    end
  end

  assign idle = !(|(waiting | holding | replay_ready | owed));

  // ASSERTIONS
  reserve_free_slot: assert property (@(posedge clk) disable iff (!core_rst_n)
    (reserve & (reserved | waiting | holding)) == '0);
  report_in_flight: assert property (@(posedge clk) disable iff (!core_rst_n)
    (write & (waiting | holding | replay_ready | owed)) == '0);
  replay_after_owed: assert property (@(posedge clk) disable iff (!core_rst_n)
    (replay_pick & ~(replay_ready & ~owed)) == '0);

endmodule
