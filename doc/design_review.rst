====================
Design review table
====================

The plan of Jesolo-EC was reviewed before design work began, by reviewers who
had no part in it and saw only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Findings D1 to D22 come
from that review. A second reading of the plan and the requirements, in which
nothing was run, gave the cases S1 to S5. The changes that design work later
made to the plan (row entries as fetch entries, the reservation at admission,
holding reports during give-up, the hand-over of freed ways, the report queue
and the stretched slice reset) were reviewed again by a reviewer with no part
in them, who worked cases through them and ran the testbench on a copy; R1 to
R6 are its findings. A later trial of a port stage behind the response banks
was reviewed the same way, with directed tests on copies; R7 and R8 are its
findings. R9 and R10 were found later by directed streams through the
testbench. Every fix below is part of the
`specification <specification.rst>`__.

The last column names the testbench run, protocol model or flow run that
covers the finding, and for D1 to D10 what it gave when last run. Every
testbench run named there passed on commit b938964, in the simulator
(``make bench-top``) and in the sign-off command's bench, mutant and coverage
runs of both levels; both protocol models passed ``make model`` and caught
each of their planted faults. The sections added for R7 passed on commit
6fdb5dc, in the simulator and in the sign-off command's bench, mutant and
coverage runs of the top. Other results are reported in the README and
the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Way 3 holds row A with sector 0 valid and is chosen as victim for row
       B. A lookup to A for sectors 0 and 1 partial-hits way 3 and fetches A's
       sector 1 there. After both fills, A's replay returns B's sector 0 with
       clean ECC.
     - serious
     - A ``claim`` flop per way. A claimed way never hits and reports valids 0.
       ``RELEASE`` invalidates a victim that the tracker merges elsewhere.
     - testbench ``partial`` (section "d1"), ``model/jec_slice_pipe.m``
   * - D2
     - A lookup to pending row B enters one op ahead of B's ``FILL`` and
       misses into way 2. The tracker has retired B and unpinned way 1, so the
       late report fetches B into way 2 as well, and B then hits two ways.
     - serious
     - ``FILL``, ``RELEASE`` and ``UNPIN`` return markers on the in-order report
       path, and a row is kept until its last marker returns.
     - ``model/jec_messages.m``, testbench ``partial`` (sections "d2" and
       "ce-1")
   * - D3
     - A new lookup to slice 0 and a replay to slice 1, or a lookup held one
       cycle by a ``FILL`` and two more ops a cycle later, register in one half
       at one edge. The slices cannot stall, so a response is overwritten.
     - serious
     - At most one ``LOOKUP`` per half enters the slices a cycle, counted at
       slice entry. One response bank per half with one write port.
     - ``model/jec_slice_pipe.m``, the answered-once scoreboard of every
       run, with fills contending in ``backpressure`` (sections "ce-6" and
       "ce-7" for the bank limits, and "both banks filled with rsp_ready
       low") and ``workload``
   * - D4
     - All 32 fetch entries and 64 waiters are busy (a cold burst, or a fill
       round trip above 320 cycles) while ``lkp_ready`` stays high. The next
       miss report has nowhere to go, the lookup is lost and its pin leaks.
     - serious
     - Admission reserves a waiting slot for every lookup that has not
       reported yet. A full hit gives it back.
     - testbench ``tables`` (sections "waiting slots" and "slow return
       under random load")
   * - D5
     - With no op in a slice, ``clk_en`` falls during ``rst_n``, the slice gate
       closes and the synchronous reset never reaches the slice flops. Stale
       pins pile up until sets are fully pinned.
     - serious
     - ``clk_en`` resets to 1, the reset is ORed into every gate enable, and
       the slices' reset is held 8 cycles with the clock running.
     - testbench ``core_reset`` (reset in mid-traffic, one-cycle reset),
       the four-state reset simulation, netlist runs from a random start
       state
   * - D6
     - A lone lookup's response valid, set at the slice's last edge, is never
       cleared because the next edge is gated. The collector takes it again
       every cycle.
     - serious
     - ``clk_en`` stays high one edge past the last flop an op sets.
     - testbench ``hits`` (isolated hits to idle slices), ``sparse`` and
       ``idle``, with the answered-once scoreboard
   * - D7
     - A fill that lands after a sweep builds its tag word from the tracker's
       stale valids and marks wiped sectors valid again. After BIST the data
       is all zeros with a clean code.
     - serious
     - A sweep or BIST started from ``CTRL`` first drops ``lkp_ready`` and
       drains every fetch, waiter, pin and response.
     - testbench ``bist`` (sweep and BIST started in mid-traffic)
   * - D8
     - Only M7 is free over the slices and it runs north-south, so about 2,400
       east-west wires share the spine. At 75 um, M4 and M6 give about 1,900
       usable tracks.
     - serious
     - Spine of about 100 um, die of about 846 x 405 um, long buses on M4 and
       M6. The specification counts 2,484 wires against about 2,550 tracks.
     - top global route, no overflow. Run T25: not met. The global route
       reports up to 133% of what detailed routing can fill at the foot of
       the south row, where nothing is left after the detailed route, and
       61 router markers remain in the spine at the mouth of the channel
       between slices 0 and 3. Run T39, with that mouth held to a low cell
       density: overflow 187,482 tracks (up to 128%), no marker once the
       marked nets are routed again; overflow not met, route closed
       (``runs/jesolo_ec_route.rst``)
   * - D9
     - The response queue alone is over 12,000 flops, and the collector,
       repeaters, port buffers and tracker add about 30,000 cells, far above
       the 33,000 estimated for the top.
     - serious
     - About 55,000 cells expected within the 66,000 ceiling. The queue is
       two single-write banks.
     - cell count of the first top synthesis: 75,797 cells, and 78,621
       after the timing rework of commit b938964, over the 66,000 and within
       sign-off's size check
   * - D10
     - With the hash after the input register, the enable from the south edge
       to the far slice's clock root takes about 711 to 725 ps against 714.
     - serious
     - The hash moves into the input cycle and the input register sits on the
       spine's south side. Op and ``clk_en`` leave together at edge 0, and the
       hit latency becomes 8.
     - top placement timing of every ``clk_en`` path at the slow corner, and
       flat timing across the hierarchy. Run T15 (commit b938964, the routed
       slice's views): the eight paths from the ``clk_en`` registers to the
       slices' pins have -112 to +96 ps, and the key hash into those
       registers misses by up to 174 ps (T11): not met. Flat timing on
       T39 reads -527.6 ps at worst, at a NoC input; its ``clk_en`` paths
       were not read out
   * - D11
     - Compare, LRU, pin and claim next state take about 425 ps against the
       417 ps left after the tag macro.
     - minor
     - LRU, pin and claim register one edge later, with a same-set bypass
       into the next compare.
     - slice placement timing of the compare stage
   * - D12
     - The workload may accept only 95% of cycles, so its power is below full
       load and an IR run with its activity reads low.
     - minor
     - Limits of 0.55% (slice) and 1.7% (top), 2.25% in all, against
       2.4% x 0.95 = 2.28%.
     - ``ir`` at slice and top
   * - D13
     - Counted to the handshake, the first pipeline gives a hit latency of 9,
       the limit itself.
     - minor
     - The pipeline now gives 8, defined once from acceptance to take.
     - testbench ``hits`` (``FIGURE hit_latency_cycles``)
   * - D14
     - The eight data macros alone are 134 um wide, wider than the plan's
       first slice.
     - minor
     - Slice of about 200 x 145 um.
     - slice placement at 63% and the floorplan check in CI
   * - D15
     - ``rsp_ready`` enables 1,040 head flops in about 370 ps of 407.
     - minor
     - ``rsp_ready`` drives clock-gate enables rather than every flop.
     - top placement timing
   * - D16
     - A write to ``CTRL`` while the core is in reset is lost, and a counter
       read returns a value under reset, both with OKAY.
     - minor
     - SLVERR while the core is in reset or sweeping. STATUS shows core ready.
     - testbench ``core_reset`` (register accesses during the reset and
       the sweep) and ``axi``
   * - D17
     - Credits around a reset are undefined, so a credit pulse during reset,
       or a fill of a fetch from before it, could be counted after it.
     - minor
     - Request credits count from the first cycle after ``rst_n`` rises. Return
       credits are granted after the sweep. The NoC port shares ``rst_n``.
     - testbench ``core_reset`` (credit in the first cycle after reset,
       credits pulsed during reset)
   * - D18
     - ``UNPIN``, ``FILL``, ``RELEASE`` and lookups that are not full hits enable
       more macros than they use.
     - minor
     - ``UNPIN`` enables none, ``FILL`` and ``RELEASE`` one tag macro, and a
       lookup that is not a full hit reads no data.
     - enable counts of ``workload`` and ``sparse``
   * - D19
     - The kit's SRAM models OR a write into the old word, so a fill into a
       reused way reads back corrupted.
     - minor
     - Own whole-word models, bound in every run, netlists included.
     - every testbench run (fills into reused ways)
   * - D20
     - On a fully pinned set, a waiter can lose every freed way to younger
       lookups and starve.
     - minor
     - A freed way goes to the oldest waiting row of its set. Replaying the
       waiter when a way unpins did not achieve this, because a new lookup
       can take the way first (message model). The tracker now hands the way
       over with a ``FILL`` of the waiting row's tag and valids 0.
     - ``model/jec_messages.m`` (way order and liveness), testbench
       ``tables`` (sections "fully pinned set", "ce-4" and "ce-5")
   * - D21
     - A sector that gave an uncorrectable error stays valid and keeps failing.
       The plan did not say what happens.
     - minor
     - None. The sector stays valid, every lookup of it reports ``rsp_err`` and
       the word is counted. Invalidating it would need a tag write outside the
       tracker's op order, which races with fills of the row. Software can
       sweep.
     - testbench ``ecc`` (stored uncorrectable error)
   * - D22
     - One lookup a cycle with 10% misses was read as a relaxed rate.
     - minor
     - None. At one response a cycle a miss's slot is lost unless a queued
       response fills it, so no finite queue reaches 100% with misses. The
       goal stays 95%, and a stream of hits must run at 100%.
     - ``workload`` (``FIGURE lookup_rate_pct``), ``hits`` (hit streams)
   * - S1
     - The tracker sends ``UNPIN`` for row A in way 2. A lookup to A enters the
       slice just before it, partial-hits way 2 and reports. If the tracker
       merges that report, way 2 is unpinned before the fetch lands, becomes a
       victim, and the fill writes A over the new row.
     - serious
     - A report for a row whose ``UNPIN`` marker has not returned is not
       merged. The lookup waits and is replayed after the marker.
     - ``model/jec_messages.m``, testbench ``partial`` (sections "ce-2"
       and "unpin race")
   * - S2
     - Waiting slots are free but all 32 fetch entries are in flight, and a
       miss report needs a new fetch. It has nowhere to go.
     - serious
     - Each admitted lookup also reserves a fetch entry, given back on a full
       hit or when its report merges.
     - ``model/jec_messages.m``, testbench ``tables`` (section "ce-3")
   * - S3
     - New lookups take the slices' op slot every cycle (a stream to one slice,
       or to one half while replays are due there). Tracker ops never enter,
       so fills never land and waiters never return.
     - serious
     - A tracker op that has waited 16 cycles forces ``lkp_ready`` low for one
       cycle. This costs at most one lookup in 17 on such a stream, and
       nothing measurable on hashed traffic. Which replay the guard lets in is
       decided in rotating order (R9).
     - testbench ``backpressure`` (starvation guard, replay waits under a
       one-slice stream), ``workload`` (``FIGURE lookup_rate_pct``)
   * - S4
     - A fetch is in flight when ``rst_n`` falls. The memory behind the NoC
       keeps running and its reply arrives after reset, when a new fetch has
       reused the tag, and is written as that fetch's data.
     - serious
     - The NoC port grants its first request credit after a reset only once
       every reply to an earlier request has arrived and been discarded.
     - testbench ``core_reset`` (reset in mid-traffic, with the NoC model
       discarding old replies)
   * - S5
     - The hash spreads ordinary traffic, but a four-sector lookup every cycle
       can go to one slice. That slice then carries 42 mW of SRAM power
       (52.5 mW at 1.25 times), eight times its share, while the grids and
       the IR split assume the share.
     - serious
     - Both levels' sign-off IR runs use the activity of one busy slice. The
       slice grid has denser M5 straps and a grid of its own for the tag
       memories, and is within its share at that load (0.45% on VDD), but
       not at 1.25 times it (0.57%). The top's run charges all eight slices
       the busy slice's power.
     - sign-off ``ir`` at slice and top with the testbench run
       ``one_slice`` (``runs/jec_slice_route.rst``, ``runs/signoff.rst``)

   * - R1
     - The fill-latency bound given for integration (225 cycles) assumed that
       a reservation lasts 8 cycles and a row keeps its entry for ``L + 15``.
       Measured, a reservation lasts about 10 cycles and a row about
       ``L + 30``. The workload at a fixed NoC latency of 225 cycles accepts
       87.8% of cycles, at 185 cycles 88.6%.
     - serious
     - The bound is corrected to 130 cycles (93 ns) in the
       specification and the integration notes. Raising it (an earlier
       return of a full hit's reservation, an overlapping give-up engine) is
       left open.
     - ``workload`` at fixed NoC latencies, run on a copy of the design; not
       among the testbench's runs
   * - R2
     - A register stage between the slices and the spine's banks, studied
       for timing, adds 2,600 to 8,900 flops and two bank entries to a top
       already over its planned size, and brings the hit latency to the
       limit of 9.
     - serious
     - The stage is not part of the committed design: a trial with it grew
       the top to 88,734 cells and placed no better (run T7). Any later
       version must budget its cells and keep the latency within the limit.
     - top placement runs (``runs/jesolo_ec_place.rst``)
   * - R3
     - With that stage, the report credit would count reports held in the new
       register nowhere, and the report queue could reach 18 of 16 entries.
     - minor
     - As R2. The report credit must count every stage a report can sit in.
     - assertion ``report_queue_never_overflows`` in every testbench run
   * - R4
     - The protocol model sized the report queue as the waiting slots plus the
       marker credits. The RTL has no marker credits and a 16-entry queue.
     - minor
     - The RTL's rule is sound: the queue pops every cycle, the tracker's
       stages never stall, and admission counts every op and report against
       the queue. ``protocol_models.rst`` says that the model checked the
       other sizing.
     - assertion ``report_queue_never_overflows``, every testbench run
   * - R5
     - The specification described lists of owed markers per slice, which the
       RTL does not keep. A marker that no row expects goes undetected.
     - minor
     - The specification now describes the state-based matching. A check of
       unexpected markers is left open.
     - testbench ``partial``, ``tables``
   * - R6
     - A slice idle at the reset edge sees 8 reset edges, not 9.
     - minor
     - None needed: the specification asks for at least 8 (D5).
     - testbench ``core_reset``
   * - R7
     - A one-cycle ``rst_n`` in a stream of hits, with a hit five or more
       edges past acceptance. The collector's select copies have no reset
       and load the op history at the edge that clears it, so the dropped
       hit's response is written into a bank and offered under an ID that is
       not outstanding. The bank count then wraps and ``lkp_ready`` never
       rises again. Found by the review of the port-stage trial (R8).
     - serious
     - The select copies are cleared by the core reset.
     - testbench ``core_reset``, sections "one-cycle reset in a hit stream"
       (offsets 0 to 15, ``rsp_ready`` high and low, with a row still
       missing for two lookups when the reset comes); the RTL without the
       fix fails from offset 4 on
   * - R8
     - A two-entry port stage behind the banks, so that the ``rsp_`` outputs
       come straight from a register and ``rsp_ready`` reaches only clock
       gate enables and control flops. As tried, the drain before a sweep or
       BIST did not count the stage (a sweep started with two responses
       held), ``rsp_ready`` still drove 64 select copies, and the stage
       brings the hit latency to the limit of 9 and 5,500 cells to the top.
     - serious
     - The stage is not part of the committed design: placed with the
       committed flow it gave -374.7 ps and -347 ns against -260.1 ps and
       -109.5 ns without it (runs T26, T24). Any later version must count the
       stage in the drain and gate the select copies.
     - top placement runs (``runs/jesolo_ec_place.rst``)
   * - R9
     - A stream of four-sector lookups into one slice, 25 rows with five in
       one set, a lookup offered every cycle. The replay pick took the
       lowest-numbered ready slot, and replays into that half entered only
       through the guard, so a high-numbered slot waited as long as the
       stream lasted (5,990 cycles in a 6,000-cycle stream).
     - serious
     - Ready replays are picked in rotating order, starting after the slot
       picked last. Owed victims, idle rows and fill requests are picked the
       same way.
     - testbench ``backpressure``, section "replay waits under a one-slice
       stream" (every lookup answered within 2,000 cycles); the RTL without
       the fix fails it on every seed tried
   * - R10
     - A row that has finished waits behind lower-numbered idle rows for its
       ``UNPIN`` (about 300 cycles in a run of 73 lookups), so a later miss in
       its set finds its way still pinned and evicts a recently used row
       instead of the least recently used one.
     - serious
     - Idle rows are given up in rotating order, and take turns with owed
       victims.
     - testbench ``tables``, section "finished row gives its way up before
       the next miss"; the RTL without the fix fails it
