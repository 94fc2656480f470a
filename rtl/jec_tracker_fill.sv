// Fill return buffers, their credits and the fill data bus into the slices.
module jec_tracker_fill
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic test_enable,

  // FILL RETURN LINK
  input  logic frt_valid,
  input  logic [FETCH_BITS-1:0] frt_tag,
  input  logic [SECTORS-1:0] frt_mask,
  input  logic [ROW_BITS-1:0] frt_data,
  output logic frt_credit,
  input  logic credit_grant,

  // PICK
  output logic ready,
  output logic [FETCH_BITS-1:0] ready_tag,
  output logic [SECTORS-1:0] ready_mask,
  input  logic pick,

  // FILL BUS
  input  logic fill_go,
  output logic [1:0][ROW_BITS-1:0] fill_data,
  output logic idle
);

  // The FILL_BUFFERS return buffers are a back and a front buffer. The back buffer takes
  // every return straight from the pins. The front buffer drives the fill bus straight from
  // its flops and is loaded only from the back buffer, once it is empty or its FILL has been
  // taken by the slice.
  logic front_busy;
  logic back_busy;
  logic picked;
  logic arrival;
  logic move;
  logic [ROW_BITS-1:0] back_data;
  logic [FETCH_BITS-1:0] back_tag;
  logic [SECTORS-1:0] back_mask;

  assign arrival = frt_valid;
  assign move = back_busy && (!front_busy || fill_go);

  // BACK BUFFER
  logic back_clk;

  jec_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (test_enable),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_data <= frt_data;
    back_tag <= frt_tag;
    back_mask <= frt_mask;
  end

  // FRONT BUFFER
  // The front buffer's data is held once for each half of the spine, so that each copy
  // drives the fill data pins of four slices.
  logic front_clk;

  jec_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    ready_tag <= back_tag;
    ready_mask <= back_mask;
  end

  for (genvar half = 0; half < 2; half++) begin : g_front
    logic half_clk;

    jec_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (move),
      .test_enable (test_enable),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      fill_data[half] <= back_data;
    end
  end

  // STATE
  // A return that arrives while rst_n is low is dropped by the core reset one edge later.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      front_busy <= 1'b0;
      back_busy <= 1'b0;
      picked <= 1'b0;
    end else begin
      front_busy <= move || (front_busy && !fill_go);
      back_busy <= arrival || (back_busy && !move);
      if (fill_go) begin
        picked <= 1'b0;
      end else if (pick) begin
        picked <= 1'b1;
      end
    end
  end

  assign ready = front_busy && !picked;

  // RETURN CREDITS
  // One credit goes back for every FILL taken by the slice, since each frees one buffer.
  logic [1:0] credits_pending;
  logic credit_send;

  assign credit_send = credits_pending != '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits_pending <= '0;
      frt_credit <= 1'b0;
    end else begin
      credits_pending <= credits_pending + 2'(fill_go) + (credit_grant ? 2'(FILL_BUFFERS) : 2'd0) - 2'(credit_send);
      frt_credit <= credit_send && rst_n;
    end
  end

  assign idle = !front_busy && !back_busy;

  // ASSERTIONS
  return_has_buffer: assert property (@(posedge clk) disable iff (!core_rst_n)
    arrival |-> !back_busy || move);
  fill_only_picked: assert property (@(posedge clk) disable iff (!core_rst_n) fill_go |-> front_busy && picked);

endmodule
