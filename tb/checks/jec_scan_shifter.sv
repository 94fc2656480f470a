// Shifts a pattern through every scan chain and compares each bit that comes out.
module jec_scan_shifter
  import jec_scan_chains_pkg::*;
(
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // PATTERN
  // 0011 repeated past the longest chain, then a tail that differs by chain,
  // so that a chain one or more flops off its traced length fails.
  localparam int HEAD = 4 * (LONGEST / 4 + 2);
  localparam int TAIL = 64;
  localparam int PATTERN = HEAD + TAIL;
  localparam int REPORTED = 8;

  logic pattern [CHAINS][PATTERN];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int total_compared;
  int total_mismatches;
  bit [31:0] tail_state;

  function automatic bit [31:0] next_tail(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    tail_state = 32'h2545_f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < HEAD; position++) begin
        pattern[chain][position] = (position % 4) >= 2;
      end
      for (int position = HEAD; position < PATTERN; position++) begin
        tail_state = next_tail(tail_state);
        pattern[chain][position] = tail_state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge; after rising edge k the output shows
  // the bit that entered at edge k - length + 1, inverted where the chain
  // inverts.
  initial begin
    scan_in = '0;
    @(negedge clk);
    for (int shift = 0; shift < PATTERN + LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (shift < PATTERN) ? pattern[chain][shift] : 1'b0;
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;

        position = shift - LENGTH[chain] + 1;
        if (position < 0 || position >= PATTERN) begin
          continue;
        end
        expected = pattern[chain][position] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED) begin
            $display("chain %0d: bit %0d of the pattern came out as %b after %0d shifts, expected %b",
                     chain, position, scan_out[chain], shift + 1, expected);
          end
        end
      end
    end

    // SUMMARY
    total_compared = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERT[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain]);
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches != 0 || total_compared != CHAINS * PATTERN) begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong, %0d of %0d compared", total_mismatches, total_compared,
             total_compared, CHAINS * PATTERN);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, pattern of %0d bits, longest chain %0d, %0d bits compared",
               CHAINS, PATTERN, LONGEST, total_compared);
    end
    $finish;
  end

endmodule
