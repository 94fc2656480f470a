// Top of the embedding-row cache: eight slices around the spine's ingress, tracker and collector.
module jesolo_ec
  import jec_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk,
  input  logic aresetn,

  // LOOKUP
  input  logic lkp_valid,
  output logic lkp_ready,
  input  logic [KEY_BITS-1:0] lkp_key,
  input  logic [SECTORS-1:0] lkp_mask,
  input  logic [ID_BITS-1:0] lkp_id,

  // RESPONSE
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [ROW_BITS-1:0] rsp_data,
  output logic [SECTORS-1:0] rsp_mask,
  output logic [ID_BITS-1:0] rsp_id,
  output logic rsp_err,

  // FILL REQUEST
  output logic frq_valid,
  output logic [KEY_BITS-1:0] frq_key,
  output logic [SECTORS-1:0] frq_mask,
  output logic [FETCH_BITS-1:0] frq_tag,
  input  logic frq_credit,

  // FILL RETURN
  input  logic frt_valid,
  input  logic [FETCH_BITS-1:0] frt_tag,
  input  logic [SECTORS-1:0] frt_mask,
  input  logic [ROW_BITS-1:0] frt_data,
  output logic frt_credit,

  // REGISTERS
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SLICE_BITS = (NUM_SLICES == 8) ? 3 : 2;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // RESETS
  logic core_rst_n;
  logic slices_in_reset;
  logic [NUM_SLICES-1:0] slice_rst_n;

  jec_reset #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .slices_in_reset (slices_in_reset),
    .slice_rst_n     (slice_rst_n)
  );

  // SLICE SIGNALS
  logic [NUM_SLICES-1:0] clk_en;
  logic [NUM_SLICES-1:0] new_go;
  logic [1:0][SET_BITS-1:0] new_set;
  logic [1:0][TAG_BITS-1:0] new_tag;
  logic [1:0][SECTORS-1:0] new_mask;
  logic [1:0][ID_BITS-1:0] new_id;
  logic [1:0][SLOT_BITS-1:0] new_slot;
  logic [SLOT_BITS-1:0] accepted_slot;
  logic [NUM_SLICES-1:0] trk_go;
  logic [1:0][1:0] trk_op;
  logic [1:0][SET_BITS-1:0] trk_set;
  logic [1:0][TAG_BITS-1:0] trk_tag;
  logic [1:0][WAY_BITS-1:0] trk_way;
  logic [1:0][SECTORS-1:0] trk_mask;
  logic [1:0][SECTORS-1:0] trk_valids;
  logic [1:0][ID_BITS-1:0] trk_id;
  logic [1:0][SLOT_BITS-1:0] trk_slot;
  logic trk_fill;
  logic [1:0][ROW_BITS-1:0] fill_data;

  logic [NUM_SLICES-1:0] slice_rsp_valid;
  logic [NUM_SLICES-1:0][ID_BITS-1:0] slice_rsp_id;
  logic [NUM_SLICES-1:0][SECTORS-1:0] slice_rsp_mask;
  logic [NUM_SLICES-1:0][ROW_BITS-1:0] slice_rsp_data;
  logic [NUM_SLICES-1:0] slice_rsp_err;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] slice_rsp_slot;
  logic [NUM_SLICES-1:0][WORD_COUNT_BITS-1:0] slice_rsp_cor_words;
  logic [NUM_SLICES-1:0][WORD_COUNT_BITS-1:0] slice_rsp_unc_words;

  logic [NUM_SLICES-1:0] slice_rpt_valid;
  logic [NUM_SLICES-1:0][1:0] slice_rpt_kind;
  logic [NUM_SLICES-1:0][ID_BITS-1:0] slice_rpt_id;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] slice_rpt_slot;
  logic [NUM_SLICES-1:0][SECTORS-1:0] slice_rpt_mask;
  logic [NUM_SLICES-1:0][SET_BITS-1:0] slice_rpt_set;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0] slice_rpt_tag;
  logic [NUM_SLICES-1:0][WAY_BITS-1:0] slice_rpt_way;
  logic [NUM_SLICES-1:0][SECTORS-1:0] slice_rpt_valids;
  logic [NUM_SLICES-1:0] slice_rpt_all_pinned;

  logic [NUM_SLICES-1:0] sweep_start;
  logic [NUM_SLICES-1:0] bist_start;
  logic [NUM_SLICES-1:0] slice_busy;
  logic [NUM_SLICES-1:0] slice_bist_done;
  logic [NUM_SLICES-1:0] slice_bist_fail;
  logic [NUM_SLICES-1:0] busy_seen;
  logic [NUM_SLICES-1:0] bist_done_seen;
  logic [NUM_SLICES-1:0] bist_fail_seen;

  // The slices' status outputs are registered in the spine before the top uses them.
  always_ff @(posedge clk) begin
    busy_seen <= slice_busy;
    bist_done_seen <= slice_bist_done;
    bist_fail_seen <= slice_bist_fail;
  end

  // SCAN CHAINS
  // Core chain i threads chain i of the slices in order. The flow stitches the top's own
  // flops into the chains after synthesis.
  logic [NUM_SLICES:0][SLICE_CHAINS-1:0] chain;

  assign chain[0] = scan_in[SLICE_CHAINS-1:0];
  assign scan_out[SLICE_CHAINS-1:0] = chain[NUM_SLICES];
  assign scan_out[TOP_CHAINS-1] = scan_in[TOP_CHAINS-1];

  // SLICES
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    localparam int HALF = (slice >= NUM_SLICES / 2) ? 1 : 0;

    jec_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[slice]),
      .clk_en         (clk_en[slice]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (chain[slice]),
      .scan_out       (chain[slice+1]),
      .lkp_go         (new_go[slice]),
      .lkp_set        (new_set[HALF]),
      .lkp_tag        (new_tag[HALF]),
      .lkp_mask       (new_mask[HALF]),
      .lkp_id         (new_id[HALF]),
      .lkp_slot       (new_slot[HALF]),
      .trk_go         (trk_go[slice]),
      .trk_op         (trk_op[HALF]),
      .trk_set        (trk_set[HALF]),
      .trk_tag        (trk_tag[HALF]),
      .trk_way        (trk_way[HALF]),
      .trk_mask       (trk_mask[HALF]),
      .trk_valids     (trk_valids[HALF]),
      .trk_id         (trk_id[HALF]),
      .trk_slot       (trk_slot[HALF]),
      .fill_data      (fill_data[HALF]),
      .rsp_valid      (slice_rsp_valid[slice]),
      .rsp_id         (slice_rsp_id[slice]),
      .rsp_mask       (slice_rsp_mask[slice]),
      .rsp_data       (slice_rsp_data[slice]),
      .rsp_err        (slice_rsp_err[slice]),
      .rsp_slot       (slice_rsp_slot[slice]),
      .rsp_cor_words  (slice_rsp_cor_words[slice]),
      .rsp_unc_words  (slice_rsp_unc_words[slice]),
      .rpt_valid      (slice_rpt_valid[slice]),
      .rpt_kind       (slice_rpt_kind[slice]),
      .rpt_id         (slice_rpt_id[slice]),
      .rpt_slot       (slice_rpt_slot[slice]),
      .rpt_mask       (slice_rpt_mask[slice]),
      .rpt_set        (slice_rpt_set[slice]),
      .rpt_tag        (slice_rpt_tag[slice]),
      .rpt_way        (slice_rpt_way[slice]),
      .rpt_valids     (slice_rpt_valids[slice]),
      .rpt_all_pinned (slice_rpt_all_pinned[slice]),
      .sweep_start    (sweep_start[slice]),
      .bist_start     (bist_start[slice]),
      .busy           (slice_busy[slice]),
      .bist_done      (slice_bist_done[slice]),
      .bist_fail      (slice_bist_fail[slice])
    );
  end

  // INGRESS
  logic core_open;
  logic guard_request;
  logic [6:0] reserve_count;
  logic [5:0] row_busy;
  logic [5:0] report_backlog;
  logic [1:0] done_valid;
  logic [1:0][SLOT_BITS-1:0] done_slot;
  logic [1:0] done_first_pass;
  logic [1:0][WORD_COUNT_BITS-1:0] done_cor_words;
  logic [1:0][WORD_COUNT_BITS-1:0] done_unc_words;
  logic take_west;
  logic take_east;
  logic release_west;
  logic release_east;
  logic op_valid;
  logic [1:0] op_code;
  logic [SLICE_BITS-1:0] op_slice;
  logic [SET_BITS-1:0] op_set;
  logic [TAG_BITS-1:0] op_tag;
  logic [WAY_BITS-1:0] op_way;
  logic [SECTORS-1:0] op_mask;
  logic [SECTORS-1:0] op_valids;
  logic [ID_BITS-1:0] op_id;
  logic [SLOT_BITS-1:0] op_slot;
  logic op_entered;
  logic [NUM_SLICES-1:0] report_new_select;
  logic [NUM_SLICES-1:0] report_tracker_select;
  logic [NUM_SLICES-1:0] response_select_early;
  logic [NUM_SLICES-1:0] response_replay_early;
  logic accepted;
  logic slices_awake;
  logic slices_quiet;
  logic slots_idle;
  logic banks_idle;

  jec_ingress #(
    .NUM_SLICES (NUM_SLICES),
    .SLICE_BITS (SLICE_BITS)
  ) u_ingress (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_rst_n            (core_rst_n),
    .slices_in_reset       (slices_in_reset),
    .test_enable           (test_enable),
    .lkp_valid             (lkp_valid),
    .lkp_ready             (lkp_ready),
    .lkp_key               (lkp_key),
    .lkp_mask              (lkp_mask),
    .lkp_id                (lkp_id),
    .core_open             (core_open),
    .guard_request         (guard_request),
    .reserve_count         (reserve_count),
    .row_busy              (row_busy),
    .report_backlog        (report_backlog),
    .free_valid            (done_valid),
    .free_slot             (done_slot),
    .take_west             (take_west),
    .take_east             (take_east),
    .release_west          (release_west),
    .release_east          (release_east),
    .op_valid              (op_valid),
    .op_code               (op_code),
    .op_slice              (op_slice),
    .op_set                (op_set),
    .op_tag                (op_tag),
    .op_way                (op_way),
    .op_mask               (op_mask),
    .op_valids             (op_valids),
    .op_id                 (op_id),
    .op_slot               (op_slot),
    .op_entered            (op_entered),
    .new_go                (new_go),
    .new_set               (new_set),
    .new_tag               (new_tag),
    .new_mask              (new_mask),
    .new_id                (new_id),
    .new_slot              (new_slot),
    .trk_go                (trk_go),
    .trk_op                (trk_op),
    .trk_set               (trk_set),
    .trk_tag               (trk_tag),
    .trk_way               (trk_way),
    .trk_mask              (trk_mask),
    .trk_valids            (trk_valids),
    .trk_id                (trk_id),
    .trk_slot              (trk_slot),
    .trk_fill              (trk_fill),
    .accepted_slot         (accepted_slot),
    .report_new_select     (report_new_select),
    .report_tracker_select (report_tracker_select),
    .response_select_early (response_select_early),
    .response_replay_early (response_replay_early),
    .accepted              (accepted),
    .slice_busy            (busy_seen),
    .slices_awake          (slices_awake),
    .clk_en                (clk_en),
    .slices_quiet          (slices_quiet),
    .slots_idle            (slots_idle),
    .banks_idle            (banks_idle)
  );

  // COLLECTOR
  jec_collector #(
    .NUM_SLICES (NUM_SLICES)
  ) u_collector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .slices_in_reset     (slices_in_reset),
    .test_enable         (test_enable),
    .slice_rsp_valid     (slice_rsp_valid),
    .slice_rsp_id        (slice_rsp_id),
    .slice_rsp_mask      (slice_rsp_mask),
    .slice_rsp_data      (slice_rsp_data),
    .slice_rsp_err       (slice_rsp_err),
    .slice_rsp_slot      (slice_rsp_slot),
    .slice_rsp_cor_words (slice_rsp_cor_words),
    .slice_rsp_unc_words (slice_rsp_unc_words),
    .response_select_early (response_select_early),
    .response_replay_early (response_replay_early),
    .release_west        (release_west),
    .release_east        (release_east),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_data            (rsp_data),
    .rsp_mask            (rsp_mask),
    .rsp_id              (rsp_id),
    .rsp_err             (rsp_err),
    .take_west           (take_west),
    .take_east           (take_east),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_first_pass     (done_first_pass),
    .done_cor_words      (done_cor_words),
    .done_unc_words      (done_unc_words)
  );

  // FILL TRACKER
  logic [TABLES*SECTORS-1:0] hot_masks;
  logic credit_grant;
  logic partial_event;
  logic miss_event;
  logic fetch_event;
  logic tracker_idle;

  jec_tracker #(
    .NUM_SLICES (NUM_SLICES),
    .SLICE_BITS (SLICE_BITS)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_rst_n            (core_rst_n),
    .slices_in_reset       (slices_in_reset),
    .test_enable           (test_enable),
    .rpt_valid             (slice_rpt_valid),
    .rpt_kind              (slice_rpt_kind),
    .rpt_id                (slice_rpt_id),
    .rpt_slot              (slice_rpt_slot),
    .rpt_mask              (slice_rpt_mask),
    .rpt_set               (slice_rpt_set),
    .rpt_tag               (slice_rpt_tag),
    .rpt_way               (slice_rpt_way),
    .rpt_valids            (slice_rpt_valids),
    .rpt_all_pinned        (slice_rpt_all_pinned),
    .report_new_select     (report_new_select),
    .report_tracker_select (report_tracker_select),
    .hot_masks             (hot_masks),
    .accepted              (accepted),
    .accepted_slot         (accepted_slot),
    .done_valid            (done_valid),
    .done_slot             (done_slot),
    .op_valid              (op_valid),
    .op_code               (op_code),
    .op_slice              (op_slice),
    .op_set                (op_set),
    .op_tag                (op_tag),
    .op_way                (op_way),
    .op_mask               (op_mask),
    .op_valids             (op_valids),
    .op_id                 (op_id),
    .op_slot               (op_slot),
    .op_entered            (op_entered),
    .fill_go               (trk_fill),
    .fill_data             (fill_data),
    .guard_request         (guard_request),
    .reserve_count         (reserve_count),
    .row_busy              (row_busy),
    .report_backlog        (report_backlog),
    .release_west          (release_west),
    .release_east          (release_east),
    .partial_event         (partial_event),
    .miss_event            (miss_event),
    .fetch_event           (fetch_event),
    .frq_valid             (frq_valid),
    .frq_key               (frq_key),
    .frq_mask              (frq_mask),
    .frq_tag               (frq_tag),
    .frq_credit            (frq_credit),
    .frt_valid             (frt_valid),
    .frt_tag               (frt_tag),
    .frt_mask              (frt_mask),
    .frt_data              (frt_data),
    .frt_credit            (frt_credit),
    .credit_grant          (credit_grant),
    .idle                  (tracker_idle)
  );

  // DRAIN
  // The drain state is gathered from the whole spine, so it is registered before the
  // sequencer reads it. A lookup may still be taken in the cycle after lkp_ready is seen
  // high, so the registered state counts as drained only when lkp_ready was low.
  logic drained;

  always_ff @(posedge clk) begin
    drained <= slots_idle && banks_idle && slices_quiet && tracker_idle && !lkp_ready;
  end

  // CORE CONTROL
  logic sweep_request;
  logic bist_request;
  logic [31:0] status_word;
  logic command_toggle;
  logic command_alive;
  logic [8:0] command;
  logic [6:0][31:0] counters;

  jec_core_regs u_core_regs (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_enable         (test_enable),
    .command_toggle      (command_toggle),
    .command_alive       (command_alive),
    .command             (command),
    .sweep_request       (sweep_request),
    .bist_request        (bist_request),
    .lookup_event        (accepted),
    .hit_event           (done_valid & done_first_pass),
    .partial_event       (partial_event),
    .miss_event          (miss_event),
    .fetch_event         (fetch_event),
    .corrected_words     (done_cor_words),
    .uncorrectable_words (done_unc_words),
    .counters            (counters)
  );

  jec_maint #(
    .NUM_SLICES (NUM_SLICES)
  ) u_maint (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .slices_in_reset     (slices_in_reset),
    .sweep_request       (sweep_request),
    .bist_request        (bist_request),
    .drained             (drained),
    .slice_busy          (busy_seen),
    .slice_bist_done     (bist_done_seen),
    .slice_bist_fail     (bist_fail_seen),
    .sweep_start         (sweep_start),
    .bist_start          (bist_start),
    .slices_awake        (slices_awake),
    .core_open           (core_open),
    .return_credit_grant (credit_grant),
    .status_word         (status_word)
  );

  // REGISTERS ON ACLK
  jec_axi_regs u_axi_regs (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .core_ready     (status_word[0]),
    .status_word    (status_word),
    .counters       (counters),
    .hot_masks      (hot_masks),
    .command_toggle (command_toggle),
    .command_alive  (command_alive),
    .command        (command)
  );

endmodule
