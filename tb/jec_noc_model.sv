module jec_noc_model (
  output logic frq_credit,
  input  logic frq_valid,
  input  logic [31:0] frq_key,
  input  logic [3:0] frq_mask,
  input  logic [4:0] frq_tag,
  output logic frt_valid,
  output logic [4:0] frt_tag,
  output logic [3:0] frt_mask,
  output logic [1023:0] frt_data,
  input  logic frt_credit
);
  import jec_ref_model::*;

  // SETTINGS
  int latency_min = 12;
  int latency_max = 40;
  int request_credits = 8;             // request queue of the NoC port
  int credit_delay = 2;                // cycles from a request to its credit coming back
  int return_percent = 100;            // chance that a ready fill is sent in a cycle
  bit hold_returns = 1'b0;             // send no fill
  bit credit_in_reset = 1'b0;          // pulse frq_credit while rst_n is low; the block must ignore it
  bit in_order = 1'b0;                 // send the oldest ready fill first
  int fill_gap = 0;                    // idle cycles between two fills
  bit withheld [logic [31:0]];         // rows whose fills are held back

  // STATE
  typedef struct {
    int tag;
    logic [31:0] key;
    logic [3:0] mask;
    longint ready_edge;
    bit discard;
  } request_t;

  request_t pending [$];
  longint credit_edges [$];
  int grant_backlog = 0;
  int block_credits = 0;
  int fill_credits = 0;
  longint discarded = 0;
  longint first_grant_edge = 0;
  longint last_fill_edge = 0;
  logic [31:0] fetch_log [$];
  longint fetch_edge [logic [31:0]];
  int fetch_tag [logic [31:0]];
  longint fill_edge [logic [31:0]];
  bit was_in_reset = 1'b0;

  initial begin
    frq_credit = 1'b0;
    frt_valid = 1'b0;
    frt_tag = '0;
    frt_mask = '0;
    frt_data = '0;
    grant_backlog = 0;
    block_credits = 0;
    fill_credits = 0;
    was_in_reset = 1'b1;
  end

  // Deepen the request queue; the added credits are granted one a cycle from the next step.
  function automatic void add_request_credits(input int count);
    request_credits += count;
    grant_backlog += count;
  endfunction

  function automatic bit idle();
    for (int index = 0; index < pending.size(); index++) begin
      if (!pending[index].discard) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int discards_waiting();
    int count;
    count = 0;
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].discard) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit pending_key(input logic [31:0] key);
    for (int index = 0; index < pending.size(); index++) begin
      if (!pending[index].discard && pending[index].key == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ONE CYCLE
  // Called at the falling edge before edge now_edge; rst_next is rst_n as sampled at that edge.
  task automatic step(input bit rst_next);
    int chosen;
    int ready_count;
    logic [1023:0] noise;

    // REPLIES OF THE MEMORY BEHIND THE PORT
    // Replies to requests from before a reset still arrive, and are dropped here.
    for (int index = pending.size() - 1; index >= 0; index--) begin
      if (pending[index].discard && pending[index].ready_edge <= now_edge) begin
        pending.delete(index);
        discarded++;
      end
    end

    if (!rst_next) begin
      for (int index = 0; index < pending.size(); index++) begin
        pending[index].discard = 1'b1;
      end
      credit_edges.delete();
      grant_backlog = request_credits;
      block_credits = 0;
      fill_credits = 0;
      was_in_reset = 1'b1;
      frq_credit = credit_in_reset;
      frt_valid = 1'b0;
      frt_tag = 5'(random32());
      frt_mask = 4'(random32());
      return;
    end

    // REQUEST LINK
    if (frq_valid === 1'b1) begin
      int latency;
      if (block_credits == 0) begin
        fail($sformatf("frq_valid without a request credit (key %h tag %0d)", frq_key, frq_tag));
      end else begin
        block_credits--;
      end
      note_fetch(frq_key, frq_mask, int'(frq_tag));
      latency = latency_min + int'(random_below(32'(latency_max - latency_min + 1)));
      pending.push_back('{tag: int'(frq_tag), key: frq_key, mask: frq_mask, ready_edge: now_edge + latency,
                          discard: 1'b0});
      credit_edges.push_back(now_edge + credit_delay);
      fetch_log.push_back(frq_key);
      fetch_edge[frq_key] = now_edge;
      fetch_tag[frq_key] = int'(frq_tag);
    end else if (x_checks_on && frq_valid !== 1'b0) begin
      fail("frq_valid unknown");
    end

    // FILL RETURN CREDITS FROM THE BLOCK
    if (frt_credit === 1'b1) begin
      fill_credits++;
      if (fill_credits > FILL_BUFFERS) begin
        fail($sformatf("block granted %0d fill-return credits, more than its %0d buffers", fill_credits,
                       FILL_BUFFERS));
      end
    end else if (x_checks_on && frt_credit !== 1'b0) begin
      fail("frt_credit unknown");
    end

    // REQUEST CREDITS TO THE BLOCK
    // After a reset the first credit waits until every reply to an earlier request is dropped.
    while (credit_edges.size() > 0 && credit_edges[0] <= now_edge) begin
      void'(credit_edges.pop_front());
      grant_backlog++;
    end
    frq_credit = 1'b0;
    if (grant_backlog > 0 && discards_waiting() == 0) begin
      frq_credit = 1'b1;
      grant_backlog--;
      block_credits++;
      if (was_in_reset) begin
        first_grant_edge = now_edge;
        was_in_reset = 1'b0;
      end
    end

    // FILL RETURN
    frt_valid = 1'b0;
    frt_tag = 5'(random32());
    frt_mask = 4'(random32());
    for (int word = 0; word < 32; word++) begin
      frt_data[32 * word +: 32] = random32();
    end
    ready_count = 0;
    chosen = -1;
    for (int index = 0; index < pending.size(); index++) begin
      if (!pending[index].discard && pending[index].ready_edge <= now_edge &&
          !withheld.exists(pending[index].key)) begin
        ready_count++;
        if (in_order ? (chosen < 0) : (random_below(32'(ready_count)) == 0)) begin
          chosen = index;
        end
      end
    end
    if (fill_credits > 0 && !hold_returns && chosen >= 0 && now_edge > last_fill_edge + fill_gap &&
        random_percent(return_percent)) begin
      noise = frt_data;
      frt_valid = 1'b1;
      frt_tag = 5'(pending[chosen].tag);
      frt_mask = pending[chosen].mask;
      frt_data = row_data(pending[chosen].key, pending[chosen].mask) | (noise & ~expand(pending[chosen].mask));
      fill_credits--;
      note_fill(pending[chosen].tag);
      fill_edge[pending[chosen].key] = now_edge;
      last_fill_edge = now_edge;
      pending.delete(chosen);
    end
  endtask

  function automatic logic [1023:0] expand(input logic [3:0] mask);
    logic [1023:0] bits;
    for (int sector = 0; sector < 4; sector++) begin
      bits[256 * sector +: 256] = {256{mask[sector]}};
    end
    return bits;
  endfunction

endmodule
