module jec_macro_model #(
  parameter int BITS = 128,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int KIND = 1
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
  import jec_macro_counts_pkg::*;

  // Written by accesses and by the bench's corruption requests.
  /* verilator lint_off MULTIDRIVEN */
  logic [BITS-1:0] mem [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  string path;
  int slice;
  int store_generation;

  initial begin
    path = $sformatf("%m");
    slice = slice_of_path(path);
    store_generation = 0;
  end

  // STORED WORD CORRUPTION
  // Applied when requested, not at a clock edge, because the macro's clock may be gated.
  always @(store_flip_generation) begin
    while (store_generation < corruptions.size()) begin
      if (corruptions[store_generation].kind == KIND &&
          (corruptions[store_generation].slice < 0 || corruptions[store_generation].slice == slice) &&
          path_contains(path, corruptions[store_generation].scope)) begin
        mem[corruptions[store_generation].address] <= mem[corruptions[store_generation].address] ^
                                                      corruptions[store_generation].bits[BITS-1:0];
        store_flips_done++;
      end
      store_generation++;
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < DEPTH; word++) begin
          mem[word] <= 'x;
        end
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in %m", we_in, addr_in);
        rd_out <= 'x;
      end else begin
        count_access(KIND, slice, we_in);
        if (we_in) begin
          mem[addr_in] <= wd_in;
          rd_out <= mem[addr_in];
        end else begin
          rd_out <= apply_stuck_bits(KIND, slice, int'(addr_in), 128'(mem[addr_in]))[BITS-1:0] ^
                    take_read_flip(KIND, slice, path)[BITS-1:0];
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
