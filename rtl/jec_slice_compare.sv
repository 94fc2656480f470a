// Four-way tag compare, sector-valid check and victim choice of one lookup.
module jec_slice_compare
  import jec_pkg::*;
(
  input  logic lookup,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [SECTORS-1:0] mask,
  input  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_words,
  input  logic [WAYS-1:0] pin,
  input  logic [WAYS-1:0] claim,
  input  logic [5:0] lru,
  output logic [WAYS-1:0] hit,
  output logic full_hit,
  output logic [WAYS-1:0] victim,
  output logic [WAYS-1:0][SECTORS-1:0] valids
);

  logic [WAYS-1:0] match;
  logic [WAYS-1:0] present;
  logic [WAYS-1:0] complete;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] empty_candidate;
  logic [WAYS-1:0] least_recent;
  logic [WAYS-1:0] first_candidate;
  logic [WAYS-1:0] first_empty;
  logic [WAYS-1:0][WAYS-1:0] older;

  // LRU ORDER
  // True LRU, kept as the order of each pair of ways. Bit p of lru is set when
  // the lower way of pair p was used more recently than the higher one (pairs
  // 01, 02, 03, 12, 13, 23), so a swept set has way 0 least recent.
  assign older[0][1] = ~lru[0];
  assign older[0][2] = ~lru[1];
  assign older[0][3] = ~lru[2];
  assign older[1][2] = ~lru[3];
  assign older[1][3] = ~lru[4];
  assign older[2][3] = ~lru[5];
  assign older[1][0] = lru[0];
  assign older[2][0] = lru[1];
  assign older[3][0] = lru[2];
  assign older[2][1] = lru[3];
  assign older[3][1] = lru[4];
  assign older[3][2] = lru[5];
  assign older[0][0] = 1'b1;
  assign older[1][1] = 1'b1;
  assign older[2][2] = 1'b1;
  assign older[3][3] = 1'b1;

  // HIT
  // A claimed way still holds the tag of the row it is leaving, so it never
  // hits. Only a lookup hits, because only a lookup reads the tag memories.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign valids[way] = tag_words[way][TAG_WORD_BITS-1:TAG_BITS];
    assign match[way] = (tag_words[way][TAG_BITS-1:0] == tag);
    assign present[way] = |valids[way];
    assign hit[way] = lookup & match[way] & present[way] & ~claim[way];
    assign complete[way] = ((mask & ~valids[way]) == '0);
  end

  assign full_hit = |(hit & complete);

  // VICTIM
  // A free way is neither pinned nor claimed. The victim is the lowest free
  // way with no valid sector, else the least recent way if it is free, else
  // the lowest free way.
  assign candidate = ~pin & ~claim;
  assign empty_candidate = candidate & ~present;

  for (genvar way = 0; way < WAYS; way++) begin : g_order
    assign least_recent[way] = &older[way];
    assign first_candidate[way] = candidate[way] & ~|(candidate & ((WAYS'(1) << way) - WAYS'(1)));
    assign first_empty[way] = empty_candidate[way] & ~|(empty_candidate & ((WAYS'(1) << way) - WAYS'(1)));
  end

  always_comb begin
    if (|empty_candidate) begin
      victim = first_empty;
    end else if (|(least_recent & candidate)) begin
      victim = least_recent;
    end else begin
      victim = first_candidate;
    end
  end

endmodule
