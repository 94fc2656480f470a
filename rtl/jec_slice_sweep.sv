// Sweep of every set after reset, on request and after BIST, and the busy flag.
module jec_slice_sweep
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic sweep_start,
  input  logic bist_start,
  input  logic bist_active,
  input  logic bist_last,

  output logic sweep_write,
  output logic [SET_BITS-1:0] sweep_set,
  output logic busy
);

  logic active;
  logic active_next;
  logic bist_next;

  // SET COUNTER
  // The reset value starts the sweep, which writes set 0 in the first cycle
  // after reset.
  assign sweep_write = active & rst_n;
  assign active_next = sweep_start | bist_last | (active & (sweep_set != '1));
  assign bist_next = bist_start | (bist_active & ~bist_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      sweep_set <= '0;
      busy <= 1'b1;
    end else begin
      active <= active_next;
      busy <= active_next | bist_next;
      if (sweep_start | bist_last) begin
        sweep_set <= '0;
      end else if (active) begin
        sweep_set <= sweep_set + SET_BITS'(1);
      end
    end
  end

endmodule
