const
  WAYS: 2;
  TAGS: 2;
  SECTORS: 2;
  BANK: false;
  BANK_DEPTH: 3;
  GUARD_CYCLES: 1;
  OPS_IN_FLIGHT: 2;
  NEIGHBOUR_IN_FLIGHT: 0;

type
  way_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  sector_t: 0..SECTORS-1;
  mask_t: array [sector_t] of boolean;
  flags_t: array [way_t] of boolean;

  word_rec: record
    tag: tag_t;
    valids: mask_t;
  end;
  words_t: array [way_t] of word_rec;

  kind_t: enum { OP_LOOKUP, OP_FILL, OP_RELEASE, OP_UNPIN };
  result_t: enum { R_FULL, R_PARTIAL, R_MISS, R_PINNED };

  -- other_set: the op addresses another set, whose words and flags are not kept; its compare outcome
  -- is fixed when the op is made
  op_rec: record
    kind: kind_t;
    other_set: boolean;
    tag: tag_t;
    way: way_t;
    valids: mask_t;
    mask: mask_t;
    expect: result_t;
    expect_way: way_t;
    expect_claimed: flags_t;
  end;

  stage_rec: record
    valid: boolean;
    op: op_rec;
    words: words_t;
    result: result_t;
    way: way_t;
  end;

  slice_rec: record
    words: words_t;
    data: array [way_t] of array [sector_t] of tag_t;
    pin: flags_t;
    claim: flags_t;
    lru: way_t;
  end;

var
  slice: slice_rec;
  in_order: slice_rec;
  stage1: stage_rec;
  stage2: stage_rec;
  stage3: stage_rec;
  neighbour: array [1..3] of boolean;
  ingress_valid: boolean;
  ingress_neighbour: boolean;
  ingress_op: op_rec;
  tracker_valid: boolean;
  tracker_neighbour: boolean;
  tracker_op: op_rec;
  tracker_wait: 0..GUARD_CYCLES;
  bank_reserved: 0..BANK_DEPTH;
  bank_written: 0..BANK_DEPTH;
  lkp_ready: boolean;

-- MASK AND WORD FUNCTIONS

function any_set(m: mask_t): boolean;
begin
  for s: sector_t do
    if m[s] then return true; endif;
  endfor;
  return false;
end;

function covered(m: mask_t; outer: mask_t): boolean;
begin
  for s: sector_t do
    if m[s] & !outer[s] then return false; endif;
  endfor;
  return true;
end;

function word_valid(w: word_rec): boolean;
begin
  return !isundefined(w.tag) & any_set(w.valids);
end;

function free_way(pin: flags_t; claim: flags_t; w: way_t): boolean;
begin
  return !pin[w] & !claim[w];
end;

-- IN-ORDER SLICE
-- Reference behaviour: each op is applied whole when it enters, and its outcome travels with it.

function spec_hit(words: words_t; claim: flags_t; t: tag_t; w: way_t): boolean;
begin
  return word_valid(words[w]) & words[w].tag = t & !claim[w];
end;

function spec_result(words: words_t; pin: flags_t; claim: flags_t; t: tag_t; m: mask_t): result_t;
begin
  for w: way_t do
    if spec_hit(words, claim, t, w) then
      if covered(m, words[w].valids) then
        return R_FULL;
      endif;
      return R_PARTIAL;
    endif;
  endfor;
  for w: way_t do
    if free_way(pin, claim, w) then
      return R_MISS;
    endif;
  endfor;
  return R_PINNED;
end;

-- Victim order: an invalid free way first, then the least recently used way, then any free way.
function spec_way(words: words_t; pin: flags_t; claim: flags_t; lru: way_t; t: tag_t): way_t;
begin
  for w: way_t do
    if spec_hit(words, claim, t, w) then return w; endif;
  endfor;
  for w: way_t do
    if free_way(pin, claim, w) & !word_valid(words[w]) then return w; endif;
  endfor;
  if free_way(pin, claim, lru) then return lru; endif;
  for w: way_t do
    if free_way(pin, claim, w) then return w; endif;
  endfor;
  return 0;
end;

-- FLAG UPDATES

procedure touch(var lru: way_t; w: way_t);
begin
  lru := WAYS - 1 - w;
end;

procedure update_flags(var pin: flags_t; var claim: flags_t; var lru: way_t; k: kind_t; r: result_t; w: way_t);
begin
  switch k
  case OP_LOOKUP:
    switch r
    case R_FULL:
      touch(lru, w);
    case R_PARTIAL:
      pin[w] := true;
      touch(lru, w);
    case R_MISS:
      pin[w] := true;
      claim[w] := true;
      touch(lru, w);
    case R_PINNED:
    endswitch;
  case OP_FILL:
    claim[w] := false;
  case OP_RELEASE:
    pin[w] := false;
    claim[w] := false;
  case OP_UNPIN:
    pin[w] := false;
  endswitch;
end;

procedure apply_in_order(var o: op_rec);
var r: result_t; w: way_t;
begin
  if o.other_set then
    return;
  endif;
  switch o.kind
  case OP_LOOKUP:
    r := spec_result(in_order.words, in_order.pin, in_order.claim, o.tag, o.mask);
    w := spec_way(in_order.words, in_order.pin, in_order.claim, in_order.lru, o.tag);
    o.expect := r;
    if r != R_PINNED then
      o.expect_way := w;
    endif;
    o.expect_claimed := in_order.claim;
    update_flags(in_order.pin, in_order.claim, in_order.lru, o.kind, r, w);
  case OP_FILL:
    in_order.words[o.way].tag := o.tag;
    in_order.words[o.way].valids := o.valids;
    for s: sector_t do
      if o.mask[s] then
        in_order.data[o.way][s] := o.tag;
      elsif !o.valids[s] then
        undefine in_order.data[o.way][s];
      endif;
    endfor;
    update_flags(in_order.pin, in_order.claim, in_order.lru, o.kind, R_PINNED, o.way);
  case OP_RELEASE:
    undefine in_order.words[o.way].tag;
    undefine in_order.data[o.way];
    for s: sector_t do
      in_order.words[o.way].valids[s] := false;
    endfor;
    update_flags(in_order.pin, in_order.claim, in_order.lru, o.kind, R_PINNED, o.way);
  case OP_UNPIN:
    update_flags(in_order.pin, in_order.claim, in_order.lru, o.kind, R_PINNED, o.way);
  endswitch;
end;

-- PIPELINE COMPARE (edge 3)

function pipe_hit(words: words_t; claim: flags_t; t: tag_t; w: way_t): boolean;
begin
  return word_valid(words[w]) & words[w].tag = t & !claim[w];
end;

function pipe_result(words: words_t; pin: flags_t; claim: flags_t; t: tag_t; m: mask_t): result_t;
begin
  for w: way_t do
    if pipe_hit(words, claim, t, w) then
      if covered(m, words[w].valids) then
        return R_FULL;
      endif;
      return R_PARTIAL;
    endif;
  endfor;
  for w: way_t do
    if free_way(pin, claim, w) then
      return R_MISS;
    endif;
  endfor;
  return R_PINNED;
end;

function pipe_way(words: words_t; pin: flags_t; claim: flags_t; lru: way_t; t: tag_t): way_t;
begin
  for w: way_t do
    if pipe_hit(words, claim, t, w) then return w; endif;
  endfor;
  for w: way_t do
    if free_way(pin, claim, w) & !word_valid(words[w]) then return w; endif;
  endfor;
  if free_way(pin, claim, lru) then return lru; endif;
  for w: way_t do
    if free_way(pin, claim, w) then return w; endif;
  endfor;
  return 0;
end;

-- WEST BANK

procedure reserve_bank();
begin
  if BANK then
    assert bank_reserved < BANK_DEPTH "west bank overrun";
    bank_reserved := bank_reserved + 1;
  endif;
end;

-- START

procedure clear_stage(var st: stage_rec);
begin
  st.valid := false;
  undefine st.op;
  undefine st.words;
  undefine st.result;
  undefine st.way;
end;

startstate
begin
  for w: way_t do
    undefine slice.words[w].tag;
    for s: sector_t do
      slice.words[w].valids[s] := false;
    endfor;
    undefine slice.data[w];
    slice.pin[w] := false;
    slice.claim[w] := false;
  endfor;
  slice.lru := 0;
  in_order := slice;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  for i: 1..3 do neighbour[i] := false; endfor;
  ingress_valid := false;
  ingress_neighbour := false;
  undefine ingress_op;
  tracker_valid := false;
  tracker_neighbour := false;
  undefine tracker_op;
  tracker_wait := 0;
  bank_reserved := 0;
  bank_written := 0;
  lkp_ready := true;
end;

-- CLOCK EDGE

procedure clock_edge(take: boolean);
var
  eff_pin: flags_t; eff_claim: flags_t; eff_lru: way_t;
  r: result_t; w: way_t; o: op_rec;
  enter_tracker: boolean; bank_room: boolean; next2: stage_rec; next3: stage_rec; responses: 0..2;
begin
  -- the port takes an entry of the west bank
  if BANK & take & bank_written > 0 then
    bank_written := bank_written - 1;
    bank_reserved := bank_reserved - 1;
  endif;

  -- edge 4: data and check read for a full hit, fill data written, report registered
  -- Edges 5 to 7 are plain registers in every slice and are folded out, so responses are counted
  -- for the collector at edge 4 of each slice.
  responses := 0;
  if neighbour[3] then responses := responses + 1; endif;
  neighbour[3] := neighbour[2];
  neighbour[2] := neighbour[1];
  if stage3.valid then
    o := stage3.op;
    if o.kind = OP_LOOKUP & stage3.result = R_FULL then
      if !o.other_set then
        for s: sector_t do
          if o.mask[s] then
            assert !isundefined(slice.data[stage3.way][s]) "full hit on a sector never written";
            assert slice.data[stage3.way][s] = o.tag "full hit returned another row's data";
          endif;
        endfor;
      endif;
      responses := responses + 1;
    elsif o.kind = OP_LOOKUP & BANK then
      bank_reserved := bank_reserved - 1;
    endif;
    -- data of a sector that is not valid is never read, and is dropped to keep the state small
    if o.kind = OP_FILL & !o.other_set then
      for s: sector_t do
        if o.mask[s] then
          slice.data[o.way][s] := o.tag;
        elsif !o.valids[s] then
          undefine slice.data[o.way][s];
        endif;
      endfor;
    endif;
    if o.kind = OP_RELEASE & !o.other_set then
      undefine slice.data[o.way];
    endif;
  endif;

  assert responses <= 1 "two responses for one collector half in one cycle";
  if responses = 1 & BANK then
    bank_written := bank_written + 1;
  endif;

  -- edge 3: compare on the words read at edge 2, with the flags of the op ahead bypassed
  clear_stage(next3);
  if stage2.valid then
    o := stage2.op;
    next3 := stage2;
    undefine next3.words;
    if o.kind != OP_LOOKUP then
      next3.result := R_PINNED;
      next3.way := o.way;
    elsif o.other_set then
      next3.result := o.expect;
      next3.way := o.way;
    else
      eff_pin := slice.pin;
      eff_claim := slice.claim;
      eff_lru := slice.lru;
      if stage3.valid then
        if !stage3.op.other_set then
          update_flags(eff_pin, eff_claim, eff_lru, stage3.op.kind, stage3.result, stage3.way);
        endif;
      endif;
      r := pipe_result(stage2.words, eff_pin, eff_claim, o.tag, o.mask);
      w := pipe_way(stage2.words, eff_pin, eff_claim, eff_lru, o.tag);
      if r = R_FULL | r = R_PARTIAL then
        assert !o.expect_claimed[w] "a claimed way hit";
      endif;
      assert r = o.expect "compare differs from the in-order slice";
      if r != R_PINNED then
        assert w = o.expect_way "way differs from the in-order slice";
      endif;
      next3.result := r;
      next3.way := w;
    endif;
  endif;

  -- edge 4 (continued): flags of the op leaving stage 3 are registered
  if stage3.valid & !stage3.op.other_set then
    update_flags(slice.pin, slice.claim, slice.lru, stage3.op.kind, stage3.result, stage3.way);
  endif;
  stage3 := next3;

  -- edge 2: tag macros read for a lookup, one tag word written for a fill or release
  clear_stage(next2);
  if stage1.valid then
    o := stage1.op;
    next2 := stage1;
    if !o.other_set then
      switch o.kind
      case OP_LOOKUP:
        next2.words := slice.words;
      case OP_FILL:
        slice.words[o.way].tag := o.tag;
        slice.words[o.way].valids := o.valids;
      case OP_RELEASE:
        undefine slice.words[o.way].tag;
        for s: sector_t do
          slice.words[o.way].valids[s] := false;
        endfor;
      case OP_UNPIN:
      endswitch;
    endif;
  endif;
  stage2 := next2;

  -- edge 1: ops enter the slices
  -- A replay needs a bank entry beyond the one that the registered lkp_ready may be promising to a
  -- lookup accepted at this same edge.
  bank_room := !BANK | (bank_reserved < BANK_DEPTH & !(lkp_ready & bank_reserved + 1 = BANK_DEPTH));
  clear_stage(stage1);
  neighbour[1] := false;
  enter_tracker := false;
  if tracker_valid then
    if tracker_neighbour | tracker_op.kind = OP_LOOKUP then
      -- half rule: a replay never enters beside a new lookup of the same half
      enter_tracker := !ingress_valid & bank_room;
    else
      enter_tracker := !(ingress_valid & !ingress_neighbour);
    endif;
  endif;
  if ingress_valid then
    if ingress_neighbour then
      neighbour[1] := true;
    else
      stage1.valid := true;
      stage1.op := ingress_op;
      apply_in_order(stage1.op);
    endif;
  endif;
  if enter_tracker then
    if tracker_neighbour then
      neighbour[1] := true;
    else
      stage1.valid := true;
      stage1.op := tracker_op;
      apply_in_order(stage1.op);
    endif;
    if tracker_neighbour | tracker_op.kind = OP_LOOKUP then
      reserve_bank();
    endif;
    tracker_valid := false;
    tracker_neighbour := false;
    undefine tracker_op;
    tracker_wait := 0;
  elsif tracker_valid & tracker_wait < GUARD_CYCLES then
    tracker_wait := tracker_wait + 1;
  endif;
  ingress_valid := false;
  ingress_neighbour := false;
  undefine ingress_op;
end;

-- ENVIRONMENT
-- One rule is one clock edge: the pipeline advances, the port may take a response, a lookup may be
-- accepted (its edge 0, under the lkp_ready registered at the edge before), and the tracker may load
-- its next op when its register is empty. Lookups ask for sector 0 or for both sectors, and fills
-- write one sector. Choice codes:
--   ingress 0 none; 1 to 4 lookup of tag (code-1)/2, both sectors when code is even; 5 and 6 lookup
--   to another set that misses and claims way code-5; 7 lookup to the neighbour slice
--   tracker 0 none; 1 to 4 replay as for ingress; 5 replay to the neighbour slice; 6 to 13 fill of
--   way (code-6)/4, tag ((code-6)/2)%2, sector (code-6)%2; 14 and 15 release way; 16 and 17 unpin
--   way; 18 and 19 fill of a way of another set; 20 to 23 hand-over of a pinned, unclaimed way
--   (code-20)/2 to tag (code-20)%2 (a fill with no valids and no data; into a claimed way it is an
--   ordinary fill)

const
  INGRESS_CHOICES: 8;
  TRACKER_CHOICES: 24;

function ops_in_flight(): 0..8;
var n: 0..8;
begin
  n := 0;
  if stage1.valid then n := n + 1; endif;
  if stage2.valid then n := n + 1; endif;
  if stage3.valid then n := n + 1; endif;
  if ingress_valid & !ingress_neighbour then n := n + 1; endif;
  if tracker_valid & !tracker_neighbour then n := n + 1; endif;
  return n;
end;

function neighbour_after_edge(ic: 0..INGRESS_CHOICES-1; tc: 0..TRACKER_CHOICES-1): 0..5;
var n: 0..5;
begin
  n := 0;
  for i: 1..2 do
    if neighbour[i] then n := n + 1; endif;
  endfor;
  if ingress_valid & ingress_neighbour then n := n + 1; endif;
  if tracker_valid & tracker_neighbour then n := n + 1; endif;
  if ic = 7 then n := n + 1; endif;
  if tc = 5 then n := n + 1; endif;
  return n;
end;

-- Ops of the modelled slice held after this edge: its pipeline and both entry registers.
function ops_after_edge(ic: 0..INGRESS_CHOICES-1; tc: 0..TRACKER_CHOICES-1): 0..10;
var n: 0..10;
begin
  n := ops_in_flight();
  if stage3.valid then n := n - 1; endif;
  if ic >= 1 & ic <= 6 then n := n + 1; endif;
  if tc >= 1 & tc != 5 then n := n + 1; endif;
  return n;
end;

function tracker_choice_ok(tc: 0..TRACKER_CHOICES-1): boolean;
var w: way_t; t: tag_t;
begin
  if tc = 0 then return true; endif;
  if tracker_valid then return false; endif;
  if tc >= 6 & tc <= 13 then
    w := (tc - 6) / 4;
    t := ((tc - 6) / 2) % 2;
    return in_order.pin[w]
           & (in_order.claim[w] | (!isundefined(in_order.words[w].tag) & in_order.words[w].tag = t));
  endif;
  if tc >= 20 then
    w := (tc - 20) / 2;
    t := (tc - 20) % 2;
    return in_order.pin[w] & !in_order.claim[w]
           & !isundefined(in_order.words[w].tag) & in_order.words[w].tag != t;
  endif;
  if tc = 14 | tc = 15 then
    w := tc - 14;
    return in_order.claim[w] & in_order.pin[w];
  endif;
  if tc = 16 | tc = 17 then
    w := tc - 16;
    return !in_order.claim[w] & in_order.pin[w];
  endif;
  return true;
end;

procedure load_tracker(tc: 0..TRACKER_CHOICES-1);
var keep: boolean; w: way_t; sector: sector_t;
begin
  if tc = 0 then return; endif;
  tracker_valid := true;
  tracker_neighbour := tc = 5;
  if tc = 5 then return; endif;
  tracker_op.other_set := tc = 18 | tc = 19;
  if tc <= 4 then
    tracker_op.kind := OP_LOOKUP;
    tracker_op.tag := (tc - 1) / 2;
    tracker_op.mask[0] := true;
    tracker_op.mask[1] := tc % 2 = 0;
  elsif tc <= 13 then
    w := (tc - 6) / 4;
    sector := (tc - 6) % 2;
    keep := !in_order.claim[w];
    tracker_op.kind := OP_FILL;
    tracker_op.way := w;
    tracker_op.tag := ((tc - 6) / 2) % 2;
    for s: sector_t do
      tracker_op.mask[s] := s = sector;
      tracker_op.valids[s] := s = sector | (keep & in_order.words[w].valids[s]);
    endfor;
  elsif tc <= 15 then
    tracker_op.kind := OP_RELEASE;
    tracker_op.way := tc - 14;
  elsif tc <= 17 then
    tracker_op.kind := OP_UNPIN;
    tracker_op.way := tc - 16;
  elsif tc <= 19 then
    tracker_op.kind := OP_FILL;
    tracker_op.way := tc - 18;
  else
    tracker_op.kind := OP_FILL;
    tracker_op.way := (tc - 20) / 2;
    tracker_op.tag := (tc - 20) % 2;
    for s: sector_t do
      tracker_op.mask[s] := false;
      tracker_op.valids[s] := false;
    endfor;
  endif;
end;

procedure accept(ic: 0..INGRESS_CHOICES-1);
begin
  if ic = 0 then return; endif;
  ingress_valid := true;
  ingress_neighbour := ic = 7;
  reserve_bank();
  if ic = 7 then return; endif;
  ingress_op.kind := OP_LOOKUP;
  ingress_op.other_set := ic >= 5;
  if ic <= 4 then
    ingress_op.tag := (ic - 1) / 2;
    ingress_op.mask[0] := true;
    ingress_op.mask[1] := ic % 2 = 0;
  else
    ingress_op.expect := R_MISS;
    ingress_op.way := ic - 5;
  endif;
end;

ruleset take: boolean; ic: 0..INGRESS_CHOICES-1; tc: 0..TRACKER_CHOICES-1 do
  rule "clock edge"
    (ic = 0 | lkp_ready) & (BANK | !take) & tracker_choice_ok(tc) & ops_after_edge(ic, tc) <= OPS_IN_FLIGHT
    & neighbour_after_edge(ic, tc) <= NEIGHBOUR_IN_FLIGHT
  ==>
  begin
    clock_edge(take);
    accept(ic);
    load_tracker(tc);

    -- lkp_ready registered, counting the lookup accepted at this edge
    lkp_ready := (!BANK | bank_reserved < BANK_DEPTH) & tracker_wait < GUARD_CYCLES;
  end;
end;

-- PROPERTIES

function same_tag(var a: tag_t; var b: tag_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function agrees_with_in_order(): boolean;
begin
  if slice.pin != in_order.pin | slice.claim != in_order.claim | slice.lru != in_order.lru then
    return false;
  endif;
  for w: way_t do
    if !same_tag(slice.words[w].tag, in_order.words[w].tag) | slice.words[w].valids != in_order.words[w].valids then
      return false;
    endif;
    for s: sector_t do
      if !same_tag(slice.data[w][s], in_order.data[w][s]) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "the bank holds only reserved entries"
  bank_written <= bank_reserved;

invariant "an empty pipeline agrees with the in-order slice"
  (!stage1.valid & !stage2.valid & !stage3.valid) -> agrees_with_in_order();
