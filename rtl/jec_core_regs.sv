// Event counters and register commands in the core clock domain.
module jec_core_regs
  import jec_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // COMMANDS FROM ACLK
  input  logic command_toggle,
  input  logic command_alive,
  input  logic [8:0] command,
  output logic sweep_request,
  output logic bist_request,

  // EVENTS
  input  logic lookup_event,
  input  logic [1:0] hit_event,
  input  logic partial_event,
  input  logic miss_event,
  input  logic fetch_event,
  input  logic [1:0][WORD_COUNT_BITS-1:0] corrected_words,
  input  logic [1:0][WORD_COUNT_BITS-1:0] uncorrectable_words,

  output logic [6:0][31:0] counters
);

  localparam int COUNTERS = 7;

  // COMMAND EVENT
  // The seen copy has no reset and follows the toggle in every cycle, so neither reset alone
  // can fake an event.
  logic toggle_seen;
  logic command_event;
  logic [COUNTERS-1:0] clear;

  always_ff @(posedge clk) begin
    toggle_seen <= command_toggle;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_event <= 1'b0;
    end else begin
      command_event <= (command_toggle != toggle_seen) && command_alive;
    end
  end

  assign bist_request = command_event && command[1];
  assign sweep_request = command_event && command[0] && !command[1];
  assign clear = command_event ? command[8:2] : '0;

  // COUNTERS
  logic [COUNTERS-1:0][5:0] increment;

  assign increment[0] = 6'(lookup_event);
  assign increment[1] = 6'(hit_event[0]) + 6'(hit_event[1]);
  assign increment[2] = 6'(partial_event);
  assign increment[3] = 6'(miss_event);
  assign increment[4] = 6'(fetch_event);
  assign increment[5] = 6'(corrected_words[0]) + 6'(corrected_words[1]);
  assign increment[6] = 6'(uncorrectable_words[0]) + 6'(uncorrectable_words[1]);

  // The increments are registered first. Each counter adds them into its low byte and
  // carries into the upper bits one edge later, and the value read includes a carry still
  // on its way, so a read never sees the two parts apart.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic [5:0] pending;
    logic [7:0] low;
    logic [23:0] high;
    logic carry;
    logic [8:0] low_sum;

    always_ff @(posedge clk) begin
      if (!core_rst_n || clear[index]) begin
        pending <= '0;
      end else begin
        pending <= increment[index];
      end
    end

    assign low_sum = 9'(low) + 9'(pending);

    jec_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((pending != '0) || carry || clear[index] || !core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || clear[index]) begin
        low <= '0;
        high <= '0;
        carry <= 1'b0;
      end else begin
        low <= low_sum[7:0];
        carry <= low_sum[8];
        high <= high + 24'(carry);
      end
    end

    assign counters[index] = {high + 24'(carry), low};
  end

endmodule
