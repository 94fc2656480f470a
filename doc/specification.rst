=========================
Jesolo-EC specification
=========================

Jesolo-EC is the embedding-row cache of one memory-side cluster. It sits
between the pooling unit and the NoC port, takes one lookup per cycle and
answers with the requested 32 B sectors of a 128 B row. The top hashes each key
to one of eight slices, collects their responses, and owns every fetch to the
NoC. Each slice is a 4-way, 64-set, 32 KB partition that is hardened once and
placed eight times. The die carries four copies of the block.

A row is split into four sectors, and every sector has its own valid bit and
its own memory bank, so a sector behaves as an independent sub-line. This is
the scheme of the variable line-size cache in "High Bandwidth, Variable
Line-Size Cache Architecture for Merged DRAM/Logic LSIs" (Inoue, Kai and
Murakami), sections 3.1 and 3.2, where a replacement moves one, two or four
sub-lines in one transfer and the number is chosen per program. We keep one
tag per row rather than per sub-line, and we choose the transfer per embedding
table. A miss fetches its requested sectors together with its table's
hot-sector mask, in one transfer.

The ports and registers are specified in `interface.rst <interface.rst>`__ and
the notes for chip integration are in `integration.rst <integration.rst>`__.

Levels
======

=========  ===========  ============================  ===============  ===============
Level      Module       Instances                     Clocks           Modes
=========  ===========  ============================  ===============  ===============
top        jesolo_ec    one                           clk, aclk        func, shift
partition  jec_slice    g_slice[0..7].u_slice         clk              func, shift
=========  ===========  ============================  ===============  ===============

``NUM_SLICES`` is the sizing parameter of ``jesolo_ec``. It takes 4 or 8. The
hash below hands two key bits back through the slice index, which only works
for a power of two, and the 24-bit tag relies on it. Capacity scales with the
slice count and the lookup rate does not.

Keys, sets and slices
=====================

A key is 32 bits. We use these fields:

================  ===========  ============================================
Field             Bits         Use
================  ===========  ============================================
table             key[31:26]   selects the hot-sector mask
row               key[25:0]    row within the table
set               key[7:2]     set within the slice
tag               key[31:8]    stored in the tag macro
slice index       hash         see below
================  ===========  ============================================

For eight slices the index is ``{1'b0, key[1:0]}`` XOR the 3-bit fold of
``key[31:2]`` (the XOR of the ten groups ``key[4:2]``, ``key[7:5]`` up to
``key[31:29]``). For four slices it is ``key[1:0]`` XOR the 2-bit fold of
``key[31:2]`` (fifteen groups). Because ``key[1:0]`` enters exactly once, it
is recovered from the slice index, set and tag, so the tag needs no more than
24 bits. Consecutive rows land in different slices.

Slices 0 to ``NUM_SLICES/2-1`` form the west half of the collector, the rest
the east half.

Slice organisation
==================

A slice holds 4 ways of 64 sets of 128 B rows, which is 32 KB. Every macro
has its own wrapper with a clock gate whose enable is the macro's chip
enable.

==========================  ===============  =====  ==============  =============================
Use                         Macro            Count  Size (um)       Word
==========================  ===============  =====  ==============  =============================
tag and valids, one a way   fakeram7_64x28   4      14.63 x 6.00    valids[27:24], tag[23:0]
data, two a sector          fakeram_256x128  8      16.72 x 84.00   sector bits 127:0 or 255:128
check bits, one a sector    fakeram7_256x32  4      8.36 x 42.00    four 8-bit SEC-DED check bytes
==========================  ===============  =====  ==============  =============================

The tag macro is addressed by set. Data and check macros are addressed by
``{way, set}``, which uses all 256 words. Each sector is four 64-bit words,
each protected by a (72,64) Hsiao SEC-DED code. Encoding is done in the slice on
the fill path and decoding on the read path, so the spine carries only the
1,024-bit data buses.

A way is valid when any of its four valid bits is set. The slice also keeps,
in flops:

- a ``pin`` and a ``claim`` bit for each way of each set (512 flops),
- a true LRU order for each set, one bit for each of the six pairs of ways
  (384 flops).

These flops have no reset. The sweep that follows every reset clears them.

The read data of these macros is unknown in a cycle that follows no access,
so every use of it is qualified by the access of the cycle before. We use our
own whole-word macro models in every simulation, netlists included, because
the kit's models OR a write into the old word.

Pipeline
========

Edge 0 is the edge at which ``lkp_valid`` and ``lkp_ready`` are both high. A
tracker op counts its edges the same way, from edge 1 at which it enters the
slice.

=========  ======================  =====================================================================
Edge       Where                   Work
=========  ======================  =====================================================================
before 0   top, input path         slice index, set and tag computed from ``lkp_key``
0          top, spine south side   ingress register (valid, slice, set, tag, mask, ID, slot), ``clk_en`` of the slice set
1          slice, port edge        op register, one op a cycle from the lookup bus or the tracker bus
2          slice                   every tag macro access (read on a lookup, write on a fill or release)
3          slice                   four-way compare, sector valids, pin and claim, victim, outcome registered
4          slice                   every data and check macro access, LRU, pin, claim and report registered
5          slice                   SEC-DED syndrome of each 64-bit word
6          slice, port edge        correction and error flag, response registered
7          top, spine              collector writes the half's response bank
8          top, port               earliest take at the response port
=========  ======================  =====================================================================

All tag accesses happen at edge 2 and all data and check accesses at edge 4.
Single-port conflicts therefore cannot occur, and every slice sees its macros
accessed in op order. A ``FILL`` at edge 2 writes the tag word that a
``LOOKUP`` one op behind reads at its own edge 2, and the fill's data is
written at the edge before that lookup reads it.

The pin, claim and LRU updates of an op register at edge 4, one edge after
its compare. The next op's compare in the same set uses the updated values
through a bypass, so two back-to-back lookups to one set see each other's
victim choice.

Ops
===

The slice runs one op per cycle in order. Tags are written only by ``FILL``,
``RELEASE`` and the sweep.

==========  ======================================  ===============================  ====================
Op          Macros enabled                          State change                     Report
==========  ======================================  ===============================  ====================
LOOKUP      4 tag, on a full hit 2 data and         see below                        MISS unless full hit
            1 check per requested sector
FILL        its way's tag, 2 data and 1 check per   tag word written with the        FILL marker
            filled sector (none for a hand-over)    tracker's valids, claim cleared
RELEASE     its way's tag                           tag word written invalid,        RELEASE marker
                                                    pin and claim cleared
UNPIN       none                                    pin cleared                      UNPIN marker
SWEEP       4 tag, one set a cycle                  tags invalid, pin, claim and     none
                                                    LRU cleared
==========  ======================================  ===============================  ====================

A ``LOOKUP`` with an empty mask is treated as a lookup of all four sectors. Its
outcome at edge 3 is one of the following.

- **Full hit.** A way matches the tag, has a valid bit set, is not claimed, and
  holds every requested sector. The data and check macros of the requested
  sectors are read, LRU is updated and the response follows at edge 6.
- **Partial hit.** A way matches but lacks a requested sector. The way is
  pinned, LRU is updated and a ``MISS`` report carries the way and its valids.
- **Miss.** No way matches. Of the ways that are neither pinned nor claimed,
  the victim is the lowest one with no valid sector, else the least recently
  used way if it is free, else the lowest free way. Full hits, partial hits
  and claims update the LRU order. It is pinned and claimed,
  and the report carries it with valids 0.
- **All pinned.** No way matches and every way is pinned or claimed. Nothing
  changes, and the report says so.

Pins, claims and LRU
====================

``pin`` means the row in that way has a fetch in flight or a lookup waiting
for it. A pinned way is never chosen as victim, so a waiting lookup's replay
finds its row where it left it.

``claim`` means the way was chosen as victim and its tag word still holds the
old row. A claimed way never hits, for any key, and its valids are reported
as 0. Without it a lookup to the old row could partial-hit the victim and
fetch into a way that is about to be overwritten (D1). The claim ends with the
way's first ``FILL``, or with ``RELEASE`` when the tracker merges the miss into
a row that is already pending. ``RELEASE`` writes the tag word invalid instead
of restoring it, because a lookup to the old row may have allocated it in
another way meanwhile.

Miss handling
=============

The fill tracker at the top owns every fetch. It holds:

- 32 row entries, one per pending row, with the row's key, slice, way, and
  its valid, in-flight and wanted sectors. The entry's index is the fill
  request's tag. An entry lives from the row's first report until the marker
  of the row's last op has returned.
- 64 waiting slots, one per lookup that is accepted and whose response is not
  yet written into a response bank. The slot is freed at the edge after that
  write.
- a report queue of 16 entries between the slices and the tracker.
- two fill-return buffers. The front buffer, which drives the fill data into
  the slices, holds its data once for each half of the spine, so each copy
  reaches the fill pins of four slices.

Reports are handled one a cycle, in the order in which each slice sent them.

- A report for a row without an entry allocates one, and the slice's way
  (the partially hit way or the victim) becomes the row's way. The requested
  sectors that are not valid, together with the table's hot-sector mask less
  what is valid, are wanted.
- A report for a row with an entry merges. The row keeps its way, and a
  victim that the slice chose for the report is given back. Requested sectors
  that are valid, in flight or wanted are shared. When a requested sector is
  neither valid, in flight nor wanted, it is added to the wanted sectors
  together with the table's hot-sector mask less what is valid, in flight or
  wanted.
- A row has at most one transfer in flight. Its wanted sectors leave in one
  transfer when none is out, so at most one fetch is in flight for any sector
  and ``frq_tag`` is unique among requests in flight.
- A fill is written by a ``FILL`` op whose tag word carries the row's valids so
  far together with the fill's own sectors. A fill thus sets only its own valid
  bits.
- A waiting lookup is replayed as a ``LOOKUP`` as soon as the ``FILL`` that
  completes its sectors has been issued. Ops enter a slice in order, so the
  replay sees the fill and hits.
- A row gives its way up once it has no transfer in flight, no wanted sectors
  and no lookup attached. Its replays are issued before the ``UNPIN``, so they
  reach the slice first.
- The op queue takes a fill first, then a way from the give-up engine, then a
  replay. Ready replays are picked in rotating slot order, starting after the
  slot picked last, so a ready slot is picked before any other slot is picked
  twice. The give-up engine takes owed victims and idle rows in turn while
  both wait, each in rotating order. An idle row is therefore served after
  at most 63 other give-ups (31 idle rows and 32 owed victims), and an owed
  victim after at most 127 (63 owed victims and 64 idle rows). One give-up
  takes five cycles of search and then waits for room in the two-entry op
  queue, which fills take first. At most two fills, one from each return
  buffer, can go ahead of it, because a third needs the credit of a fill
  that has entered its slice. The head op enters its slice within 17 cycles
  (the starvation guard), so one give-up takes at least 6 and at most
  5 + 3 x 17 = 56 cycles. An idle row's ``UNPIN`` therefore enters its slice
  at most 64 x 56 + 2 x 17 = 3,618 cycles after the row became idle, while
  ``rsp_ready`` is high. A hand-over whose receiving row takes a report in
  the cycle of the offer is dropped and waits for its turn again, which
  adds one such round each time. Fill requests are sent in rotating row
  order as credits allow.
- Under a stream of lookups into one slice, where tracker ops for that slice
  enter through the starvation guard, a lookup is answered within
  29,500 + 6L cycles of its acceptance (29,590 at L = 15), where L is the
  fill round trip and ``rsp_ready`` is high. Its replay is ready at most
  2 x (10 + 32 + L + 34 x 17) cycles after acceptance: report, fill request,
  round trip, and its fill behind 31 others and two queued ops, twice when
  it joins a row with a transfer out. Ahead of the ready replay enter at most
  63 replays and, for each of the 63 other slots, the fill, ``RELEASE`` and
  ``UNPIN`` of at most two lookups (the one it holds and one taken after its
  replay), besides one fill and one ``UNPIN`` for each of the 32 row entries. That
  is 505 ops, or 8,585 cycles. A lookup whose row waits for a way handed over
  from another row of its set, or that is held while its row's way is given
  up (S1), goes through both steps once more for each. The testbench's
  ``backpressure`` run fails a 3,000-cycle stream of this kind on any wait
  over 2,000 cycles, which catches a pick that starves a slot.

The rules below keep the tracker's view in step with the slices. They were
settled with the message model (`protocol_models.rst <protocol_models.rst>`__),
whose counterexamples become testbench cases.

- **Markers (D2).** Every ``FILL``, ``RELEASE`` and ``UNPIN`` returns a marker down
  the in-order report path. The tracker keeps no list of owed markers: it works
  out each marker's action from the state of the row that the marker names
  (giving up its way, handing it over, or still filling), so a marker that no
  row expects is not detected (R5). A row's entry is retired only when the marker of
  its last op has returned. A report for the row that arrives before that is
  merged or held, never allocated afresh.
- **Hold while a way is given up (S1).** Once the tracker has sent a row's
  ``UNPIN``, or handed its way over, a report for that row that arrives before
  the marker is not merged. The way is about to lose its pin and could be taken
  as a victim before any fetch lands. The lookup is held in its slot and
  replayed as a new lookup after the marker has returned.
- **Admission (D4, S2).** The ingress accepts a lookup only while there is a
  free waiting slot and the row entries in use plus those reserved stay below
  32. Every accepted lookup reserves an entry. A first-pass full hit, or a
  report that merges, gives the reservation back, and a report that allocates
  turns it into the entry. A held lookup keeps its reservation. Handling a
  report therefore never waits for a free entry.
- **Owed victims.** A victim that has to be given back is parked in its
  lookup's slot and sent when the tracker can issue an op, so the report path
  never waits for one. A slot that still owes a victim issues no replay until
  the victim has been sent, because it could otherwise claim a second way.
- **Fully pinned sets (D20).** A report that found every way of its set pinned
  or claimed allocates its row's entry in a waiting-for-way state and joins the
  set's age queue. When a row of that set would give its way up, or a victim
  would be released, the tracker hands the way to the oldest waiting row
  instead. The hand-over is a ``FILL`` with the new row's tag, valids 0 and no
  sectors, which clears the claim and keeps the pin. The way then misses for
  every key, the new row is pending on it, and its fetch is issued. A miss
  that claims a victim in a set where an older row waits hands its victim to
  that row and joins the queue itself. A way freed before any row waited
  wakes the oldest waiting row when its marker returns, and that row's
  lookups are replayed. A younger lookup can therefore never
  take a freed way ahead of an older waiting row.
- **Op entry (D3).** At most one ``LOOKUP`` a cycle enters the slices of each
  half, counted where the op enters the slice. A tracker op enters beside a new
  lookup only in another slice, a tracker ``LOOKUP`` only in the other half, and
  only when its response bank has an entry free for it. ``lkp_ready`` counts a
  waiting tracker ``LOOKUP`` as if it entered, so a replay and a new lookup
  accepted at the same edge can never overrun a bank (pipeline model).
- **Starvation guard (S3).** New lookups have priority over tracker ops because
  the ingress register cannot stall. A tracker op that has waited 16 cycles
  forces ``lkp_ready`` low for one cycle, which frees the op slot for it.
- **Drain before sweep or BIST (D7).** A sweep or BIST started from a register
  first drops ``lkp_ready`` and drains every fetch, waiter, pin and response.
  Only then do the slices start. Otherwise a fill landing after the sweep would
  build its tag word from the tracker's stale valids and mark swept sectors
  valid again.

The report queue takes at most two reports a cycle (one for each op bus), and
the ingress admits a lookup only while the queue has room for the reports
that the lookups and ops already in the slices can still send.

Protocol models
---------------

The rules above, and the bank rules under "Response bank depth", were fixed
with two Murphi models before the tracker and slice control were written. The
models, their sizes and what they leave out are described in
`protocol_models.rst <protocol_models.rst>`__. Each counterexample they found
becomes a testbench case:

======  ====================================================  ===================================
Case    Failure without the rule                              Testbench
======  ====================================================  ===================================
CE-1    partial hit behind its row's fill allocates the       ``partial``, section "ce-1"
        row again on an unpinned way
CE-2    report merged while its row gives up its way          ``partial``, section "ce-2"
CE-3    more misses admitted than row entries, deadlock       ``tables``, section "ce-3"
CE-4    new lookup takes a freed way ahead of an older        ``tables``, section "ce-4"
        waiting row
CE-5    woken row that still owes a victim claims a           ``tables``, section "ce-5"
        second way
CE-6    replay and new lookup take the last bank entry at     ``backpressure``, section "ce-6"
        one edge
CE-7    ``lkp_ready`` from the count before the same cycle's  ``backpressure``, section "ce-7"
        acceptance overruns a bank
======  ====================================================  ===================================

Uncorrectable errors
--------------------

A single-bit error in a 64-bit word is corrected and counted. A word with an
uncorrectable error is returned raw, the response's error flag is set, and the
word is counted. The sector stays valid, so later lookups to it report the
error again until the row is replaced or the cache is swept (D21).

We chose not to invalidate the sector. Invalidation would need a tag write
from the read path, outside the tracker's op order, which can race with a fill
of the same row in flight and breaks the marker rule above. The rows are
read-only copies, the requester must act on the error flag in any case, and
software can clear the whole cache with a sweep.

Clocking
========

========  ========  =========================================================
Clock     Period    Use
========  ========  =========================================================
clk       714 ps    core logic, slices, every lookup, fill and response port
aclk      1,428 ps  AXI4-Lite slave and its registers
========  ========  =========================================================

``aclk`` is divided from the core clock outside the block and rises with every
second rising edge of ``clk``. The two clocks are related and are timed
together, so no path between them needs a synchronizer. A path from one to the
other has one core cycle. A request from ``aclk`` to the core is passed as a
toggle that the core turns into a single-cycle event, because a one-cycle
``aclk`` pulse lasts two core cycles. Core counters are read directly over the
related crossing.

Clock gating
------------

Each slice's clock passes a slice-level gate at its clock port and then unit
gates inside the slice. At least 90% of the flops of each level sit behind a
unit gate, and each macro has its own gate.

- The slice gate's enable is the slice port ``clk_en``. It is registered in the
  top at edge 0 together with the op, so it leaves the top one cycle ahead of
  the edge that registers the op in the slice (D10). The register sits on the
  south side of the spine, and each slice's clock and enable pins sit together
  in the middle of its port edge.
- ``clk_en`` stays high for the op's whole life in the slice, through the edge
  after the last flop that the op sets, and while the slice is sweeping or
  running BIST. Every valid flag is thus cleared before the gate closes (D6).
- ``scan_en`` and ``test_mode`` force every clock gate open.

The enable path from the ``clk_en`` register to the slice gate is the
longest single-cycle path between the levels. The register sits near the
middle of the spine's south side, and the farthest slice gate (slice 1 or 6,
end column, north row) is about 320 um west or east and 100 um north of it,
some 420 um of wire. The gate sits at the slice's clock root, so it is clocked
earlier than the register by the insertion delay of the top's tree below the
slice port, which comes out of the cycle. We removed the hash from this cycle
for that reason (D10). Placed and routed timing of every ``clk_en`` path at the
slow corner, with the clock trees built, is the check.

Resets
------

Both resets are synchronous and active low, and the kit's scan flops have no
asynchronous reset.

- ``rst_n`` reaches the top's logic through one registered copy, and each
  slice through its own registered copy, which the top holds low for at least
  8 cycles after ``rst_n`` rises, with the clock running. Inside the slice the
  reset is registered once more.
- The ``clk_en`` register resets to 1 and the reset is ORed into every unit
  gate's enable, so every slice flop sees the reset with its clock running
  (D5).
- After ``rst_n`` rises, every slice sweeps its 64 sets and ``lkp_ready`` stays
  low until the sweep has ended.
- ``aresetn`` resets only the AXI4-Lite slave and the registers in the ``aclk``
  domain.
- ``rst_n`` also clears the four port registers ``lkp_ready``, ``rsp_valid``,
  ``frq_valid`` and ``frt_credit`` at the edge at which it is first sampled
  low, so that no port takes a transfer while the logic behind it is in reset.
  Those registers drive pins on the south edge, and the pooling unit and the
  NoC port that share the reset abut that edge too. The requirements place
  only AXI4-Lite and the clocks on the west edge, so we place the ``rst_n`` pin
  on the south edge between the pooling unit's and the NoC port's pins. On the
  west edge it stood about 600 um from those registers, which its 357 ps
  budget cannot cross in the same cycle. From the south edge it reaches them
  like the port pins beside it, over the south row and along the spine's
  middle.

What each reset alone does at the ports is given in
`interface.rst <interface.rst>`__.

Test
====

- **Scan.** Full scan with synchronous resets, shifted at 100 MHz in mode
  ``shift``. Each slice has 16 chains. The top has 16 core chains. Core chain
  ``i`` runs from ``scan_in[i]`` through chain ``i`` of slices 0 to 7 in order,
  then through a share of the top's ``clk`` flops from the east end of the
  spine to the west, to ``scan_out[i]``. The ``aclk`` flops form chain 16
  (``scan_in[16]`` to ``scan_out[16]``). The RTL wires the chains through the
  slices, and the flow swaps in the scan flops and stitches them.
- **Memory BIST.** Each slice has a March C- engine that tests its 16 macros in
  parallel, at speed in mode ``func``, with whole words of solid 0 and 1
  backgrounds. It is started from the control register, after the same drain
  as a sweep. March C- takes 10 operations a word, so a slice needs 2,560
  cycles for its 256-word macros (the 64-word tag macros finish earlier), and
  a sweep of 64 cycles follows. The pass or fail of each slice is kept in the
  status register.

Floorplan
=========

The floorplan scripts build the arrangement below and find every object by
query. Measured outlines and utilizations are kept in the run records.

Slice
-----

- 200.2 x 142.6 um at 63% utilization, routed on M1 to M6. The macro stack
  sets the height (see "Slice outline").
- The eight data macros stand in four mirrored pairs along the edge away from
  the spine, one pair a sector (``MY`` left, ``R0`` right), so their pins face a
  channel that holds the sector's read and write registers. The check macro of
  each sector sits at the inner end of its pair.
- The tag macros and the control logic sit near the middle of the port edge.
- Every port is on the port edge, in the same sector-interleaved order as the
  die's south edge, so the interleave is done inside the slice.
- Rails on M2, straps on M5 and M6, supply pins on M6.

Top
---

- 846.7 x 401.2 um (2.1:1), routed on M1 to M7, with M8 and M9 for power
  only.
- Two rows of four slices face a horizontal spine of 100.4 um that holds all
  top logic. The south row is placed ``MX``, so every slice shows its port
  edge to the spine in the same bit order.
- Slices 0 to 3 fill the two western columns (the west half) and slices 4 to 7
  the eastern ones, in a serpentine order so that each scan chain steps
  between neighbours. Channels between slices are plain and 11.7 um wide.
  Slice origins lie on a 0.576 um grid, the least common multiple of the
  track pitches of M2 to M7, so that every slice pin lies on a top track.
- Over the slices only M7 is free and it runs north-south, so every east-west
  top wire runs in the spine, on M4 and M6.
- The collector is a tree along each half of the spine that ends in that
  half's response bank in the middle.
- Lookup, response and fill pins lie in the middle 300 um of the south edge,
  pooling unit on one side and NoC port on the other, in the order of
  `pin_order.rst <pin_order.rst>`__. They reach the spine on M7 over the two
  middle slices of the south row. A 10 um strip along the south edge holds no
  cells, so every south pin runs straight up on M7 into the spine, where its
  port buffer stands. ``rst_n`` lies between the two groups of pins. AXI4-Lite, the
  clocks, ``aresetn`` and the test pins are on the west edge at the spine's
  end.
- Bumps lie on a 50 um grid, VDD and VSS alternating.

Sizes and margins
=================

Macro area
----------

=================  =====  =============  =================
Macro              Count  Area (um2)     Total (um2)
=================  =====  =============  =================
fakeram7_64x28     4      87.8           351
fakeram_256x128    8      1,404.5        11,236
fakeram7_256x32    4      351.1          1,404
**slice**          16                    **12,991**
=================  =====  =============  =================

The block holds 128 macros, 0.104 mm2 in all.

Slice outline
-------------

Utilization is counted as OpenROAD counts it, standard cells and macros over
the core area.

- Width is set by the data macros. The eight alone are 8 x 16.72 = 134 um
  wide. With a 16 um register channel in each pair, four pairs take
  4 x (2 x 16.72 + 16.02) = 197.8 um, 198.1 um on the site grid, and a
  1.08 um inset on each side gives a 200.2 um slice.
- Height is at least the stack of a data macro (84 um), a check macro
  (42 um), their 2 um halos and a 10 um strip of port logic, 140 um, or
  140.4 um of core in whole row pairs. The slice is 142.6 um high.
- At 63% that core (198.1 x 140.4 um) holds 17,520 um2 of cells and macros,
  which leaves 4,530 um2 for standard cells beside the 12,991 um2 of macros.
- A cell area ``A`` above 4,530 um2 makes the slice taller by
  ``(A - 4,530) / (0.63 x 198.1)`` um, 0.8 um for every 100 um2.

The first synthesis of the complete slice gives about 23,400 cells including
the 16 macros, with 6,758 flops and 3,565 um2 of standard cells, or
4,058 um2 after the scan swap. That is 470 um2 below the 4,530 um2, so the
stack sets the height. The floorplan is at 61.3% and placement, with its
buffers, at 63%. The estimate of 37,000 cells a slice was high.

The outline at 63% is therefore 200.2 x 142.6 um (0.0285 mm2), and the top's
die follows from it (see "Top outline"), 846.7 x 401.2 um or 0.340 mm2. The
clock tree and its hold buffers (about 6,700, most on scan paths and at the
memories' 50 ps hold) take the routed slice to 67% in the same outline.

Slice port edge
---------------

The slice has 1,153 input and 1,131 output signal pins, 2,284 in all, mostly
the fill bus (1,024) and the response (1,054). On a 200 um edge that is one
pin per 88 nm. One pin on every second M5 track (96 nm) would need 219 um, so
the pins use two vertical layers (M3 and M5).

Spine width
-----------

Every east-west top wire runs in the spine (D8). We count the wires at the
busiest cut, between one half and the middle:

=======================================  ======
Wires                                    Count
=======================================  ======
response bus of the half                 1,054
fill data bus                            1,024
lookup bus (set, tag, mask, ID, slot)    52
tracker bus                              60
reports of four slices (58 each)         232
per-slice control and maintenance        28
scan chains (in and out of a slice)      32
scan enable, test mode                   2
**total**                                **2,484**
=======================================  ======

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um. A
75 um spine offers about 1,900 usable tracks of its 2,734 (D8), so about 70%
is usable once the spine logic's pin access and the M6 straps have taken
their share. At that fraction the cut needs 2,484 / (0.70 x 36.5) = 97 um, so
the 100.4 um spine leaves about 3%. This margin is small. The top's global route
without overflow is the check, and the reports of a half can be gathered into
two report buses (116 wires instead of 232) if it fails.

Top outline
-----------

Four slices and three channels of 11.7 um take 4 x 200.2 + 3 x 11.7 = 836.1 um,
and margins of 5.2 and 5.4 um give 846.7 um (a column pitch of 211.97 um, 368
steps of the 0.576 um slice grid). Two slice rows, the spine and the
pin strip take 2 x 142.6 + 100.4 + 10.3 = 395.8 um, and a 5.4 um
margin on the north side gives 401.2 um, a ratio of 2.1. Every um that the
slice grows in height adds 2 um to the die.

The south edge carries 2,163 signal pins (lookup 46, response 1,039, fill
request 43, fill return 1,035) in the middle 300 um, one pin per 139 nm, or
about two M7 tracks (64 nm pitch) per pin.

Port budgets and the input cycle
--------------------------------

============  ==========  ========  =====================================
Ports         Budget      Left      Use of what is left
============  ==========  ========  =====================================
lkp, rsp      286 ps      407 ps    hash into the ingress register
frq, frt      357 ps      336 ps    straight into or out of a register
axi           715 ps      692 ps    on the 1,428 ps ``aclk`` cycle
============  ==========  ========  =====================================

"Left" is the period less the budget and the 21 ps setup uncertainty. After
5% on-chip variation the input cycle keeps about 390 ps for the port buffer,
the 3-bit XOR fold (four gate levels) and the register's setup. We moved the
hash here because the enable path from edge 0 to the far slice's clock root has
no room for it (D10). Every port output is driven from a register through at
most one 2:1 multiplexer (the older of the two bank heads) and buffers.

Tag cycle
---------

The cycle from edge 2 to edge 3 is the tightest in the slice (D11).

==========================================  ======
Item                                        ps
==========================================  ======
clock period                                714
setup uncertainty                           -21
5% on-chip variation, taken on the period   -36
tag macro clock-to-output, 218 ps + 10%     -240
**left for compare, victim and setup**      **417**
==========================================  ======

The macro's figure comes from a typical-only model, so we add 10% for the slow
corner and treat the result as an estimate. Compare, sector-valid check, claim
and pin qualification and the victim choice must fit in the 417 ps. The LRU,
pin and claim next state took about 425 ps on top of that, so it registers at
edge 4 with the bypass described above, and the pin, claim and LRU bits of the
set are fetched a cycle ahead of the compare. Placed timing of the compare stage is the
check.

Hit latency
-----------

A full hit with no contention is registered on the response port at edge 7
and taken at edge 8, counting from edge 0 (D13). The latency is therefore 8
cycles against the specification's 9. Contention adds cycles only while the
response port is not ready or a bank holds older entries.

Response bank depth
-------------------

Each half has its own bank with one write port, so two responses of one half
can never meet in one cycle (D3). An entry is reserved at acceptance for a new
lookup, or at slice entry for a replay. It is freed when its response is
taken, or at edge 4 when the lookup turns out not to be a full hit.

- A lookup accepted at edge ``k`` is taken at edge ``k + 8`` at the earliest,
  so a stream of hits into one half holds 8 entries at any time.
- ``lkp_ready`` for edge ``k`` is registered at edge ``k - 1`` and cannot see
  that the entry of the lookup accepted at ``k - 8`` is taken at edge ``k``.
- The bank therefore needs 8 + 1 = 9 entries for that stream to run at one
  lookup a cycle.
- ``lkp_ready`` is registered from the reservations after the current
  cycle's acceptance and counts a waiting tracker ``LOOKUP`` of the half, so
  a bank never holds more than 9.

The two banks hold 2 x 9 x 1,040 = 18,720 flops, which dominates the top's
cell count.

Throughput
----------

The response port answers at most one lookup a cycle, so at one lookup a cycle
it is exactly full. A stream of hits runs at 100%, which a testbench run
asserts. With misses it cannot (D22).

- A miss leaves an empty response slot at its edge 8. The slot is lost unless
  a queued response, or a replay, fills it.
- A response is queued only when the port had two ready in some earlier
  cycle (a hit and a replay), and while the banks are full ``lkp_ready`` is
  low.
- With 10% misses, two responses reach the banks in about 9% of the cycles
  (a hit and a replay) and none in about 9% (a miss and no replay). The
  backlog walks up and down without drift.
- A bank of 9 has about 4 entries held by the lookups of its half in flight,
  so the two banks leave about 10 entries for backlog. ``lkp_ready`` drops
  when a bank is full, and the port idles when the backlog is empty at a
  miss's slot. A driftless walk over about 10 places loses some 2 to 3% of
  the cycles at its ends, so we expect about 97%.

The specification's goal of 95% therefore leaves a margin of about two
points. The workload run measures it (``FIGURE lookup_rate_pct``).

The starvation guard (S3) costs a lookup cycle only when a tracker op has
waited 16 cycles. On hashed traffic a replay is blocked with chance 1/2 a
cycle and a fill or unpin with chance 1/8, so 16 cycles of waiting happen
about once in 65,000 replays and the cost cannot be measured. On a stream
that sends every lookup to one slice while tracker ops for that slice are
due (or to one half while replays are due there), the guard takes one cycle
in 17, which gives 94%. That
stream misses the 95% goal by design, because ops that free tracker tables
must get in. A replay also waits while its bank is full, which the guard
bounds in the same way.

Tracker tables and fill latency
-------------------------------

An accepted lookup reserves a row entry from acceptance until its report is
handled or its response is written, about 10 cycles, so about 10 entries are
reserved at one lookup a cycle and 22 are left for pending rows. A row holds
its entry for the fill round trip ``L`` and about 30 cycles more (report, fill,
pick, replay, the give-up engine, ``UNPIN`` and its marker). New rows arrive
at about one per 10 lookups, so on average ``0.1 x (L + 30)`` rows are
pending, and the count varies about that mean by about its square root.
Admission stops whenever the count reaches the 22 free entries. For the
rate to keep 95%, the count must reach them seldom, so we keep its mean one
and a half deviations below them:
``0.1 x (L + 30) + 1.5 x sqrt(0.1 x (L + 30)) < 22``, that is ``L`` up to
130 cycles. A margin of one deviation would allow 148 cycles and the mean
alone 190. The waiting slots allow ``(64 - 10) / 0.1 = 540`` cycles. Beyond
that admission slows the lookups rather than losing them (D4, S2). A run of
the workload at fixed NoC latencies on a copy of the design gave 97.3% at 40
cycles, 95.0% at 140, 88.6% at 185 and 76.5% at 300 (R1), so 140 cycles
leave no margin and the bound given for integration is 130 cycles (93 ns).
The testbench's own runs use 20 to 60 cycles.

Two fill-return buffers sustain 0.1 fills a cycle while the credit loop
(buffer freed, credit pulse, next ``frt_valid``) is shorter than 20 cycles.

Cell counts
-----------

============  ============  ==========  ==========================================
Level         Requirement   Ceiling     First synthesis
============  ============  ==========  ==========================================
jec_slice     37,000        74,000      about 23,400 with the 16 macros, 6,758 flops
jesolo_ec     33,000        66,000      76,191 with the 8 slices, 28,126 flops
============  ============  ==========  ==========================================

The top is 10,000 cells over its ceiling, where about 55,000 were expected
(D9). The two response banks hold 18,708 of the 28,126 flops and a
read multiplexer for each of their 1,040 bits. The tracker's row
entries (2,190 flops), fill buffers (2,072), waiting slots (1,545) and report
queue (1,095) hold most of the rest. The top misses its cell ceiling until
this count comes down.

IR drop split
-------------

The limit is 3% per rail at 1.25 times full load, which is 2.4% at full load.
The workload run may accept only 95% of cycles, so its current can be 5%
below full load. The drops measured with it must add up to at most
2.4% x 0.95 = 2.28% (D12). The sign-off IR runs use the heavier load of one
busy slice (below). We also scale those drops by 1.25 and hold them to
the same shares, which is stricter than this split, and list what misses.

===========  =========  ==============
Level        Limit      At 0.63 V
===========  =========  ==============
slice        0.55%      3.5 mV
top          1.70%      10.7 mV
**sum**      **2.25%**  **14.2 mV**
===========  =========  ==============

The sum leaves 0.03% (0.2 mV) against 2.28%. The kit's Liberty charges every
macro access 2.69 pJ, or 3.77 mW at 1.4 GHz, where the specification takes
4 mW for a data macro, 1.5 mW for a check macro and 1 mW for a tag macro. Over
a lookup's 16 macros that is 60 mW against 42 mW, so the runs err high in
total, although a data macro alone is 6% low.

One busy slice
--------------

The hash spreads ordinary traffic, but nothing stops the pooling unit from
sending a four-sector lookup every cycle to one slice (S5). That slice then
carries the whole SRAM load:

========================  =====  ===========  ==========
Macro                     Count  mW each      mW
========================  =====  ===========  ==========
fakeram_256x128           8      4            32
fakeram7_256x32           4      1.5          6
fakeram7_64x28            4      1            4
**one slice**             16                  **42**
========================  =====  ===========  ==========

At 1.25 times this load the slice draws 52.5 mW of SRAM power, 83 mA per rail
at 0.63 V, eight times its share on hashed traffic (5.25 mW). Most of it
(40 mW) is in the data macros, which cover 39% of the slice's area.

- The slice grid must carry 83 mA and the busy slice's standard-cell current
  from the M6 pins to the data macros within 3.5 mV.
- The top grid must deliver the same current to that slice's pins within
  10.7 mV. The slice lies under about 11.6 bump sites of the 50 um grid, about
  5.8 of each rail, so each VDD bump above it carries about 14 mA of SRAM
  current and little of it has to flow sideways from other slices.

A slice runs one op a cycle, and each miss brings a fill, a replay and an
``UNPIN`` into it, so a stream into one slice with 10% misses is accepted in
about 1 / 1.3 = 77% of cycles. The testbench's ``one_slice`` run offers such
a stream and gives this load. Both levels' sign-off IR runs use its
activity. By the kit's Liberty every memory access costs the same, so the
slice draws 76 mW in that run, the tag memories as much as the data
memories.

- The slice grid has M5 straps every 2.7 um over the whole core, and the
  short tag memories have their own denser and wider M5 straps. The drop is
  0.45% on VDD (at a tag memory) and 0.36% on VSS, within the slice's 0.55%.
  At 1.25 times the load VDD reaches 0.57%, which is listed as open.
- The top charges every slice the busy slice's power, so its run carries
  eight busy slices and overstates the load of one.

Targets that the project measures itself
========================================

The sign-off command does not measure these. The project's own scripts do, on
the final netlists with the testbench's activity.

=====================================================  ========================  =====================================
Target                                                 Limit                     Measured by
=====================================================  ========================  =====================================
hit latency, no contention                             at most 9 cycles          ``FIGURE hit_latency_cycles``
lookup rate, sustained workload                        at least 95%              ``FIGURE lookup_rate_pct``
standard-cell power, idle, clock running               at most 15% of full load  power script, idle run
one single-sector lookup every four cycles             at most 35% of full load  power script, sparse run
flops behind clock gates, slice gate ahead             at least 90%              gating script, each level
SLVT cells                                             at most 35%               netlist count
macro enables per lookup                               see below                 enable counts of the workload run
scan shift through every chain                         all 17 top chains         scan shift simulation
no control output unknown after reset                  none                      four-state reset simulation
timing across the hierarchy                            no negative slack         flat timing run
utilization, keep-outs, pin sides, layers, chains      as in the floorplan       floorplan check in CI
=====================================================  ========================  =====================================

Power figures use the specification's SRAM figures scaled by each macro's
access rate and are marked as estimates.

The enable counts follow from the op table. Over a run, each macro's enables
must equal the sum over the ops that reach its slice: 4 tag enables per
``LOOKUP`` and ``SWEEP`` set, 1 per ``FILL`` and ``RELEASE``, none per ``UNPIN``,
and 2 data and 1 check enables per requested sector of a full hit and per
filled sector of a ``FILL``. A four-sector full hit thus costs 16 enables, and a
four-sector miss that fetches all four sectors costs 4 + 13 + 16 = 33 over its
lookup, fill and replay.
