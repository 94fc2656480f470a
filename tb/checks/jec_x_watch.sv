// Counts and reports unknown values on the outputs that a reset must settle.
module jec_x_watch #(
  parameter int SIGNALS = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic [SIGNALS-1:0] known,
  input  var string names [SIGNALS]
);

  localparam int REPORTED = 10;

  longint edges;
  longint samples;
  int unknown [SIGNALS];
  int first_edge [SIGNALS];

  initial begin
    edges = 0;
    samples = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown[signal] = 0;
      first_edge[signal] = -1;
    end
  end

  // Each output is judged at the falling edge, after the rising edge has settled it.
  always @(negedge clk) begin
    if (enable) begin
      edges++;
      for (int signal = 0; signal < SIGNALS; signal++) begin
        samples++;
        if (known[signal] !== 1'b1) begin
          unknown[signal]++;
          if (first_edge[signal] < 0) begin
            first_edge[signal] = int'(edges);
          end
          if (unknown[signal] <= REPORTED) begin
            $display("%t: %s is unknown, %0d edges into the check", $realtime, names[signal], edges);
          end
        end
      end
    end
  end

  function automatic int failures();
    int count;
    count = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic summary();
    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("%s: %s", names[signal],
               unknown[signal] == 0 ? "known" :
               $sformatf("unknown at %0d edges, first at edge %0d", unknown[signal], first_edge[signal]));
    end
  endtask

endmodule
