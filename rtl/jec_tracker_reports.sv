// Report capture from the slices and the in-order report queue of the fill tracker.
module jec_tracker_reports
  import jec_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int SLICE_BITS = 3
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic slices_in_reset,
  input  logic test_enable,

  // SLICE REPORTS
  input  logic [NUM_SLICES-1:0] rpt_valid,
  input  logic [NUM_SLICES-1:0][1:0] rpt_kind,
  input  logic [NUM_SLICES-1:0][ID_BITS-1:0] rpt_id,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] rpt_slot,
  input  logic [NUM_SLICES-1:0][SECTORS-1:0] rpt_mask,
  input  logic [NUM_SLICES-1:0][SET_BITS-1:0] rpt_set,
  input  logic [NUM_SLICES-1:0][TAG_BITS-1:0] rpt_tag,
  input  logic [NUM_SLICES-1:0][WAY_BITS-1:0] rpt_way,
  input  logic [NUM_SLICES-1:0][SECTORS-1:0] rpt_valids,
  input  logic [NUM_SLICES-1:0] rpt_all_pinned,
  input  logic [NUM_SLICES-1:0] report_new_select,
  input  logic [NUM_SLICES-1:0] report_tracker_select,

  // QUEUE HEAD
  output logic head_valid,
  output logic [SLICE_BITS-1:0] head_slice,
  output logic [1:0] head_kind,
  output logic [ID_BITS-1:0] head_id,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [SECTORS-1:0] head_mask,
  output logic [SET_BITS-1:0] head_set,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [WAY_BITS-1:0] head_way,
  output logic [SECTORS-1:0] head_valids,
  output logic head_all_pinned,

  // STATE AND EVENTS
  output logic [5:0] backlog,
  output logic release_west,
  output logic release_east,
  output logic partial_event,
  output logic miss_event
);

  localparam int WIDTH = SLICE_BITS + 2 + ID_BITS + SLOT_BITS + SECTORS + SET_BITS + TAG_BITS + WAY_BITS
                       + SECTORS + 1;
  localparam int DEPTH = REPORT_QUEUE_DEPTH;
  localparam int POINTER_BITS = 4;

  // CAPTURE
  // Reports leave the slices in op order. The op history names the slice of each bus, so
  // the capture is a plain AND-OR and the two buses never meet in one slice.
  logic [1:0][NUM_SLICES-1:0] select;
  logic [1:0] capture_next_valid;
  logic [1:0][WIDTH-1:0] capture_next;
  logic [1:0] capture_valid;
  logic [1:0][WIDTH-1:0] capture;

  assign select[0] = report_new_select;
  assign select[1] = report_tracker_select;

  always_comb begin
    for (int bus = 0; bus < 2; bus++) begin
      capture_next_valid[bus] = 1'b0;
      capture_next[bus] = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (select[bus][slice]) begin
          capture_next_valid[bus] = capture_next_valid[bus] | rpt_valid[slice];
          capture_next[bus] = capture_next[bus] | {SLICE_BITS'(slice), rpt_kind[slice], rpt_id[slice],
                                                   rpt_slot[slice], rpt_mask[slice], rpt_set[slice],
                                                   rpt_tag[slice], rpt_way[slice], rpt_valids[slice],
                                                   rpt_all_pinned[slice]};
        end
      end
    end
  end

  logic capture_clk;

  jec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (|capture_next_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= capture_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= capture_next_valid;
    end
  end

  // FIELDS OF A CAPTURED REPORT
  logic [1:0] capture_miss;
  logic [1:0] capture_east;
  logic new_partial;

  always_comb begin
    for (int bus = 0; bus < 2; bus++) begin
      capture_miss[bus] = capture_valid[bus] && (capture[bus][WIDTH-SLICE_BITS-1 -: 2] == RPT_MISS);
      capture_east[bus] = capture[bus][WIDTH-1];
    end
  end

  assign new_partial = capture[0][1 +: SECTORS] != '0;
  assign release_west = (capture_miss[0] && !capture_east[0]) || (capture_miss[1] && !capture_east[1]);
  assign release_east = (capture_miss[0] && capture_east[0]) || (capture_miss[1] && capture_east[1]);
  assign partial_event = capture_miss[0] && new_partial;
  assign miss_event = capture_miss[0] && !new_partial;

  // QUEUE
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [4:0] count;
  logic pop;
  logic [POINTER_BITS-1:0] second_pointer;

  assign pop = count != '0;
  assign second_pointer = write_pointer + POINTER_BITS'(capture_valid[0]);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic first_here;
    logic second_here;

    assign first_here = capture_valid[0] && (write_pointer == POINTER_BITS'(index));
    assign second_here = capture_valid[1] && (second_pointer == POINTER_BITS'(index));

    jec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= second_here ? capture[1] : capture[0];
    end

    assign entries[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(capture_valid[0]) + POINTER_BITS'(capture_valid[1]);
      count <= count + 5'(capture_valid[0]) + 5'(capture_valid[1]) - 5'(pop);
    end
  end

  assign backlog = 6'(count) + 6'(capture_valid[0]) + 6'(capture_valid[1]);

  // HEAD
  // The entry that is oldest after each edge is held in a register of its own, so the
  // tracker compares the head with its row table straight from flops. With at most one
  // entry left, the next head is the first report captured now. Otherwise it is the
  // entry after the present head, whose index and the queue's fill are kept in flops.
  logic [POINTER_BITS-1:0] after_pointer;
  logic few;
  logic [WIDTH-1:0] next_head;
  logic [WIDTH-1:0] head;
  logic head_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      after_pointer <= POINTER_BITS'(1);
      few <= 1'b1;
    end else begin
      after_pointer <= read_pointer + POINTER_BITS'(pop) + POINTER_BITS'(1);
      few <= count + 5'(capture_valid[0]) + 5'(capture_valid[1]) - 5'(pop) <= 5'd1;
    end
  end

  always_comb begin
    if (few) begin
      next_head = capture_valid[0] ? capture[0] : capture[1];
    end else begin
      next_head = entries[after_pointer];
    end
  end

  jec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || (|capture_valid)),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_head;
  end

  assign head_valid = pop;
  assign {head_slice, head_kind, head_id, head_slot, head_mask, head_set, head_tag, head_way, head_valids,
          head_all_pinned} = head;

  // ASSERTIONS
  report_queue_never_overflows: assert property (@(posedge clk) disable iff (!core_rst_n)
    5'(count) + 5'(capture_valid[0]) + 5'(capture_valid[1]) <= 5'(DEPTH) + 5'(pop));
  head_is_oldest: assert property (@(posedge clk) disable iff (!core_rst_n) pop |-> head == entries[read_pointer]);
  report_per_bus: assert property (@(posedge clk) disable iff (!core_rst_n || slices_in_reset)
    ((rpt_valid & ~(report_new_select | report_tracker_select)) == '0));

endmodule
