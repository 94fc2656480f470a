// March C- self-test of the slice's sixteen memories, run in parallel at speed.
module jec_slice_bist
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic bist_start,
  input  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data,
  input  logic [2*SECTORS-1:0][SECTOR_BITS/2-1:0] data_read_data,
  input  logic [SECTORS-1:0][SECTOR_CHECK_BITS-1:0] check_read_data,

  output logic active,
  output logic last,
  output logic command_active,
  output logic tag_enable,
  output logic data_enable,
  output logic write,
  output logic value,
  output logic [7:0] address,
  output logic bist_done,
  output logic bist_fail
);

  localparam int ELEMENT_BITS = 3;
  localparam logic [ELEMENT_BITS-1:0] WRITE_ZERO = 3'd0;
  localparam logic [ELEMENT_BITS-1:0] UP_ZERO_ONE = 3'd1;
  localparam logic [ELEMENT_BITS-1:0] UP_ONE_ZERO = 3'd2;
  localparam logic [ELEMENT_BITS-1:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [ELEMENT_BITS-1:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [ELEMENT_BITS-1:0] READ_ZERO = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic [ELEMENT_BITS-1:0] element;
  logic [7:0] step_count;
  logic [7:0] step_address;
  logic descending;
  logic second_step;
  logic draining;
  logic [1:0] drain_count;
  logic issuing;
  logic paired;
  logic element_end;
  logic step_write;
  logic step_value;
  logic read_pending;
  logic tag_read_pending;
  logic expected;
  logic reduced_pending;
  logic reduced_tag_pending;
  logic reduced_expected;
  logic [3*SECTORS+WAYS-1:0] any_one;
  logic [3*SECTORS+WAYS-1:0] any_zero;
  logic [3*SECTORS+WAYS-1:0] any_one_reduced;
  logic [3*SECTORS+WAYS-1:0] any_zero_reduced;
  logic [3*SECTORS+WAYS-1:0] checked;
  logic mismatch;
  logic sequencer_clk;

  // STEP OF THIS CYCLE
  // The step count always rises; descending elements walk the addresses by
  // its complement.
  assign issuing = active & ~draining;
  assign step_address = step_count ^ {8{descending}};
  assign paired = (element != WRITE_ZERO) & (element != READ_ZERO);
  assign step_write = (element == WRITE_ZERO) | (paired & second_step);
  assign step_value = step_write ? ((element == UP_ZERO_ONE) | (element == DOWN_ZERO_ONE))
                                 : ((element == UP_ONE_ZERO) | (element == DOWN_ONE_ZERO));
  assign element_end = (step_count == 8'hFF) & (~paired | second_step);
  assign last = draining & (drain_count == 2'd0);

  // SEQUENCER
  jec_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (active | bist_start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= WRITE_ZERO;
      descending <= 1'b0;
      second_step <= 1'b0;
      step_count <= 8'd0;
    end else if (bist_start) begin
      active <= 1'b1;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= WRITE_ZERO;
      descending <= 1'b0;
      second_step <= 1'b0;
      step_count <= 8'd0;
    end else if (draining) begin
      drain_count <= drain_count - 2'd1;
      if (last) begin
        active <= 1'b0;
        draining <= 1'b0;
      end
    end else if (paired & ~second_step) begin
      second_step <= 1'b1;
    end else if (element_end) begin
      second_step <= 1'b0;
      step_count <= 8'd0;
      if (element == READ_ZERO) begin
        draining <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end else begin
        element <= element + 3'd1;
        descending <= (element == UP_ONE_ZERO) | (element == DOWN_ZERO_ONE);
      end
    end else begin
      second_step <= 1'b0;
      step_count <= step_count + 8'd1;
    end
  end

  // COMMAND REGISTER
  // Each step is registered before it drives the memories, so the wide write
  // data selects and the memory pins see flop outputs only.
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      tag_enable <= 1'b0;
      data_enable <= 1'b0;
      write <= 1'b0;
    end else begin
      command_active <= active & ~last;
      tag_enable <= issuing & (step_address[7:SET_BITS] == '0);
      data_enable <= issuing;
      write <= issuing & step_write;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    value <= step_value;
    address <= step_address;
  end

  // READ CHECK
  // Read data is checked against a solid background in two steps: each
  // memory's word is reduced to any-one and any-zero flags in the cycle after
  // the read, and the flags are compared with the background in the next.
  for (genvar memory = 0; memory < 2*SECTORS; memory++) begin : g_data_reduce
    assign any_one[memory] = |data_read_data[memory];
    assign any_zero[memory] = ~&data_read_data[memory];
  end

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_check_reduce
    assign any_one[2*SECTORS+sector] = |check_read_data[sector];
    assign any_zero[2*SECTORS+sector] = ~&check_read_data[sector];
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_tag_reduce
    assign any_one[3*SECTORS+way] = |tag_read_data[way];
    assign any_zero[3*SECTORS+way] = ~&tag_read_data[way];
  end

  assign checked = {{WAYS{reduced_tag_pending}}, {3*SECTORS{reduced_pending}}};

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      tag_read_pending <= 1'b0;
      expected <= 1'b0;
      reduced_pending <= 1'b0;
      reduced_tag_pending <= 1'b0;
      reduced_expected <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      read_pending <= data_enable & ~write;
      tag_read_pending <= tag_enable & ~write;
      expected <= value;
      reduced_pending <= read_pending;
      reduced_tag_pending <= tag_read_pending;
      reduced_expected <= expected;
      mismatch <= |(checked & (reduced_expected ? any_zero_reduced : any_one_reduced));
    end
  end

  always_ff @(posedge sequencer_clk) begin
    any_one_reduced <= any_one;
    any_zero_reduced <= any_zero;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= last;
      if (bist_start) begin
        bist_fail <= 1'b0;
      end else if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
