// Arrival order of the rows that wait for a way, with two oldest-of-set queries.
module jec_tracker_age
  import jec_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // A ROW STARTS WAITING FOR A WAY
  input  logic enter,
  input  logic [ROW_INDEX_BITS-1:0] enter_index,

  // QUERIES
  input  logic [ROW_ENTRIES-1:0] first_candidates,
  output logic [ROW_ENTRIES-1:0] first_oldest,
  input  logic [ROW_ENTRIES-1:0] second_candidates,
  output logic [ROW_ENTRIES-1:0] second_oldest
);

  // Bit (i, j) with i < j says that row i started waiting earlier row j. The relation is
  // set when a row enters and only read between rows that both still wait.
  logic [ROW_ENTRIES-1:0][ROW_ENTRIES-1:0] earlier;
  logic [ROW_ENTRIES-1:0][ROW_ENTRIES-1:0] older;

  logic matrix_clk;

  jec_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (test_enable),
    .gated_clk   (matrix_clk)
  );

  for (genvar row = 0; row < ROW_ENTRIES; row++) begin : g_row
    for (genvar column = 0; column <= row; column++) begin : g_unused
      assign earlier[row][column] = 1'b0;
    end

    for (genvar column = row + 1; column < ROW_ENTRIES; column++) begin : g_column
      logic stored;

      always_ff @(posedge matrix_clk) begin
        if (enter_index == ROW_INDEX_BITS'(column)) begin
          stored <= 1'b1;
        end else if (enter_index == ROW_INDEX_BITS'(row)) begin
          stored <= 1'b0;
        end
      end

      assign earlier[row][column] = stored;
    end
  end

  always_comb begin
    for (int row = 0; row < ROW_ENTRIES; row++) begin
      for (int column = 0; column < ROW_ENTRIES; column++) begin
        if (row < column) begin
          older[row][column] = earlier[row][column];
        end else if (row > column) begin
          older[row][column] = !earlier[column][row];
        end else begin
          older[row][column] = 1'b0;
        end
      end
    end
  end

  // OLDEST
  // A candidate is the oldest when no other candidate is older than it.
  always_comb begin
    for (int column = 0; column < ROW_ENTRIES; column++) begin
      logic [ROW_ENTRIES-1:0] older_than_column;
      for (int row = 0; row < ROW_ENTRIES; row++) begin
        older_than_column[row] = older[row][column];
      end
      first_oldest[column] = first_candidates[column] && !(|(first_candidates & older_than_column));
      second_oldest[column] = second_candidates[column] && !(|(second_candidates & older_than_column));
    end
  end

  // ASSERTIONS
  first_single: assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(first_oldest));
  second_single: assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(second_oldest));

endmodule
