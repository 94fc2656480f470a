// Pin, claim and LRU flops of every set, one write port and a forwarding read port.
module jec_slice_state
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [WAYS-1:0] write_pin,
  input  logic [WAYS-1:0] write_claim,
  input  logic [5:0] write_lru,

  input  logic fetch,
  input  logic [SET_BITS-1:0] fetch_set,
  input  logic [SETS-1:0] fetch_select,
  input  logic forward,
  input  logic [WAYS-1:0] forward_pin,
  input  logic [WAYS-1:0] forward_claim,
  input  logic [5:0] forward_lru,
  output logic [WAYS-1:0] read_pin,
  output logic [WAYS-1:0] read_claim,
  output logic [5:0] read_lru
);

  logic [SETS-1:0][WAYS-1:0] pin;
  logic [SETS-1:0][WAYS-1:0] claim;
  logic [SETS-1:0][5:0] lru;
  logic fetch_forward;
  logic [WAYS-1:0] selected_pin;
  logic [WAYS-1:0] selected_claim;
  logic [5:0] selected_lru;
  logic fetched_clk;
  logic [WAYS-1:0] fetched_pin;
  logic [WAYS-1:0] fetched_claim;
  logic [5:0] fetched_lru;

  // STORAGE
  // No reset: the sweep that follows every reset clears each set.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic set_clk;
    logic [WAYS-1:0] set_pin;
    logic [WAYS-1:0] set_claim;
    logic [5:0] set_lru;

    jec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable & (write_set == SET_BITS'(set))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_pin <= write_pin;
      set_claim <= write_claim;
      set_lru <= write_lru;
    end

    assign pin[set] = set_pin;
    assign claim[set] = set_claim;
    assign lru[set] = set_lru;
  end

  // EARLY FETCH
  // The set is fetched a cycle ahead of the compare, so the wide select stays
  // out of the compare cycle. The select is one-hot and registered with the
  // op, to keep the set bits' fan-out off this path. A write in the fetch
  // cycle is taken in place of the stored value.
  always_comb begin
    selected_pin = '0;
    selected_claim = '0;
    selected_lru = '0;
    for (int set = 0; set < SETS; set++) begin
      selected_pin = selected_pin | (pin[set] & {WAYS{fetch_select[set]}});
      selected_claim = selected_claim | (claim[set] & {WAYS{fetch_select[set]}});
      selected_lru = selected_lru | (lru[set] & {6{fetch_select[set]}});
    end
  end

  assign fetch_forward = write_enable & (write_set == fetch_set);

  jec_clock_gate u_gate_fetched (
    .clk         (clk),
    .enable      (fetch | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    if (fetch_forward) begin
      fetched_pin <= write_pin;
      fetched_claim <= write_claim;
      fetched_lru <= write_lru;
    end else begin
      fetched_pin <= selected_pin;
      fetched_claim <= selected_claim;
      fetched_lru <= selected_lru;
    end
  end

  // READ WITH FORWARDING
  // The op one ahead writes its set at the end of the compare cycle. When it
  // is the same set, its next state is read in place of the fetched one.
  always_comb begin
    if (forward) begin
      read_pin = forward_pin;
      read_claim = forward_claim;
      read_lru = forward_lru;
    end else begin
      read_pin = fetched_pin;
      read_claim = fetched_claim;
      read_lru = fetched_lru;
    end
  end

endmodule
