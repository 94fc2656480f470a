// Registered copies of the core reset for the top and for every slice.
module jec_reset
  import jec_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic slices_in_reset,
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic [3:0] hold_count;
  logic hold_done;

  // TOP COPY
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // SLICE HOLD
  // The slices see at least RESET_HOLD_CYCLES low cycles, whatever the length of the rst_n pulse.
  assign hold_done = hold_count == 4'(RESET_HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // SLICE COPIES
  // The slices register their reset once more, so an op already in a slice can still report
  // or respond in the first cycle of the top's reset. The top's selects are cleared by then,
  // so such outputs are not taken.
  always_ff @(posedge clk) begin
    slices_in_reset <= !(rst_n && hold_done);
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= rst_n && hold_done;
    end
  end

endmodule
