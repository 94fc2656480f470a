Protocol models
===============

The fill tracker and the slice control logic share state through two paths that run at different
speeds: ops go down to a slice and enter its pipeline in order, while miss reports and op markers come
back up one in-order report path. The slice reads its tag words, pins, claims and LRU at one edge and
writes them at a later one. We checked the ordering and replay rules of both paths with two small Murphi
models before writing that RTL. Each model is run by rumur from ``make model``, outside CI, and each
counterexample it found is now a bench test.

Both models were run at the smallest size at which requests collide. Data is modelled as the identity of
the row that wrote each sector, so a response that carries another row's data shows up as a wrong value.
Any message or op that the receiving state does not expect is an error.

Message model
-------------

``model/jec_messages.m`` holds the tracker, one slice, its op and report queues, and both fill links.
Lookups report every result that is not a full hit (way, victim or all-pinned, and the way's valids), and
FILL, RELEASE and UNPIN send markers down the same path. The slice executes each op whole and in order;
the pipeline model shows that the pipelined slice does the same. New lookups and tracker ops enter the
slice in any interleaving, so every arbitration order is covered, the starvation guard included. The NoC
returns fills in any order, and the hot-sector mask is a free choice at every report.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - slices, sets
     - 1, 1
     - 8, 64
   * - ways, sectors
     - 2, 2
     - 4, 4
   * - rows competing for the set
     - 4
     - any
   * - lookups in flight (waiting slots)
     - 2
     - 64
   * - fetch entries
     - 3
     - 32
   * - marker credits, tracker op queue, report queue
     - 2, 2, 4
     - design choice, report queue at least slots plus marker credits
   * - fill return buffers
     - 1
     - 2

Rows outnumber fetch entries, and lookups can be answered while their rows are still held, so the
entries can run out as they can in the design. Three entries are the fewest that let two pending rows pin
both ways while a third row waits for a way. Rows and lookups are symmetric and reduced as such.

The model checks:

- a row hits in at most one way, every valid sector holds its own row's data, and a full hit never
  returns another row's data or a sector that was never written;
- the way of a pending row stays pinned, and a way belongs to at most one pending row;
- a fetch never covers a valid sector, a fill never rewrites a valid sector, and the valids of a FILL
  are exactly those of its row in that way plus its own sectors;
- every marker matches the next expected one (kind, way and row), and a waiter replayed with all its
  sectors valid always hits;
- fetch entries in use plus reservations never exceed the table;
- a way never goes to a row while an older row of the same set waits for one;
- no state is stuck, and from every reachable state a state in which every lookup has been answered can
  be reached (rumur's liveness check).

It leaves out several slices (ordering is only relied on within one slice), request-link credits, which
the NoC returns on its own, resets, the drain before a register-started sweep or BIST, uncorrectable
errors, the response path and the counters.

Slice pipeline model
--------------------

``model/jec_slice_pipe.m`` follows one slice edge by edge. The op is registered at edge 1. At edge 2 a
LOOKUP reads the tag words of all ways, and a FILL or RELEASE writes its own word. At edge 3 the compare
uses the words read and the pin, claim and LRU flops, with the updates of the op one ahead bypassed when
its set matches. At edge 4 a full hit reads its data, a FILL writes its data, the report is registered and
the flag updates reach the flops. Edges 5 to 7 are the same plain registers in every slice, so they are
folded and each response is counted for its collector half at edge 4.

In front of the slice sit the new-lookup register and the tracker op register, with the stalls of the
specification: a tracker op waits while a new lookup enters the same slice, a tracker LOOKUP waits while a
new lookup enters the same half or while its bank has no room, and a tracker op that has waited drops
``lkp_ready`` for a cycle. A neighbour slice of the same half stands for the rest of the collector half.
Ops to other sets pass through the modelled slice with a fixed outcome and must never be bypassed into the
modelled set.

Every op is also applied whole, in order, to a reference slice as it enters. The pipelined compare must
give the same result and way as the reference, a claimed way must never hit, every full hit must read its
own row's data, and at most one response per collector half may arrive in a cycle. The tracker side issues
only ops that the message model can issue: fills of one sector into pinned ways (a new row only into a
claimed way, with the row's own valids plus the filled sector), hand-over fills (another row's tag, no
valids, no data) into pinned ways, RELEASE of claimed ways and UNPIN of pinned, unclaimed ways. Lookups ask
for sector 0 or for both sectors.

The whole pipeline together with the bank did not finish within the time limit, and neither did the slice
alone with three of its ops in flight, so the file is run in two configurations.

.. list-table:: Pipeline model configurations
   :header-rows: 1

   * - configuration
     - ops of the modelled slice in flight
     - neighbour ops in flight
     - west bank
     - checks
   * - slice
     - 2
     - 0
     - not modelled
     - compare, bypass, set match, tag and data order, claimed ways
   * - bank
     - 1
     - 2
     - 3 entries, free ``rsp_ready``
     - half rule, bank room, starvation guard, bank overrun (no hand-over fills)

Both use 2 ways, 2 tags and 2 sectors in one modelled set, with ops of other sets besides. When the
pipeline is empty, its tag words, data, pins, claims and LRU must equal those of the reference slice. The
configurations leave out windows in which three ops of the modelled slice are in flight at once, hand-over
fills next to the bank, the 4-way LRU order (2 ways need
one LRU bit), a bank of 9 entries (the rule is checked at 3), a guard longer than one cycle, the east half
(the same as the west), SEC-DED, and sweep and BIST.

Decisions
---------

The specification left these open, and the models fixed them.

Fetch entries
   A fetch entry is the tracker's entry for a row, found by row key, and its index is ``frq_tag``. It
   lives from the row's first report to the marker of its last op. A row has one transfer in flight at a
   time, and sectors asked for meanwhile are sent in the next transfer, so ``frq_tag`` stays unique among
   fetches in flight.

Entry reservation
   The ingress admits a lookup only while entries in use plus reservations are below 32. A lookup gives
   its reservation back on a first-pass full hit or when its report merges into a row that has an entry,
   and turns it into the entry when its report allocates one. Without this, a miss report at the head of
   the report path can wait for an entry that only markers queued behind it would free.

Reports during give-up
   Once a row's UNPIN (or hand-over, below) has been issued, a report for that row that arrives before the
   marker is not merged. The lookup stays in its slot, keeps its reservation and is replayed as a new
   LOOKUP after the marker. A merge there would leave the row's way unpinned under a pending row.

Hand-over of freed ways
   A row that found its set fully pinned gets an entry that waits for a way, in age order per set. Where
   the tracker would unpin a way or release a victim in a set with such a row, it hands the way to the
   oldest one instead, with a FILL that writes that row's tag, no valids and no data. The write clears the
   claim, keeps the pin and misses for every key. A miss that claims a victim in a set with an older
   waiting row passes the victim to that row and waits itself. A way freed before the waiting row was
   known wakes the row at its marker. Replaying the waiter after an UNPIN, as first planned, lets a new
   lookup enter between the two and take the way.

Owed victims
   A victim to release or hand over is kept in the slot of the lookup that reported it and is sent when
   a marker credit is free, so the report path never waits for op credits. A slot that owes a victim
   issues no replay and takes no new lookup until the victim has been sent.

Markers
   FILL, RELEASE and UNPIN each take a marker credit. The tracker keeps the expected markers of each slice
   in issue order with the action due at each (retire a row, wake a waiting row) and checks every returning
   marker against the oldest. The report queue holds the waiting slots plus the marker credits.
   The RTL sizes it differently: the queue is 16 deep and admission counts every op in the slices,
   every captured report and every queued report against it. The queue pops every cycle and the
   tracker's stages never stall, so its credits always return and it cannot overflow; an assertion
   holds this in every testbench run. The model checked the first sizing, not this one (R4).

Give-up and replay timing
   A row gives its way up only with no transfer in flight, no sectors still wanted and no lookup attached
   to it. A waiter is replayed as soon as the FILL that completes its sectors has been issued, ahead of the
   row's UNPIN.

Bank room for replays
   A tracker LOOKUP enters only if its bank keeps one entry beyond those reserved while ``lkp_ready`` is
   high, because a lookup can be accepted at the same edge under the registered ``lkp_ready``. The
   registered ``lkp_ready`` counts the lookup accepted in the same cycle. A LOOKUP that is not a full hit
   gives its bank entry back at edge 4.

Bypass and victim order
   The bypass carries every flag update of the op one ahead when slice and set match (LRU on a hit, pin on
   a partial hit, pin and claim on a miss, claim cleared by FILL, pin and claim cleared by RELEASE, pin
   cleared by UNPIN). The victim is the first invalid free way, else the LRU way if it is free, else the
   first free way. LRU is touched by full hits, partial hits and claims.

Counterexamples and bench tests
-------------------------------

Each counterexample was found by rumur before the rule that removes it was in the model. The bench tests
repeat each case with the second lookup accepted 0 to 12 cycles after the reference event and with fill
delays of 0 to 8 cycles, so that the race is hit at some offset. Every one of them also checks that each
accepted ID is answered exactly once with its own row's data, that no sector is fetched while valid or in
flight, and that the tracker is empty at the end.

.. list-table:: Counterexamples
   :header-rows: 1

   * - counterexample
     - rule
     - bench test
   * - A lookup partial-hits its row just behind the row's FILL; the row is unpinned and forgotten before
       the report arrives, which then allocates the row again on an unpinned way.
     - retire at the marker, reports during give-up
     - ``miss_partial_behind_fill``: ways 1 to 3 of a set pinned by withheld fills, A misses on row X
       sector 1, B asks X sectors 0 and 1 around A's fill return, C asks row Y of the same set.
   * - A second miss on a pending row is merged after the row's UNPIN was issued, leaving the row pending
       on an unpinned way.
     - reports during give-up
     - ``report_during_unpin``: A and B both miss on row X sector 1 one cycle apart, C asks row Y of the
       same set after A's response.
   * - With every fetch entry held, a miss report at the head of the report path waits for an entry while
       the markers that would free one queue behind it.
     - entry reservation
     - ``fetch_entries_exhausted``: fills withheld, 33 misses on 33 rows of one slice; ``lkp_ready`` must
       drop after 32, and all 33 are answered once the fills return. A second run mixes misses with
       partial hits that merge.
   * - A way released in a fully pinned set is taken by a new lookup before the older waiter's replay
       reaches the slice.
     - hand-over of freed ways
     - ``pinned_set_oldest_waiter``: all four ways pinned, W waits, one row's fill returns, V asks another
       row of the set; W's fetch and response must come before V's.
   * - A woken waiter whose slot still owes a victim claims a second way.
     - owed victims
     - ``pinned_set_two_frees``: two rows of a pinned set finish in consecutive cycles while two lookups
       wait and a third arrives.
   * - A replay and a new lookup each take the last bank entry at the same edge.
     - bank room for replays
     - ``bank_full_replay_race``: ``rsp_ready`` low, hits fill the west bank while a replay becomes ready
       at the last free entry.
   * - ``lkp_ready`` registered from the count before the same cycle's acceptance admits one lookup too
       many.
     - bank room for replays
     - ``bank_fill_back_to_back``: ``rsp_ready`` low, a west lookup every cycle; acceptance must stop with
       the bank exactly full.

Results
-------

``make model`` generates each verifier under ``build/model/``, compiles it with ``-O2 -mcx16``, runs it on
2 threads and fails on an error, a stuck state, a failed liveness check or a run longer than 300 s. It
also applies each bad input in ``tests/cases/`` to a copy of its model and fails unless rumur reports an
error for it.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 1,822,177
     - 6,163,873
     - 171 s
     - no error
   * - pipeline model, slice configuration
     - 1,737,980
     - 15,840,632
     - 205 s
     - no error
   * - pipeline model, bank configuration
     - 1,633,760
     - 18,346,240
     - 171 s
     - no error

.. list-table:: Bad inputs
   :header-rows: 1

   * - input
     - bug put back
     - rumur reports
   * - ``model_messages_merge_during_unpin.patch``
     - reports for a row are merged during its give-up
     - invariant "a pending row's way stays pinned" failed
   * - ``model_slice_pipe_claimed_way_hits.patch``
     - the compare lets a claimed way hit
     - "a claimed way hit"
   * - ``model_slice_pipe_no_half_rule.patch``
     - a replay may enter beside a new lookup of the same half
     - "two responses for one collector half in one cycle"
