// Fill request link: picks a row with sectors wanted and no transfer out, and sends one request per credit.
module jec_tracker_fetch
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  // ROWS
  input  logic [ROW_ENTRIES-1:0] send_ready,
  input  logic [ROW_ENTRIES-1:0][SET_BITS-1:0] row_set,
  input  logic [ROW_ENTRIES-1:0][TAG_BITS-1:0] row_tag,
  input  logic [ROW_ENTRIES-1:0][1:0] row_key_low,
  input  logic [ROW_ENTRIES-1:0][SECTORS-1:0] row_wanted,
  output logic [ROW_ENTRIES-1:0] send_rows,

  // FILL REQUEST LINK
  output logic frq_valid,
  output logic [KEY_BITS-1:0] frq_key,
  output logic [SECTORS-1:0] frq_mask,
  output logic [FETCH_BITS-1:0] frq_tag,
  input  logic frq_credit,

  output logic fetch_event
);

  // CREDITS
  // The pin goes straight into a register. The counter restarts with the registered rst_n,
  // so a pulse counts exactly when rst_n was high at the same edge.
  logic credit_pulse;
  logic [7:0] credits;

  always_ff @(posedge clk) begin
    credit_pulse <= frq_credit;
  end

  logic send;
  logic [ROW_INDEX_BITS-1:0] send_index;
  logic [ROW_ENTRIES-1:0] send_first;
  logic send_any;

  // Rows take turns for the credits, so a row with sectors wanted is sent before any other
  // row is sent twice.
  jec_round_robin #(
    .WIDTH      (ROW_ENTRIES),
    .INDEX_BITS (ROW_INDEX_BITS)
  ) u_send_pick (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (send_ready),
    .advance (send),
    .first   (send_first),
    .index   (send_index),
    .any     (send_any)
  );

  assign send = send_any && (credits != '0);

  assign send_rows = send ? send_first : '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_pulse) - 8'(send);
    end
  end

  // SEND PIPELINE
  logic sent;
  logic [ROW_INDEX_BITS-1:0] sent_index;
  logic [SECTORS-1:0] sent_mask;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sent_index <= send_index;
      sent_mask <= row_wanted[send_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frq_valid <= 1'b0;
    end else begin
      frq_valid <= sent && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      frq_key <= {row_tag[sent_index], row_set[sent_index], row_key_low[sent_index]};
      frq_mask <= sent_mask;
      frq_tag <= FETCH_BITS'(sent_index);
    end
  end

  assign fetch_event = frq_valid;

  // ASSERTIONS
  request_has_credit: assert property (@(posedge clk) disable iff (!core_rst_n) send |-> credits != '0);
  request_not_empty: assert property (@(posedge clk) disable iff (!core_rst_n) sent |-> sent_mask != '0);

endmodule
