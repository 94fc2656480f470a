const
  WAYS: 2;
  ROWS: 4;
  SECTORS: 2;
  LOOKUPS: 2;
  FETCH_ENTRIES: 3;
  MARKER_CREDITS: 2;
  TRACKER_QUEUE: 2;
  REPORT_QUEUE: LOOKUPS + MARKER_CREDITS;
  FILL_BUFFERS: 1;

type
  way_t: 0..WAYS-1;
  row_t: scalarset(ROWS);
  sector_t: 0..SECTORS-1;
  lookup_t: scalarset(LOOKUPS);
  mask_t: array [sector_t] of boolean;

  way_rec: record
    tag: row_t;
    valids: mask_t;
    data: array [sector_t] of row_t;
    pin: boolean;
    claim: boolean;
  end;

  lookup_state_t: enum { L_IDLE, L_NEW, L_REPORTED, L_SECTOR_WAIT, L_WAY_WAIT, L_HELD, L_REPLAY, L_QUEUED };

  lookup_rec: record
    state: lookup_state_t;
    row: row_t;
    mask: mask_t;
    reserved: boolean;     -- holds a fetch entry reservation
    must_hit: boolean;     -- replay of a waiter whose sectors are valid
    owed: boolean;         -- victim still to be released or handed over
    owed_way: way_t;
  end;

  entry_state_t: enum { E_FREE, E_NEED_WAY, E_PENDING, E_GIVE_UP };
  transfer_t: enum { X_NONE, X_MEMORY, X_RETURNED };

  entry_rec: record
    state: entry_state_t;
    way: way_t;
    valids: mask_t;
    wanted: mask_t;
    transfer: transfer_t;
    transfer_mask: mask_t;
    waking: boolean;
  end;

  op_kind_t: enum { OP_LOOKUP, OP_FILL, OP_RELEASE, OP_UNPIN };

  op_rec: record
    kind: op_kind_t;
    way: way_t;
    row: row_t;
    valids: mask_t;
    mask: mask_t;
    lookup: lookup_t;
  end;

  report_kind_t: enum { RPT_MISS, RPT_FILL, RPT_RELEASE, RPT_UNPIN };

  report_rec: record
    kind: report_kind_t;
    lookup: lookup_t;
    row: row_t;
    way: way_t;
    valids: mask_t;
    all_pinned: boolean;
  end;

  marker_rec: record
    kind: report_kind_t;
    way: way_t;
    row: row_t;
    retire: boolean;
    retire_row: row_t;
    frees_way: boolean;
  end;

var
  ways: array [way_t] of way_rec;
  lookups: array [lookup_t] of lookup_rec;
  entries: array [row_t] of entry_rec;
  need_queue: array [0..ROWS-1] of row_t;
  need_count: 0..ROWS;
  ops: array [0..TRACKER_QUEUE-1] of op_rec;
  op_count: 0..TRACKER_QUEUE;
  reports: array [0..REPORT_QUEUE-1] of report_rec;
  report_count: 0..REPORT_QUEUE;
  markers: array [0..MARKER_CREDITS-1] of marker_rec;
  marker_count: 0..MARKER_CREDITS;
  fill_buffers: 0..FILL_BUFFERS;

-- MASK FUNCTIONS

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

procedure clear_mask(var m: mask_t);
begin
  for s: sector_t do m[s] := false; endfor;
end;

-- SLICE STATE QUERIES

function way_hits(w: way_t; r: row_t): boolean;
begin
  return !isundefined(ways[w].tag) & ways[w].tag = r & any_set(ways[w].valids) & !ways[w].claim;
end;

function has_hit(r: row_t): boolean;
begin
  for w: way_t do
    if way_hits(w, r) then return true; endif;
  endfor;
  return false;
end;

function hit_way(r: row_t): way_t;
begin
  for w: way_t do
    if way_hits(w, r) then return w; endif;
  endfor;
  error "hit_way without a hit";
end;

function eligible(w: way_t): boolean;
begin
  return !ways[w].pin & !ways[w].claim;
end;

function any_eligible(): boolean;
begin
  for w: way_t do
    if eligible(w) then return true; endif;
  endfor;
  return false;
end;

function victim_ok(r: row_t; v: way_t): boolean;
begin
  if has_hit(r) | !any_eligible() then
    return v = 0;
  endif;
  return eligible(v);
end;

-- TRACKER COUNTS

function entries_used(): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row_t do
    if entries[r].state != E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function reservations(): 0..LOOKUPS;
var n: 0..LOOKUPS;
begin
  n := 0;
  for l: lookup_t do
    if lookups[l].reserved then n := n + 1; endif;
  endfor;
  return n;
end;

function attached_waiters(r: row_t): boolean;
begin
  for l: lookup_t do
    if lookups[l].state != L_IDLE & lookups[l].row = r & !lookups[l].reserved then
      if !(lookups[l].state = L_QUEUED & lookups[l].must_hit) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- QUEUES

procedure push_miss(l: lookup_t; r: row_t; w: way_t; m: mask_t; pinned: boolean);
begin
  assert report_count < REPORT_QUEUE "report queue overflow";
  reports[report_count].kind := RPT_MISS;
  reports[report_count].lookup := l;
  reports[report_count].row := r;
  reports[report_count].valids := m;
  reports[report_count].all_pinned := pinned;
  if !pinned then
    reports[report_count].way := w;
  endif;
  report_count := report_count + 1;
end;

procedure push_marker_report(k: report_kind_t; w: way_t);
begin
  assert report_count < REPORT_QUEUE "report queue overflow";
  reports[report_count].kind := k;
  reports[report_count].way := w;
  if k != RPT_RELEASE then
    reports[report_count].row := ways[w].tag;
  endif;
  report_count := report_count + 1;
end;

procedure pop_report();
begin
  for i: 0..REPORT_QUEUE-2 do
    if i + 1 < report_count then
      reports[i] := reports[i + 1];
    endif;
  endfor;
  undefine reports[report_count - 1];
  report_count := report_count - 1;
end;

procedure push_op(k: op_kind_t; w: way_t; r: row_t; v: mask_t; m: mask_t);
begin
  assert op_count < TRACKER_QUEUE "tracker op queue overflow";
  ops[op_count].kind := k;
  ops[op_count].way := w;
  ops[op_count].row := r;
  if k = OP_FILL then
    ops[op_count].valids := v;
    ops[op_count].mask := m;
  endif;
  op_count := op_count + 1;
end;

procedure push_release(w: way_t);
begin
  assert op_count < TRACKER_QUEUE "tracker op queue overflow";
  ops[op_count].kind := OP_RELEASE;
  ops[op_count].way := w;
  op_count := op_count + 1;
end;

procedure push_replay(l: lookup_t);
begin
  assert op_count < TRACKER_QUEUE "tracker op queue overflow";
  ops[op_count].kind := OP_LOOKUP;
  ops[op_count].lookup := l;
  op_count := op_count + 1;
end;

procedure pop_op();
begin
  for i: 0..TRACKER_QUEUE-2 do
    if i + 1 < op_count then
      ops[i] := ops[i + 1];
    endif;
  endfor;
  undefine ops[op_count - 1];
  op_count := op_count - 1;
end;

procedure push_marker(k: report_kind_t; w: way_t; r: row_t; retire: boolean; retire_row: row_t; frees: boolean);
begin
  assert marker_count < MARKER_CREDITS "marker credit overrun";
  markers[marker_count].kind := k;
  markers[marker_count].way := w;
  markers[marker_count].row := r;
  markers[marker_count].retire := retire;
  if retire then
    markers[marker_count].retire_row := retire_row;
  endif;
  markers[marker_count].frees_way := frees;
  marker_count := marker_count + 1;
end;

procedure push_release_marker(w: way_t);
begin
  assert marker_count < MARKER_CREDITS "marker credit overrun";
  markers[marker_count].kind := RPT_RELEASE;
  markers[marker_count].way := w;
  markers[marker_count].retire := false;
  markers[marker_count].frees_way := true;
  marker_count := marker_count + 1;
end;

procedure pop_marker();
begin
  for i: 0..MARKER_CREDITS-2 do
    if i + 1 < marker_count then
      markers[i] := markers[i + 1];
    endif;
  endfor;
  undefine markers[marker_count - 1];
  marker_count := marker_count - 1;
end;

-- LOOKUP LIFE

procedure answer(l: lookup_t);
begin
  lookups[l].state := L_IDLE;
  undefine lookups[l].row;
  undefine lookups[l].mask;
  lookups[l].reserved := false;
  lookups[l].must_hit := false;
end;

procedure owe(l: lookup_t; v: way_t);
begin
  assert !lookups[l].owed "second victim owed by one lookup";
  lookups[l].owed := true;
  lookups[l].owed_way := v;
end;

-- TRACKER ROW HANDLING

procedure start_transfer(r: row_t);
begin
  if entries[r].state = E_PENDING & entries[r].transfer = X_NONE & any_set(entries[r].wanted) then
    entries[r].transfer := X_MEMORY;
    entries[r].transfer_mask := entries[r].wanted;
    clear_mask(entries[r].wanted);
  endif;
end;

procedure add_wanted(r: row_t; m: mask_t; hot: mask_t);
begin
  for s: sector_t do
    if (m[s] | hot[s]) & !entries[r].valids[s] then
      if !(entries[r].transfer != X_NONE & entries[r].transfer_mask[s]) then
        entries[r].wanted[s] := true;
      endif;
    endif;
  endfor;
end;

procedure join_pending(l: lookup_t; r: row_t; hot: mask_t);
begin
  lookups[l].reserved := false;
  lookups[l].must_hit := false;
  add_wanted(r, lookups[l].mask, hot);
  if covered(lookups[l].mask, entries[r].valids) then
    lookups[l].state := L_REPLAY;
    lookups[l].must_hit := true;
  else
    lookups[l].state := L_SECTOR_WAIT;
  endif;
  start_transfer(r);
end;

procedure remove_need(r: row_t);
var j: 0..ROWS;
begin
  j := 0;
  for i: 0..ROWS-1 do
    if i < need_count then
      if need_queue[i] != r then
        need_queue[j] := need_queue[i];
        j := j + 1;
      endif;
    endif;
  endfor;
  for i: 0..ROWS-1 do
    if i >= j then undefine need_queue[i]; endif;
  endfor;
  need_count := j;
end;

-- A way is given to a row only when no older row of the set waits for one.
procedure give_way(r: row_t; v: way_t; hot: mask_t);
begin
  assert need_count = 0 | need_queue[0] = r "way taken while an older row of the set waits for one";
  if entries[r].state = E_NEED_WAY then
    remove_need(r);
  endif;
  entries[r].state := E_PENDING;
  entries[r].way := v;
  clear_mask(entries[r].valids);
  clear_mask(entries[r].wanted);
  entries[r].transfer := X_NONE;
  entries[r].waking := false;
  for l: lookup_t do
    if lookups[l].state = L_WAY_WAIT & lookups[l].row = r then
      join_pending(l, r, hot);
    endif;
  endfor;
end;

procedure retire(r: row_t);
begin
  entries[r].state := E_FREE;
  undefine entries[r].way;
  clear_mask(entries[r].valids);
  clear_mask(entries[r].wanted);
  entries[r].transfer := X_NONE;
  clear_mask(entries[r].transfer_mask);
  entries[r].waking := false;
  for l: lookup_t do
    if lookups[l].state = L_HELD & lookups[l].row = r then
      lookups[l].state := L_REPLAY;
      lookups[l].must_hit := false;
    endif;
  endfor;
end;

-- A freed way wakes the oldest row that waits for a way and has no replay out.
procedure wake();
var done: boolean; r: row_t;
begin
  done := false;
  for i: 0..ROWS-1 do
    if !done & i < need_count then
      r := need_queue[i];
      if !entries[r].waking then
        for l: lookup_t do
          if lookups[l].state = L_WAY_WAIT & lookups[l].row = r then
            lookups[l].state := L_REPLAY;
            lookups[l].must_hit := false;
          endif;
        endfor;
        entries[r].waking := true;
        done := true;
      endif;
    endif;
  endfor;
end;

-- SLICE OPS

procedure slice_lookup(l: lookup_t; v: way_t);
var r: row_t; w: way_t; m: mask_t;
begin
  r := lookups[l].row;
  m := lookups[l].mask;
  if has_hit(r) then
    w := hit_way(r);
    if covered(m, ways[w].valids) then
      for s: sector_t do
        if m[s] then
          assert !isundefined(ways[w].data[s]) "hit on a sector never written";
          assert ways[w].data[s] = r "lookup answered with another row's data";
        endif;
      endfor;
      answer(l);
    else
      assert !lookups[l].must_hit "replayed waiter did not hit";
      ways[w].pin := true;
      push_miss(l, r, w, ways[w].valids, false);
      lookups[l].state := L_REPORTED;
    endif;
  else
    assert !lookups[l].must_hit "replayed waiter did not hit";
    clear_mask(m);
    if any_eligible() then
      ways[v].pin := true;
      ways[v].claim := true;
      push_miss(l, r, v, m, false);
    else
      push_miss(l, r, 0, m, true);
    endif;
    lookups[l].state := L_REPORTED;
  endif;
end;

procedure slice_fill(o: op_rec);
var w: way_t; same: boolean;
begin
  w := o.way;
  assert ways[w].pin "fill into a way that is not pinned";
  same := !isundefined(ways[w].tag) & ways[w].tag = o.row & !ways[w].claim;
  for s: sector_t do
    assert o.valids[s] = ((same & ways[w].valids[s]) | o.mask[s]) "fill valids are not the row's own";
    assert !(o.mask[s] & same & ways[w].valids[s]) "sector fetched twice";
  endfor;
  for s: sector_t do
    if o.mask[s] then
      ways[w].data[s] := o.row;
    elsif !same then
      undefine ways[w].data[s];
    endif;
  endfor;
  ways[w].tag := o.row;
  ways[w].valids := o.valids;
  ways[w].claim := false;
  push_marker_report(RPT_FILL, w);
end;

procedure slice_release(o: op_rec);
var w: way_t;
begin
  w := o.way;
  assert ways[w].claim & ways[w].pin "release of a way that is not a claimed victim";
  undefine ways[w].tag;
  clear_mask(ways[w].valids);
  undefine ways[w].data;
  ways[w].pin := false;
  ways[w].claim := false;
  push_marker_report(RPT_RELEASE, w);
end;

procedure slice_unpin(o: op_rec);
var w: way_t;
begin
  w := o.way;
  assert ways[w].pin & !ways[w].claim "unpin of a way that is not pinned";
  ways[w].pin := false;
  push_marker_report(RPT_UNPIN, w);
end;

-- START

startstate
begin
  for w: way_t do
    undefine ways[w].tag;
    clear_mask(ways[w].valids);
    undefine ways[w].data;
    ways[w].pin := false;
    ways[w].claim := false;
  endfor;
  for l: lookup_t do
    lookups[l].state := L_IDLE;
    undefine lookups[l].row;
    undefine lookups[l].mask;
    lookups[l].reserved := false;
    lookups[l].must_hit := false;
    lookups[l].owed := false;
    undefine lookups[l].owed_way;
  endfor;
  for r: row_t do
    entries[r].state := E_FREE;
    undefine entries[r].way;
    clear_mask(entries[r].valids);
    clear_mask(entries[r].wanted);
    entries[r].transfer := X_NONE;
    clear_mask(entries[r].transfer_mask);
    entries[r].waking := false;
  endfor;
  undefine need_queue;
  need_count := 0;
  undefine ops;
  op_count := 0;
  undefine reports;
  report_count := 0;
  undefine markers;
  marker_count := 0;
  fill_buffers := FILL_BUFFERS;
end;

-- INGRESS

ruleset l: lookup_t; r: row_t; m0: boolean; m1: boolean do
  rule "lookup admitted"
    lookups[l].state = L_IDLE & !lookups[l].owed & (m0 | m1)
    & entries_used() + reservations() < FETCH_ENTRIES
  ==>
  begin
    lookups[l].state := L_NEW;
    lookups[l].row := r;
    lookups[l].mask[0] := m0;
    lookups[l].mask[1] := m1;
    lookups[l].reserved := true;
  end;
end;

-- SLICE

ruleset l: lookup_t; v: way_t do
  rule "new lookup enters the slice"
    lookups[l].state = L_NEW & victim_ok(lookups[l].row, v)
  ==>
  begin
    slice_lookup(l, v);
  end;
end;

ruleset v: way_t do
  rule "tracker op enters the slice"
    op_count > 0 & (ops[0].kind != OP_LOOKUP | victim_ok(lookups[ops[0].lookup].row, v)) & (ops[0].kind = OP_LOOKUP | v = 0)
  ==>
  var o: op_rec;
  begin
    o := ops[0];
    pop_op();
    switch o.kind
    case OP_LOOKUP:
      assert lookups[o.lookup].state = L_QUEUED "replay of a lookup that is not queued";
      slice_lookup(o.lookup, v);
    case OP_FILL:
      slice_fill(o);
    case OP_RELEASE:
      slice_release(o);
    case OP_UNPIN:
      slice_unpin(o);
    endswitch;
  end;
end;

-- FILL LINKS

ruleset r: row_t do
  rule "fill returns"
    entries[r].transfer = X_MEMORY & fill_buffers > 0
  ==>
  begin
    entries[r].transfer := X_RETURNED;
    fill_buffers := fill_buffers - 1;
  end;
end;

-- TRACKER

ruleset h0: boolean; h1: boolean do
  rule "tracker takes a miss report"
    report_count > 0 & reports[0].kind = RPT_MISS
  ==>
  var rp: report_rec; r: row_t; l: lookup_t; partial: boolean; victim: boolean; hot: mask_t;
  begin
    hot[0] := h0;
    hot[1] := h1;
    rp := reports[0];
    pop_report();
    r := rp.row;
    l := rp.lookup;
    partial := any_set(rp.valids);
    victim := !rp.all_pinned & !partial;
    assert lookups[l].state = L_REPORTED "report from a lookup that is not in the slice";
    if victim then
      assert ways[rp.way].claim "victim report for a way that is not claimed";
    endif;

    switch entries[r].state
    case E_PENDING:
      if partial then
        assert rp.way = entries[r].way "partial hit outside the row's way";
        assert covered(rp.valids, entries[r].valids) "slice valids ahead of the tracker";
      endif;
      if victim then
        owe(l, rp.way);
      endif;
      join_pending(l, r, hot);

    -- The row's UNPIN or hand-over is already on its way, so a merge would leave the row pending on a
    -- way that loses its pin. The lookup is replayed after the marker instead.
    case E_GIVE_UP:
      assert lookups[l].reserved "held lookup without a reservation";
      if victim then
        owe(l, rp.way);
      endif;
      lookups[l].state := L_HELD;

    case E_NEED_WAY:
      assert !partial "partial hit of a row that waits for a way";
      if !lookups[l].reserved then
        entries[r].waking := false;
      endif;
      lookups[l].reserved := false;
      lookups[l].state := L_WAY_WAIT;
      if victim then
        if need_queue[0] = r then
          give_way(r, rp.way, hot);
        else
          owe(l, rp.way);
        endif;
      endif;

    case E_FREE:
      assert lookups[l].reserved "report without a fetch entry reserved";
      assert entries_used() < FETCH_ENTRIES "fetch entries overrun";
      lookups[l].reserved := false;
      if partial then
        entries[r].state := E_PENDING;
        entries[r].way := rp.way;
        entries[r].valids := rp.valids;
        join_pending(l, r, hot);
      elsif victim & need_count = 0 then
        give_way(r, rp.way, hot);
        join_pending(l, r, hot);
      else
        entries[r].state := E_NEED_WAY;
        need_queue[need_count] := r;
        need_count := need_count + 1;
        lookups[l].state := L_WAY_WAIT;
        if victim then
          owe(l, rp.way);
        endif;
      endif;
    endswitch;
  end;
end;

rule "tracker takes a marker"
  report_count > 0 & reports[0].kind != RPT_MISS
==>
var rp: report_rec; mk: marker_rec;
begin
  rp := reports[0];
  pop_report();
  assert marker_count > 0 "marker with no op outstanding";
  mk := markers[0];
  pop_marker();
  assert rp.kind = mk.kind & rp.way = mk.way "marker out of order";
  if rp.kind != RPT_RELEASE then
    assert rp.row = mk.row "marker of another row";
  endif;
  if mk.retire then
    if entries[mk.retire_row].state = E_GIVE_UP then
      retire(mk.retire_row);
    endif;
  endif;
  if mk.frees_way then
    wake();
  endif;
end;

ruleset r: row_t do
  rule "tracker issues a fill"
    entries[r].transfer = X_RETURNED & op_count < TRACKER_QUEUE & marker_count < MARKER_CREDITS
  ==>
  var v: mask_t;
  begin
    for s: sector_t do
      v[s] := entries[r].valids[s] | entries[r].transfer_mask[s];
    endfor;
    push_op(OP_FILL, entries[r].way, r, v, entries[r].transfer_mask);
    push_marker(RPT_FILL, entries[r].way, r, false, r, false);
    entries[r].valids := v;
    entries[r].transfer := X_NONE;
    clear_mask(entries[r].transfer_mask);
    fill_buffers := fill_buffers + 1;
    for l: lookup_t do
      if lookups[l].state = L_SECTOR_WAIT & lookups[l].row = r & covered(lookups[l].mask, v) then
        lookups[l].state := L_REPLAY;
        lookups[l].must_hit := true;
      endif;
    endfor;
    start_transfer(r);
  end;
end;

-- With a row of the set waiting for a way, the way is handed over by a FILL with no valids and no data
-- instead of being unpinned, so that no new lookup can take it first.
ruleset r: row_t; h0: boolean; h1: boolean do
  rule "tracker gives a row's way up"
    entries[r].state = E_PENDING & entries[r].transfer = X_NONE & !any_set(entries[r].wanted)
    & !attached_waiters(r) & op_count < TRACKER_QUEUE & marker_count < MARKER_CREDITS
    & (need_count > 0 | (!h0 & !h1))
  ==>
  var hot: mask_t; none: mask_t;
  begin
    hot[0] := h0;
    hot[1] := h1;
    clear_mask(none);
    entries[r].state := E_GIVE_UP;
    if need_count > 0 then
      push_op(OP_FILL, entries[r].way, need_queue[0], none, none);
      push_marker(RPT_FILL, entries[r].way, need_queue[0], true, r, false);
      give_way(need_queue[0], entries[r].way, hot);
      undefine entries[r].way;
    else
      push_op(OP_UNPIN, entries[r].way, r, none, none);
      push_marker(RPT_UNPIN, entries[r].way, r, true, r, true);
    endif;
  end;
end;

ruleset l: lookup_t; h0: boolean; h1: boolean do
  rule "tracker frees an owed victim"
    lookups[l].owed & op_count < TRACKER_QUEUE & marker_count < MARKER_CREDITS
    & (need_count > 0 | (!h0 & !h1))
  ==>
  var hot: mask_t; none: mask_t; v: way_t;
  begin
    hot[0] := h0;
    hot[1] := h1;
    clear_mask(none);
    v := lookups[l].owed_way;
    lookups[l].owed := false;
    undefine lookups[l].owed_way;
    if need_count > 0 then
      push_op(OP_FILL, v, need_queue[0], none, none);
      push_marker(RPT_FILL, v, need_queue[0], false, need_queue[0], false);
      give_way(need_queue[0], v, hot);
    else
      push_release(v);
      push_release_marker(v);
    endif;
  end;
end;

ruleset l: lookup_t do
  rule "tracker replays a lookup"
    lookups[l].state = L_REPLAY & !lookups[l].owed & op_count < TRACKER_QUEUE
  ==>
  begin
    push_replay(l);
    lookups[l].state := L_QUEUED;
  end;
end;

-- PROPERTIES

invariant "a row hits in at most one way"
  forall r: row_t do
    forall w1: way_t do
      forall w2: way_t do
        (w1 != w2 & way_hits(w1, r)) -> !way_hits(w2, r)
      endforall
    endforall
  endforall;

invariant "valid sectors hold their row's data"
  forall w: way_t do
    forall s: sector_t do
      (!isundefined(ways[w].tag) & ways[w].valids[s])
      -> (!isundefined(ways[w].data[s]) & ways[w].data[s] = ways[w].tag)
    endforall
  endforall;

invariant "a way belongs to at most one row"
  forall r1: row_t do
    forall r2: row_t do
      (r1 != r2 & entries[r1].state = E_PENDING & entries[r2].state = E_PENDING)
      -> entries[r1].way != entries[r2].way
    endforall
  endforall;

invariant "a pending row's way stays pinned"
  forall r: row_t do
    entries[r].state = E_PENDING -> ways[entries[r].way].pin
  endforall;

invariant "a fetch never covers a valid sector"
  forall r: row_t do
    forall s: sector_t do
      (entries[r].transfer != X_NONE & entries[r].transfer_mask[s]) -> !entries[r].valids[s]
    endforall
  endforall;

invariant "fetch entries in use and reserved fit the table"
  entries_used() + reservations() <= FETCH_ENTRIES;

liveness "every lookup is answered"
  forall l: lookup_t do lookups[l].state = L_IDLE endforall;
