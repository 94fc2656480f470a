// One half's response bank: a head register in front of a circular buffer.
module jec_resp_bank
  import jec_pkg::*;
#(
  parameter int DEPTH = BANK_DEPTH,
  parameter int WIDTH = RESPONSE_BITS
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_enable,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_entry,
  input  logic take,
  output logic head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int BUFFER = DEPTH - 1;
  localparam int COUNT_BITS = 4;

  logic [BUFFER-1:0][WIDTH-1:0] buffer;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [BUFFER-1:0] read_pointer;
  logic [BUFFER-1:0] write_pointer;
  logic buffer_empty;
  logic head_load;
  logic buffer_write;
  logic buffer_read;
  logic full;

  // WRITE ROUTING
  // The take arrives late from the port, so each control is made for both values of it and
  // the take only selects. It reaches clock-gate enables and a few control flops, never the
  // data path.
  logic write_if_taken;
  logic write_if_kept;

  assign buffer_empty = buffer_count == '0;
  assign write_if_taken = write_valid && !buffer_empty;
  assign write_if_kept = write_valid && head_valid;
  assign buffer_write = take ? write_if_taken : write_if_kept;
  assign buffer_read = take && !buffer_empty;
  assign head_load = take ? (write_valid || !buffer_empty) : (write_valid && !head_valid);

  // HEAD
  logic head_clk;
  logic [WIDTH-1:0] buffer_head;

  always_comb begin
    buffer_head = '0;
    for (int index = 0; index < BUFFER; index++) begin
      buffer_head = buffer_head | (read_pointer[index] ? buffer[index] : '0);
    end
  end

  jec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= buffer_empty ? write_entry : buffer_head;
  end

  // BUFFER ENTRIES
  for (genvar index = 0; index < BUFFER; index++) begin : g_entry
    logic entry_clk;

    jec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_write && write_pointer[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign buffer[index] = stored;
  end

  // CONTROL
  logic [COUNT_BITS-1:0] count_if_taken;
  logic [COUNT_BITS-1:0] count_if_kept;

  assign count_if_taken = buffer_count + COUNT_BITS'(write_if_taken) - COUNT_BITS'(!buffer_empty);
  assign count_if_kept = buffer_count + COUNT_BITS'(write_if_kept);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      buffer_count <= '0;
      read_pointer <= BUFFER'(1);
      write_pointer <= BUFFER'(1);
    end else begin
      head_valid <= take ? (write_valid || !buffer_empty) : (write_valid || head_valid);
      buffer_count <= take ? count_if_taken : count_if_kept;
      if (buffer_read) begin
        read_pointer <= {read_pointer[BUFFER-2:0], read_pointer[BUFFER-1]};
      end
      if (buffer_write) begin
        write_pointer <= {write_pointer[BUFFER-2:0], write_pointer[BUFFER-1]};
      end
    end
  end

  assign full = head_valid && (buffer_count == COUNT_BITS'(BUFFER));

  // ASSERTIONS
  bank_never_overflows: assert property (@(posedge clk) disable iff (!core_rst_n)
    write_valid && full |-> take);
  take_needs_head: assert property (@(posedge clk) disable iff (!core_rst_n) take |-> head_valid);

endmodule
