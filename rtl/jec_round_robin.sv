// Rotating pick of one request bit, starting after the bit picked last.
module jec_round_robin #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] first,
  output logic [INDEX_BITS-1:0] index,
  output logic any
);

  // LAST PICK
  logic [INDEX_BITS-1:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(WIDTH - 1);
    end else if (advance && any) begin
      last <= index;
    end
  end

  // PICK
  // Requests after the last pick go first, and the lowest request wins when there are none.
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper_first;
  logic [INDEX_BITS-1:0] upper_index;
  logic upper_any;
  logic [WIDTH-1:0] lower_first;
  logic [INDEX_BITS-1:0] lower_index;

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      after_last[position] = INDEX_BITS'(position) > last;
    end
  end

  jec_first #(
    .WIDTH      (WIDTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_upper (
    .request (request & after_last),
    .first   (upper_first),
    .index   (upper_index),
    .any     (upper_any)
  );

  jec_first #(
    .WIDTH      (WIDTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_lower (
    .request (request),
    .first   (lower_first),
    .index   (lower_index),
    .any     (any)
  );

  assign first = upper_any ? upper_first : lower_first;
  assign index = upper_any ? upper_index : lower_index;

endmodule
