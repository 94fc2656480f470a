// Reset sweep, drain and the register-started sweep and BIST across the slices.
module jec_maint
  import jec_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic slices_in_reset,

  // REQUESTS AND DRAIN
  input  logic sweep_request,
  input  logic bist_request,
  input  logic drained,

  // SLICES
  input  logic [NUM_SLICES-1:0] slice_busy,
  input  logic [NUM_SLICES-1:0] slice_bist_done,
  input  logic [NUM_SLICES-1:0] slice_bist_fail,
  output logic [NUM_SLICES-1:0] sweep_start,
  output logic [NUM_SLICES-1:0] bist_start,
  output logic slices_awake,

  // STATE
  output logic core_open,
  output logic return_credit_grant,
  output logic [31:0] status_word
);

  typedef enum logic [2:0] {
    SETTLE,
    READY,
    DRAIN,
    WAKE,
    START,
    RUN
  } state_e;

  state_e state;
  logic run_bist;
  logic [NUM_SLICES-1:0] busy_seen;
  logic slices_finished;
  logic sweep_done;
  logic bist_done;
  logic [NUM_SLICES-1:0] bist_fail;

  // A slice has finished once its busy has been seen high and is low again.
  assign slices_finished = (&busy_seen) && !(|slice_busy);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= SETTLE;
      run_bist <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!slices_in_reset && slices_finished) begin
            state <= READY;
          end
        end
        READY: begin
          if (sweep_request || bist_request) begin
            state <= DRAIN;
            run_bist <= bist_request;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= WAKE;
          end
        end
        WAKE: begin
          state <= START;
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (slices_finished) begin
            state <= READY;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || slices_in_reset || (state == START)) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= busy_seen | slice_busy;
    end
  end

  // SLICE CONTROLS
  // The slice clocks are opened one cycle before the start pulse and stay open until the
  // slices report busy themselves. Every slice has its own copy of the start pulses.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_start <= '0;
      bist_start <= '0;
      slices_awake <= 1'b0;
      return_credit_grant <= 1'b0;
    end else begin
      sweep_start <= {NUM_SLICES{(state == WAKE) && !run_bist}};
      bist_start <= {NUM_SLICES{(state == WAKE) && run_bist}};
      slices_awake <= (state == DRAIN && drained) || (state == WAKE) || (state == START) || (state == RUN);
      return_credit_grant <= (state == SETTLE) && !slices_in_reset && slices_finished;
    end
  end

  assign core_open = state == READY;

  // STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      if ((state == SETTLE) && !slices_in_reset && slices_finished) begin
        sweep_done <= 1'b1;
      end
      if ((state == READY) && (sweep_request || bist_request)) begin
        if (bist_request) begin
          bist_done <= 1'b0;
          bist_fail <= '0;
        end else begin
          sweep_done <= 1'b0;
        end
      end
      if ((state == RUN) && slices_finished) begin
        if (run_bist) begin
          bist_done <= 1'b1;
        end else begin
          sweep_done <= 1'b1;
        end
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (slice_bist_done[slice] && slice_bist_fail[slice] && !slices_in_reset) begin
          bist_fail[slice] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    status_word = '0;
    status_word[0] = state == READY;
    status_word[1] = sweep_done;
    status_word[2] = bist_done;
    status_word[3] = (state != READY) && !slices_in_reset;
    status_word[8 +: NUM_SLICES] = bist_fail;
  end

endmodule
