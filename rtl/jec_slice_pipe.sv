// Op pipeline of the slice, from the op registers to the report and the read request.
module jec_slice_pipe
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // OP BUSES
  input  logic lkp_go,
  input  logic [SET_BITS-1:0] lkp_set,
  input  logic [TAG_BITS-1:0] lkp_tag,
  input  logic [SECTORS-1:0] lkp_mask,
  input  logic [ID_BITS-1:0] lkp_id,
  input  logic [SLOT_BITS-1:0] lkp_slot,
  input  logic trk_go,
  input  logic [1:0] trk_op,
  input  logic [SET_BITS-1:0] trk_set,
  input  logic [TAG_BITS-1:0] trk_tag,
  input  logic [WAY_BITS-1:0] trk_way,
  input  logic [SECTORS-1:0] trk_mask,
  input  logic [SECTORS-1:0] trk_valids,
  input  logic [ID_BITS-1:0] trk_id,
  input  logic [SLOT_BITS-1:0] trk_slot,

  // MAINTENANCE
  input  logic sweep_write,
  input  logic [SET_BITS-1:0] sweep_set,
  input  logic bist_active,
  input  logic bist_tag_enable,
  input  logic bist_data_enable,
  input  logic bist_write,
  input  logic bist_value,
  input  logic [7:0] bist_address,

  // TAG MEMORIES
  output logic [WAYS-1:0] tag_enable,
  output logic tag_write,
  output logic [SET_BITS-1:0] tag_address,
  output logic [TAG_WORD_BITS-1:0] tag_write_data,
  input  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data,

  // PIN, CLAIM AND LRU STATE
  output logic state_write,
  output logic [SET_BITS-1:0] state_write_set,
  output logic [WAYS-1:0] state_write_pin,
  output logic [WAYS-1:0] state_write_claim,
  output logic [5:0] state_write_lru,
  output logic state_fetch,
  output logic [SET_BITS-1:0] state_fetch_set,
  output logic [SETS-1:0] state_fetch_select,
  output logic state_forward,
  output logic [WAYS-1:0] state_forward_pin,
  output logic [WAYS-1:0] state_forward_claim,
  output logic [5:0] state_forward_lru,
  input  logic [WAYS-1:0] state_read_pin,
  input  logic [WAYS-1:0] state_read_claim,
  input  logic [5:0] state_read_lru,

  // DATA AND CHECK MEMORIES
  output logic [SECTORS-1:0] data_enable,
  output logic data_write,
  output logic [WAY_BITS+SET_BITS-1:0] data_address,

  // READ REQUEST
  output logic read_valid,
  output logic [ID_BITS-1:0] read_id,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [SECTORS-1:0] read_mask,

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
  output logic rpt_all_pinned
);

  // Stage names follow the edge that loads them: op (1), tag (2), outcome (3).
  logic op_valid;
  logic op_from_lookup;
  logic [TAG_BITS-1:0] new_lookup_tag;
  logic [SECTORS-1:0] new_lookup_mask;
  logic [ID_BITS-1:0] new_lookup_id;
  logic [SLOT_BITS-1:0] new_lookup_slot;
  logic [1:0] tracker_op;
  logic [TAG_BITS-1:0] tracker_tag;
  logic [WAY_BITS-1:0] tracker_way;
  logic [SECTORS-1:0] tracker_mask;
  logic [SECTORS-1:0] tracker_valids;
  logic [ID_BITS-1:0] tracker_id;
  logic [SLOT_BITS-1:0] tracker_slot;
  logic [1:0] op_kind;
  logic [SET_BITS-1:0] op_set;
  logic [SET_BITS-1:0] op_set_next;
  logic [SETS-1:0] op_set_select;
  logic [TAG_BITS-1:0] op_tag;
  logic [SECTORS-1:0] op_mask;
  logic [ID_BITS-1:0] op_id;
  logic [SLOT_BITS-1:0] op_slot;
  logic op_lookup;
  logic op_fill;
  logic op_release;

  logic tag_valid;
  logic [1:0] tag_kind;
  logic [SET_BITS-1:0] tag_set;
  logic [TAG_BITS-1:0] tag_tag;
  logic [SECTORS-1:0] tag_mask;
  logic [ID_BITS-1:0] tag_id;
  logic [SLOT_BITS-1:0] tag_slot;
  logic [WAY_BITS-1:0] tag_way;
  logic tag_lookup;
  logic tag_same_set;

  logic [WAYS-1:0] compare_hit;
  logic compare_full_hit;
  logic [WAYS-1:0] compare_victim;
  logic [WAYS-1:0][SECTORS-1:0] compare_valids;

  logic outcome_valid;
  logic outcome_miss;
  logic outcome_lookup;
  logic outcome_fill;
  logic outcome_release;
  logic [SET_BITS-1:0] outcome_set;
  logic [TAG_BITS-1:0] outcome_tag;
  logic [SECTORS-1:0] outcome_mask;
  logic [ID_BITS-1:0] outcome_id;
  logic [SLOT_BITS-1:0] outcome_slot;
  logic [WAY_BITS-1:0] outcome_way;
  logic [WAYS-1:0] outcome_hit;
  logic outcome_any_hit;
  logic outcome_full_hit;
  logic [WAYS-1:0] outcome_victim;
  logic [WAYS-1:0][SECTORS-1:0] outcome_valids;
  logic [WAYS-1:0] outcome_pin;
  logic [WAYS-1:0] outcome_claim;
  logic [5:0] outcome_lru;

  logic outcome_read;
  logic outcome_report;
  logic [WAYS-1:0] tag_way_select;
  logic [WAYS-1:0] outcome_pin_clear;
  logic [WAYS-1:0] outcome_claim_clear;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] victim_way;
  logic [SECTORS-1:0] hit_valids;
  logic [WAYS-1:0] pin_set;
  logic [WAYS-1:0] claim_set;
  logic [WAYS-1:0] touched;
  logic [WAYS-1:0] next_pin;
  logic [WAYS-1:0] next_claim;
  logic [5:0] next_lru;

  logic new_lookup_clk;
  logic tracker_clk;
  logic set_clk;
  logic tag_clk;
  logic outcome_clk;
  logic read_clk;
  logic report_clk;

  // OP REGISTERS (EDGE 1)
  // Each bus has its own register, so the ports see a flop and no select. The
  // set alone is selected ahead of its register, because it addresses the tag
  // memories and the pin, claim and LRU fetch in the next cycle. The two buses
  // never carry an op for this slice in the same cycle.
  jec_clock_gate u_gate_new_lookup (
    .clk         (clk),
    .enable      (lkp_go | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (new_lookup_clk)
  );

  jec_clock_gate u_gate_tracker (
    .clk         (clk),
    .enable      (trk_go | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (tracker_clk)
  );

  jec_clock_gate u_gate_set (
    .clk         (clk),
    .enable      (lkp_go | trk_go | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_from_lookup <= 1'b0;
    end else begin
      op_valid <= lkp_go | trk_go;
      op_from_lookup <= lkp_go;
    end
  end

  assign op_set_next = lkp_go ? lkp_set : trk_set;

  always_ff @(posedge set_clk) begin
    op_set <= op_set_next;
    for (int set = 0; set < SETS; set++) begin
      op_set_select[set] <= (op_set_next == SET_BITS'(set));
    end
  end

  always_ff @(posedge new_lookup_clk) begin
    new_lookup_tag <= lkp_tag;
    new_lookup_mask <= lkp_mask;
    new_lookup_id <= lkp_id;
    new_lookup_slot <= lkp_slot;
  end

  always_ff @(posedge tracker_clk) begin
    tracker_op <= trk_op;
    tracker_tag <= trk_tag;
    tracker_way <= trk_way;
    tracker_mask <= trk_mask;
    tracker_valids <= trk_valids;
    tracker_id <= trk_id;
    tracker_slot <= trk_slot;
  end

  // The selects are written as AND-OR, so that an unknown select gives an
  // unknown field in simulation as it does in gates.
  assign op_kind = (OP_LOOKUP & {2{op_from_lookup}}) | (tracker_op & {2{~op_from_lookup}});
  assign op_tag = (new_lookup_tag & {TAG_BITS{op_from_lookup}}) | (tracker_tag & {TAG_BITS{~op_from_lookup}});
  assign op_mask = (new_lookup_mask & {SECTORS{op_from_lookup}}) | (tracker_mask & {SECTORS{~op_from_lookup}});
  assign op_id = (new_lookup_id & {ID_BITS{op_from_lookup}}) | (tracker_id & {ID_BITS{~op_from_lookup}});
  assign op_slot = (new_lookup_slot & {SLOT_BITS{op_from_lookup}}) | (tracker_slot & {SLOT_BITS{~op_from_lookup}});

  // TAG ACCESS (EDGE 2)
  // A lookup reads all four ways, a fill or release writes its own way, an
  // unpin touches no memory. Sweep and BIST own the memories while they run.
  assign op_lookup = op_valid & (op_kind == OP_LOOKUP);
  assign op_fill = op_valid & (op_kind == OP_FILL);
  assign op_release = op_valid & (op_kind == OP_RELEASE);

  for (genvar way = 0; way < WAYS; way++) begin : g_tag_enable
    assign tag_enable[way] = op_lookup | ((op_fill | op_release) & (tracker_way == WAY_BITS'(way))) | sweep_write | bist_tag_enable;
  end

  assign tag_write = op_fill | op_release | sweep_write | (bist_tag_enable & bist_write);

  always_comb begin
    if (bist_active) begin
      tag_address = bist_address[SET_BITS-1:0];
      tag_write_data = {TAG_WORD_BITS{bist_value}};
    end else if (sweep_write) begin
      tag_address = sweep_set;
      tag_write_data = '0;
    end else begin
      tag_address = op_set;
      tag_write_data = op_fill ? {tracker_valids, tracker_tag} : '0;
    end
  end

  // TAG STAGE REGISTER (EDGE 2)
  jec_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (op_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_lookup <= 1'b0;
    end else begin
      tag_valid <= op_valid;
      tag_lookup <= op_lookup;
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_kind <= op_kind;
    tag_set <= op_set;
    tag_tag <= op_tag;
    tag_mask <= op_mask;
    tag_id <= op_id;
    tag_slot <= op_slot;
    tag_way <= tracker_way;
    tag_same_set <= tag_valid & (tag_set == op_set);
  end

  // COMPARE
  // Pin, claim and LRU of the set are fetched in the op cycle. The op one
  // ahead is known to share the set from the edge before the compare, so its
  // next state replaces the fetched one without a compare in this cycle.
  assign state_fetch = op_valid;
  assign state_fetch_set = op_set;
  assign state_fetch_select = op_set_select;
  assign state_forward = tag_same_set;
  assign state_forward_pin = next_pin;
  assign state_forward_claim = next_claim;
  assign state_forward_lru = next_lru;

  jec_slice_compare u_compare (
    .lookup       (tag_lookup),
    .tag          (tag_tag),
    .mask         (tag_mask),
    .tag_words    (tag_read_data),
    .pin          (state_read_pin),
    .claim        (state_read_claim),
    .lru          (state_read_lru),
    .hit          (compare_hit),
    .full_hit     (compare_full_hit),
    .victim       (compare_victim),
    .valids       (compare_valids)
  );

  // OUTCOME REGISTER (EDGE 3)
  // Hit and full hit are qualified with the lookup inside the compare. For
  // other ops the victim is loaded but never used. The flags that a marker
  // clears are decoded here, ahead of the next-state logic.
  for (genvar way = 0; way < WAYS; way++) begin : g_tag_way
    assign tag_way_select[way] = (tag_way == WAY_BITS'(way));
  end

  jec_clock_gate u_gate_outcome (
    .clk         (clk),
    .enable      (tag_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (outcome_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_miss <= 1'b0;
      outcome_full_hit <= 1'b0;
      outcome_lookup <= 1'b0;
      outcome_fill <= 1'b0;
      outcome_release <= 1'b0;
    end else begin
      outcome_valid <= tag_valid;
      outcome_miss <= tag_lookup & ~|compare_hit;
      outcome_full_hit <= compare_full_hit;
      outcome_lookup <= tag_lookup;
      outcome_fill <= tag_valid & (tag_kind == OP_FILL);
      outcome_release <= tag_valid & (tag_kind == OP_RELEASE);
    end
  end

  always_ff @(posedge outcome_clk) begin
    outcome_set <= tag_set;
    outcome_tag <= tag_tag;
    outcome_mask <= tag_mask;
    outcome_id <= tag_id;
    outcome_slot <= tag_slot;
    outcome_way <= tag_way;
    outcome_hit <= compare_hit;
    outcome_any_hit <= |compare_hit;
    outcome_victim <= compare_victim;
    outcome_valids <= compare_valids;
    outcome_pin_clear <= tag_way_select & {WAYS{(tag_kind == OP_RELEASE) | (tag_kind == OP_UNPIN)}};
    outcome_claim_clear <= tag_way_select & {WAYS{(tag_kind == OP_FILL) | (tag_kind == OP_RELEASE)}};
    outcome_pin <= state_read_pin;
    outcome_claim <= state_read_claim;
    outcome_lru <= state_read_lru;
  end

  // OUTCOME DECODE
  assign outcome_read = outcome_full_hit;
  assign outcome_report = outcome_valid & ~outcome_read;

  assign hit_way = {outcome_hit[3] | outcome_hit[2], outcome_hit[3] | outcome_hit[1]};
  assign victim_way = {outcome_victim[3] | outcome_victim[2], outcome_victim[3] | outcome_victim[1]};

  always_comb begin
    hit_valids = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_valids = hit_valids | (outcome_valids[way] & {SECTORS{outcome_hit[way]}});
    end
  end

  // NEXT PIN, CLAIM AND LRU (EDGE 4)
  // A full or partial hit makes its way the most recent one, and so does a
  // claim. A partial hit pins its way, a miss pins and claims its victim, which
  // is zero when every way was pinned or claimed. Markers clear their way's flags.
  assign pin_set = (outcome_hit & {WAYS{~outcome_full_hit}}) | (outcome_victim & {WAYS{outcome_miss}});
  assign claim_set = outcome_victim & {WAYS{outcome_miss}};
  assign next_pin = (outcome_pin & ~outcome_pin_clear) | pin_set;
  assign next_claim = (outcome_claim & ~outcome_claim_clear) | claim_set;
  assign touched = outcome_hit | claim_set;

  assign next_lru[0] = touched[0] | (outcome_lru[0] & ~touched[1]);
  assign next_lru[1] = touched[0] | (outcome_lru[1] & ~touched[2]);
  assign next_lru[2] = touched[0] | (outcome_lru[2] & ~touched[3]);
  assign next_lru[3] = touched[1] | (outcome_lru[3] & ~touched[2]);
  assign next_lru[4] = touched[1] | (outcome_lru[4] & ~touched[3]);
  assign next_lru[5] = touched[2] | (outcome_lru[5] & ~touched[3]);

  // The sweep clears one set a cycle through the same port.
  assign state_write = outcome_valid | sweep_write;
  assign state_write_set = sweep_write ? sweep_set : outcome_set;
  assign state_write_pin = next_pin & {WAYS{~sweep_write}};
  assign state_write_claim = next_claim & {WAYS{~sweep_write}};
  assign state_write_lru = next_lru & {6{~sweep_write}};

  // DATA ACCESS (EDGE 4)
  // A full hit reads its requested sectors, a fill writes its own sectors.
  assign data_enable = ({SECTORS{outcome_read | outcome_fill}} & outcome_mask) | {SECTORS{bist_data_enable}};
  assign data_write = outcome_fill | (bist_data_enable & bist_write);
  assign data_address = bist_active ? bist_address : {outcome_fill ? outcome_way : hit_way, outcome_set};

  // READ REQUEST (EDGE 4)
  jec_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (outcome_read | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= outcome_read;
    end
  end

  always_ff @(posedge read_clk) begin
    read_id <= outcome_id;
    read_slot <= outcome_slot;
    read_mask <= outcome_mask;
  end

  // REPORT (EDGE 4)
  // Every op but a full hit reports, in op order.
  jec_clock_gate u_gate_report (
    .clk         (clk),
    .enable      (outcome_report | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= outcome_report;
    end
  end

  always_ff @(posedge report_clk) begin
    rpt_set <= outcome_set;
    rpt_tag <= outcome_tag;
    if (outcome_lookup) begin
      rpt_kind <= RPT_MISS;
      rpt_id <= outcome_id;
      rpt_slot <= outcome_slot;
      rpt_mask <= outcome_mask;
      rpt_way <= hit_way | (victim_way & {WAY_BITS{~outcome_any_hit}});
      rpt_valids <= hit_valids;
      rpt_all_pinned <= ~outcome_any_hit & ~|outcome_victim;
    end else begin
      rpt_kind <= outcome_fill ? RPT_FILL : outcome_release ? RPT_RELEASE : RPT_UNPIN;
      rpt_id <= '0;
      rpt_slot <= '0;
      rpt_mask <= '0;
      rpt_way <= outcome_way;
      rpt_valids <= '0;
      rpt_all_pinned <= 1'b0;
    end
  end

  // PROTOCOL CHECKS
  // The two buses never bring an op to this slice in the same cycle, and the
  // tracker never lets a row stand valid and unclaimed in two ways of a set.
  // The checks wait for a known reset, which the registered copy gives one
  // edge after power-up.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lkp_go && trk_go));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (compare_hit & (compare_hit - 1'b1)) == '0);

endmodule
