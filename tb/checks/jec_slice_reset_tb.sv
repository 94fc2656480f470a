// Four-state reset check of the slice netlist: its control outputs must be known after reset.
`timescale 1ns/1ps
module jec_slice_reset_tb;
  import jec_pkg::*;

  localparam int HELD_BEFORE_CHECK = 8;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int LOOKUPS = 4;
  localparam int DRAIN_CYCLES = 100;
  localparam int SIGNALS = 16;

  // CLOCK AND INPUTS
  logic clk;
  logic rst_n;
  logic lkp_go;
  logic [SET_BITS-1:0] lkp_set;
  logic [TAG_BITS-1:0] lkp_tag;
  logic [SECTORS-1:0] lkp_mask;
  logic [ID_BITS-1:0] lkp_id;
  logic [SLOT_BITS-1:0] lkp_slot;
  logic trk_go;
  logic [1:0] trk_op;
  logic [SET_BITS-1:0] trk_set;
  logic [TAG_BITS-1:0] trk_tag;
  logic [WAY_BITS-1:0] trk_way;
  logic [SECTORS-1:0] trk_mask;
  logic [SECTORS-1:0] trk_valids;
  logic [ID_BITS-1:0] trk_id;
  logic [SLOT_BITS-1:0] trk_slot;
  logic [ROW_BITS-1:0] fill_data;

  // OUTPUTS
  logic rsp_valid;
  logic [ID_BITS-1:0] rsp_id;
  logic [SECTORS-1:0] rsp_mask;
  logic [ROW_BITS-1:0] rsp_data;
  logic rsp_err;
  logic [SLOT_BITS-1:0] rsp_slot;
  logic [WORD_COUNT_BITS-1:0] rsp_cor_words;
  logic [WORD_COUNT_BITS-1:0] rsp_unc_words;
  logic rpt_valid;
  logic [1:0] rpt_kind;
  logic [ID_BITS-1:0] rpt_id;
  logic [SLOT_BITS-1:0] rpt_slot;
  logic [SECTORS-1:0] rpt_mask;
  logic [SET_BITS-1:0] rpt_set;
  logic [TAG_BITS-1:0] rpt_tag;
  logic [WAY_BITS-1:0] rpt_way;
  logic [SECTORS-1:0] rpt_valids;
  logic rpt_all_pinned;
  logic busy;
  logic bist_done;
  logic bist_fail;

  initial begin
    clk = 1'b0;
    forever begin
      #0.357;
      clk = ~clk;
    end
  end

  jec_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .lkp_go(lkp_go),
    .lkp_set(lkp_set),
    .lkp_tag(lkp_tag),
    .lkp_mask(lkp_mask),
    .lkp_id(lkp_id),
    .lkp_slot(lkp_slot),
    .trk_go(trk_go),
    .trk_op(trk_op),
    .trk_set(trk_set),
    .trk_tag(trk_tag),
    .trk_way(trk_way),
    .trk_mask(trk_mask),
    .trk_valids(trk_valids),
    .trk_id(trk_id),
    .trk_slot(trk_slot),
    .fill_data(fill_data),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_mask(rsp_mask),
    .rsp_data(rsp_data),
    .rsp_err(rsp_err),
    .rsp_slot(rsp_slot),
    .rsp_cor_words(rsp_cor_words),
    .rsp_unc_words(rsp_unc_words),
    .rpt_valid(rpt_valid),
    .rpt_kind(rpt_kind),
    .rpt_id(rpt_id),
    .rpt_slot(rpt_slot),
    .rpt_mask(rpt_mask),
    .rpt_set(rpt_set),
    .rpt_tag(rpt_tag),
    .rpt_way(rpt_way),
    .rpt_valids(rpt_valids),
    .rpt_all_pinned(rpt_all_pinned),
    .sweep_start(1'b0),
    .bist_start(1'b0),
    .busy(busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // WATCHED OUTPUTS
  // Controls always; the fields of a report or response while it is valid.
  logic check_on;
  logic [SIGNALS-1:0] known;
  string names [SIGNALS] = '{
    "rsp_valid", "rsp_err", "rpt_valid", "rpt_all_pinned", "busy", "bist_done", "bist_fail",
    "rsp_id (valid)", "rsp_mask (valid)", "rsp_slot (valid)", "rsp_cor_words (valid)", "rsp_unc_words (valid)",
    "rpt_kind (valid)", "rpt_way (valid)", "rpt_valids (valid)", "rpt_id, rpt_slot, rpt_set (valid)"
  };

  assign known = {
    !$isunknown({rpt_id, rpt_slot, rpt_set}) || rpt_valid === 1'b0,
    !$isunknown(rpt_valids) || rpt_valid === 1'b0,
    !$isunknown(rpt_way) || rpt_valid === 1'b0,
    !$isunknown(rpt_kind) || rpt_valid === 1'b0,
    !$isunknown(rsp_unc_words) || rsp_valid === 1'b0,
    !$isunknown(rsp_cor_words) || rsp_valid === 1'b0,
    !$isunknown(rsp_slot) || rsp_valid === 1'b0,
    !$isunknown(rsp_mask) || rsp_valid === 1'b0,
    !$isunknown(rsp_id) || rsp_valid === 1'b0,
    !$isunknown(bist_fail),
    !$isunknown(bist_done),
    !$isunknown(busy),
    !$isunknown(rpt_all_pinned),
    !$isunknown(rpt_valid),
    !$isunknown(rsp_err),
    !$isunknown(rsp_valid)
  };

  jec_x_watch #(
    .SIGNALS(SIGNALS)
  ) u_watch (
    .clk(clk),
    .enable(check_on),
    .known(known),
    .names(names)
  );

  // ACTIVITY SEEN
  int responses;
  int reports;
  logic [WAY_BITS-1:0] victim_way;
  bit victim_seen;

  always @(negedge clk) begin
    if (check_on && rpt_valid === 1'b1) begin
      reports++;
      if (rpt_kind === RPT_MISS && !victim_seen) begin
        victim_way = rpt_way;
        victim_seen = 1'b1;
      end
    end
    if (check_on && rsp_valid === 1'b1) begin
      responses++;
    end
  end

  // OPS
  // Inputs change at the falling edge. Each op is one cycle on its bus.
  task automatic idle_inputs();
    lkp_go = 1'b0;
    trk_go = 1'b0;
  endtask

  task automatic lookup(input logic [SET_BITS-1:0] set, input logic [TAG_BITS-1:0] tag,
                        input logic [SECTORS-1:0] mask, input logic [ID_BITS-1:0] id);
    @(negedge clk);
    lkp_go = 1'b1;
    lkp_set = set;
    lkp_tag = tag;
    lkp_mask = mask;
    lkp_id = id;
    lkp_slot = SLOT_BITS'(id);
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic tracker_op(input logic [1:0] op, input logic [SET_BITS-1:0] set, input logic [TAG_BITS-1:0] tag,
                            input logic [WAY_BITS-1:0] way, input logic [SECTORS-1:0] mask);
    @(negedge clk);
    trk_go = 1'b1;
    trk_op = op;
    trk_set = set;
    trk_tag = tag;
    trk_way = way;
    trk_mask = mask;
    trk_valids = mask;
    trk_id = '0;
    trk_slot = '0;
    fill_data = {32{32'h5A5A_0F0F}};
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 10);
    rst_n = 1'b0;
    check_on = 1'b0;
    responses = 0;
    reports = 0;
    victim_seen = 1'b0;
    idle_inputs();
    lkp_set = '0;
    lkp_tag = '0;
    lkp_mask = '0;
    lkp_id = '0;
    lkp_slot = '0;
    trk_op = '0;
    trk_set = '0;
    trk_tag = '0;
    trk_way = '0;
    trk_mask = '0;
    trk_valids = '0;
    trk_id = '0;
    trk_slot = '0;
    fill_data = '0;

    wait_cycles(HELD_BEFORE_CHECK);
    check_on = 1'b1;
    wait_cycles(RESET_CYCLES - HELD_BEFORE_CHECK);
    rst_n = 1'b1;

    // Sweep after reset, then idle.
    wait_cycles(IDLE_CYCLES);
    if (busy !== 1'b0) begin
      $error("busy still %b %0d cycles after reset", busy, IDLE_CYCLES);
    end

    // A miss, its fill, a hit on the filled row, its unpin, and misses to other sets.
    lookup(6'd5, 24'h00_ABCD, 4'b0011, 8'd1);
    wait_cycles(10);
    if (!victim_seen) begin
      $error("no report of the first miss");
      victim_way = '0;
    end
    tracker_op(OP_FILL, 6'd5, 24'h00_ABCD, victim_way, 4'b0011);
    wait_cycles(10);
    lookup(6'd5, 24'h00_ABCD, 4'b0001, 8'd2);
    wait_cycles(10);
    tracker_op(OP_UNPIN, 6'd5, 24'h00_ABCD, victim_way, 4'b0000);
    for (int index = 0; index < LOOKUPS; index++) begin
      lookup(6'(index * 9), 24'h10_0000 + 24'(index), 4'b1111, 8'(index + 3));
    end
    wait_cycles(DRAIN_CYCLES);

    // SUMMARY
    u_watch.summary();
    $display("%0d reports and %0d responses seen, %0d edges checked", reports, responses, u_watch.edges);
    if (u_watch.failures() != 0) begin
      $error("RESET X FAIL: %0d of %0d watched outputs unknown", u_watch.failures(), SIGNALS);
    end else if (reports < LOOKUPS + 3 || responses < 1) begin
      $error("RESET X FAIL: the slice answered too little (%0d reports, %0d responses)", reports, responses);
    end else begin
      $display("RESET X PASS: %0d outputs known over %0d edges, from %0d edges into reset", SIGNALS,
               u_watch.edges, HELD_BEFORE_CHECK);
    end
    $finish;
  end

endmodule
