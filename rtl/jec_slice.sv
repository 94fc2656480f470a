// One slice of the cache with its memories, control, self-test and sweep.
module jec_slice
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_en,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // NEW LOOKUP BUS
  input  logic lkp_go,
  input  logic [SET_BITS-1:0] lkp_set,
  input  logic [TAG_BITS-1:0] lkp_tag,
  input  logic [SECTORS-1:0] lkp_mask,
  input  logic [ID_BITS-1:0] lkp_id,
  input  logic [SLOT_BITS-1:0] lkp_slot,

  // TRACKER BUS
  input  logic trk_go,
  input  logic [1:0] trk_op,
  input  logic [SET_BITS-1:0] trk_set,
  input  logic [TAG_BITS-1:0] trk_tag,
  input  logic [WAY_BITS-1:0] trk_way,
  input  logic [SECTORS-1:0] trk_mask,
  input  logic [SECTORS-1:0] trk_valids,
  input  logic [ID_BITS-1:0] trk_id,
  input  logic [SLOT_BITS-1:0] trk_slot,
  input  logic [ROW_BITS-1:0] fill_data,

  // RESPONSE
  output logic rsp_valid,
  output logic [ID_BITS-1:0] rsp_id,
  output logic [SECTORS-1:0] rsp_mask,
  output logic [ROW_BITS-1:0] rsp_data,
  output logic rsp_err,
  output logic [SLOT_BITS-1:0] rsp_slot,
  output logic [WORD_COUNT_BITS-1:0] rsp_cor_words,
  output logic [WORD_COUNT_BITS-1:0] rsp_unc_words,

  // REPORT
  output logic rpt_valid,
  output logic [1:0] rpt_kind,
  output logic [ID_BITS-1:0] rpt_id,
  output logic [SLOT_BITS-1:0] rpt_slot,
  output logic [SECTORS-1:0] rpt_mask,
  output logic [SET_BITS-1:0] rpt_set,
  output logic [TAG_BITS-1:0] rpt_tag,
  output logic [WAY_BITS-1:0] rpt_way,
  output logic [SECTORS-1:0] rpt_valids,
  output logic rpt_all_pinned,

  // MAINTENANCE
  input  logic sweep_start,
  input  logic bist_start,
  output logic busy,
  output logic bist_done,
  output logic bist_fail
);

  logic test_enable;
  logic slice_clk;
  logic reset_n;

  logic sweep_write;
  logic [SET_BITS-1:0] sweep_set;

  logic bist_active;
  logic bist_last;
  logic bist_command_active;
  logic bist_tag_enable;
  logic bist_data_enable;
  logic bist_write;
  logic bist_value;
  logic [7:0] bist_address;

  logic [WAYS-1:0] tag_enable;
  logic tag_write;
  logic [SET_BITS-1:0] tag_address;
  logic [TAG_WORD_BITS-1:0] tag_write_data;
  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data;

  logic state_write;
  logic [SET_BITS-1:0] state_write_set;
  logic [WAYS-1:0] state_write_pin;
  logic [WAYS-1:0] state_write_claim;
  logic [5:0] state_write_lru;
  logic state_fetch;
  logic [SET_BITS-1:0] state_fetch_set;
  logic [SETS-1:0] state_fetch_select;
  logic state_forward;
  logic [WAYS-1:0] state_forward_pin;
  logic [WAYS-1:0] state_forward_claim;
  logic [5:0] state_forward_lru;
  logic [WAYS-1:0] state_read_pin;
  logic [WAYS-1:0] state_read_claim;
  logic [5:0] state_read_lru;

  logic [SECTORS-1:0] data_enable;
  logic data_write;
  logic [WAY_BITS+SET_BITS-1:0] data_address;
  logic [2*SECTORS-1:0][SECTOR_BITS/2-1:0] data_write_data;
  logic [2*SECTORS-1:0][SECTOR_BITS/2-1:0] data_read_data;
  logic [SECTORS-1:0][SECTOR_CHECK_BITS-1:0] check_write_data;
  logic [SECTORS-1:0][SECTOR_CHECK_BITS-1:0] check_read_data;

  logic read_valid;
  logic [ID_BITS-1:0] read_id;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SECTORS-1:0] read_mask;

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // SLICE CLOCK
  assign test_enable = scan_en | test_mode;

  jec_clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (test_enable),
    .gated_clk   (slice_clk)
  );

  // RESET
  // The port reset is registered once before it fans out to the unit gates and
  // the reset flops, so the port sees a single load and the fan-out a full cycle.
  always_ff @(posedge slice_clk) begin
    reset_n <= rst_n;
  end

  // OP PIPELINE
  jec_slice_pipe u_pipe (
    .clk                 (slice_clk),
    .rst_n               (reset_n),
    .test_enable         (test_enable),
    .lkp_go              (lkp_go),
    .lkp_set             (lkp_set),
    .lkp_tag             (lkp_tag),
    .lkp_mask            (lkp_mask),
    .lkp_id              (lkp_id),
    .lkp_slot            (lkp_slot),
    .trk_go              (trk_go),
    .trk_op              (trk_op),
    .trk_set             (trk_set),
    .trk_tag             (trk_tag),
    .trk_way             (trk_way),
    .trk_mask            (trk_mask),
    .trk_valids          (trk_valids),
    .trk_id              (trk_id),
    .trk_slot            (trk_slot),
    .sweep_write         (sweep_write),
    .sweep_set           (sweep_set),
    .bist_active         (bist_command_active),
    .bist_tag_enable     (bist_tag_enable),
    .bist_data_enable    (bist_data_enable),
    .bist_write          (bist_write),
    .bist_value          (bist_value),
    .bist_address        (bist_address),
    .tag_enable          (tag_enable),
    .tag_write           (tag_write),
    .tag_address         (tag_address),
    .tag_write_data      (tag_write_data),
    .tag_read_data       (tag_read_data),
    .state_write         (state_write),
    .state_write_set     (state_write_set),
    .state_write_pin     (state_write_pin),
    .state_write_claim   (state_write_claim),
    .state_write_lru     (state_write_lru),
    .state_fetch         (state_fetch),
    .state_fetch_set     (state_fetch_set),
    .state_fetch_select  (state_fetch_select),
    .state_forward       (state_forward),
    .state_forward_pin   (state_forward_pin),
    .state_forward_claim (state_forward_claim),
    .state_forward_lru   (state_forward_lru),
    .state_read_pin      (state_read_pin),
    .state_read_claim    (state_read_claim),
    .state_read_lru      (state_read_lru),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_address        (data_address),
    .read_valid          (read_valid),
    .read_id             (read_id),
    .read_slot           (read_slot),
    .read_mask           (read_mask),
    .rpt_valid           (rpt_valid),
    .rpt_kind            (rpt_kind),
    .rpt_id              (rpt_id),
    .rpt_slot            (rpt_slot),
    .rpt_mask            (rpt_mask),
    .rpt_set             (rpt_set),
    .rpt_tag             (rpt_tag),
    .rpt_way             (rpt_way),
    .rpt_valids          (rpt_valids),
    .rpt_all_pinned      (rpt_all_pinned)
  );

  // PIN, CLAIM AND LRU
  jec_slice_state u_state (
    .clk           (slice_clk),
    .rst_n         (reset_n),
    .test_enable   (test_enable),
    .write_enable  (state_write),
    .write_set     (state_write_set),
    .write_pin     (state_write_pin),
    .write_claim   (state_write_claim),
    .write_lru     (state_write_lru),
    .fetch         (state_fetch),
    .fetch_set     (state_fetch_set),
    .fetch_select  (state_fetch_select),
    .forward       (state_forward),
    .forward_pin   (state_forward_pin),
    .forward_claim (state_forward_claim),
    .forward_lru   (state_forward_lru),
    .read_pin      (state_read_pin),
    .read_claim    (state_read_claim),
    .read_lru      (state_read_lru)
  );

  // FILL PATH
  jec_slice_fill u_fill (
    .clk              (slice_clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .trk_go           (trk_go),
    .trk_op           (trk_op),
    .trk_mask         (trk_mask),
    .fill_data        (fill_data),
    .bist_active      (bist_command_active),
    .bist_value       (bist_value),
    .data_write_data  (data_write_data),
    .check_write_data (check_write_data)
  );

  // READ PATH
  jec_slice_read u_read (
    .clk             (slice_clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .read_valid      (read_valid),
    .read_id         (read_id),
    .read_slot       (read_slot),
    .read_mask       (read_mask),
    .data_read_data  (data_read_data),
    .check_read_data (check_read_data),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_mask        (rsp_mask),
    .rsp_data        (rsp_data),
    .rsp_err         (rsp_err),
    .rsp_slot        (rsp_slot),
    .rsp_cor_words   (rsp_cor_words),
    .rsp_unc_words   (rsp_unc_words)
  );

  // MEMORY SELF-TEST
  jec_slice_bist u_bist (
    .clk             (slice_clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .bist_start      (bist_start),
    .tag_read_data   (tag_read_data),
    .data_read_data  (data_read_data),
    .check_read_data (check_read_data),
    .active          (bist_active),
    .last            (bist_last),
    .command_active  (bist_command_active),
    .tag_enable      (bist_tag_enable),
    .data_enable     (bist_data_enable),
    .write           (bist_write),
    .value           (bist_value),
    .address         (bist_address),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // SWEEP
  jec_slice_sweep u_sweep (
    .clk         (slice_clk),
    .rst_n       (reset_n),
    .sweep_start (sweep_start),
    .bist_start  (bist_start),
    .bist_active (bist_active),
    .bist_last   (bist_last),
    .sweep_write (sweep_write),
    .sweep_set   (sweep_set),
    .busy        (busy)
  );

  // TAG MEMORIES
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    jec_sram_tag u_sram (
      .clk          (slice_clk),
      .test_enable  (test_enable),
      .chip_enable  (tag_enable[way]),
      .write_enable (tag_write),
      .address      (tag_address),
      .write_data   (tag_write_data),
      .read_data    (tag_read_data[way])
    );
  end

  // DATA AND CHECK MEMORIES
  // Memory 2s of a sector holds bits 127:0, memory 2s+1 bits 255:128.
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    for (genvar half = 0; half < 2; half++) begin : g_half
      jec_sram_data u_sram (
        .clk          (slice_clk),
        .test_enable  (test_enable),
        .chip_enable  (data_enable[sector]),
        .write_enable (data_write),
        .address      (data_address),
        .write_data   (data_write_data[2*sector+half]),
        .read_data    (data_read_data[2*sector+half])
      );
    end

    jec_sram_check u_sram_check (
      .clk          (slice_clk),
      .test_enable  (test_enable),
      .chip_enable  (data_enable[sector]),
      .write_enable (data_write),
      .address      (data_address),
      .write_data   (check_write_data[sector]),
      .read_data    (check_read_data[sector])
    );
  end

  // PROTOCOL CHECK
  // Sweep and BIST own the memory ports, so no op may enter while they run.
  assert property (@(posedge slice_clk) disable iff (reset_n !== 1'b1) (lkp_go || trk_go) |-> !busy);

endmodule
