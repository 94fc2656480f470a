// Lowest set bit of a request vector, as a one-hot vector and an index, through a prefix tree.
module jec_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic [INDEX_BITS-1:0] index,
  output logic any
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 1;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // PREFIX OR
  // Level l holds, for every bit, the OR of the request bits up to 2**l places below it.
  logic [LEVELS:0][WIDTH-1:0] below;

  assign below[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= (1 << level)) begin : g_reach
        assign below[level+1][position] = below[level][position] | below[level][position - (1 << level)];
      end else begin : g_edge
        assign below[level+1][position] = below[level][position];
      end
    end
  end

  assign first = request & ~below[LEVELS];
  assign any = |request;

  // INDEX
  for (genvar bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin : g_index
    logic [WIDTH-1:0] with_bit;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      assign with_bit[position] = ((position >> bit_index) & 1) == 1;
    end

    assign index[bit_index] = |(first & with_bit);
  end

endmodule
