Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic; the bench must catch 85% and 70% of them. Runs with
``signoff run CONFIG --only mutants``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
   * - jesolo_ec
     - M1: trial top RTL of 08:1x, first bench
     - 21 of 30 (fail)
     - 14 of 20
   * - jesolo_ec
     - M2: commit 66379c8, sharpened bench
     - 26 of 30 (pass)
     - 18 of 20
   * - jec_slice
     - M3: commit 6789e78, first bench
     - 19 of 30 (fail)
     - 18 of 20, 2 proved equivalent
   * - jec_slice
     - M4: commit 6789e78, sharpened bench
     - 26 of 30 (pass)
     - 18 of 20 (pass), 2 proved equivalent

Tests added after M1 and M3
---------------------------

- Every set of every slice gets two misses four lookups apart, so the second
  reads the stored pin, claim and LRU state rather than the bypass, and the
  first rows must still hit after both fills (a set's state gate stuck off).
- Responses held by ``rsp_ready`` across a one-cycle reset; ports quiet in
  the cycle after every low edge; ``rsp_valid`` never high with no lookup
  outstanding; every counter nonzero before a reset and zero after it.
- Single errors on every data and check bit of every word, sector and slice,
  and double errors beside each, with the counters checked.
- Self-test with stuck-at bits in six slices' memory models: ``BIST_FAIL``
  must read exactly those slices.
- 25 rows held pending so the high row entries are used, give-up races with
  two partial lookups 0 to 13 cycles after a fill, then exactly 32 misses
  admitted with fills held (an entry that leaks admits only 31).
- Ten rows waiting in one fully pinned set, with pending rows released out of
  arrival order: each freed way must go to the oldest waiter.
- Replacement rounds in sets 40 to 43 of every slice: each way made least
  recently used in turn and replaced, a pinned least-recent way skipped, and a
  released second victim missing afterwards.
- A self-test with one stuck bit in every slice now runs before the one with
  faulty reads, so slices 0, 2, 3, 4, 6 and 7 fail and then pass, and their
  ``BIST_FAIL`` bits must clear. This kills a BIST-done record bit held at 1.
- 31 rows held pending one after another, the last eight with four more
  lookups each, so that their row entries (``frq_tag`` 22 to 24 and 26 to 30
  in the present RTL) count five waiters at once. The admission check that
  follows must still admit 32 misses. This kills row 30's waiter count bit 2
  held at 0.

Survivors of M2
---------------

The top's sign-off runs left the same survivors, less the ``b_row`` mutant
and with a BIST-done record bit held at 1 in addition. The new tests above
kill two of those six. A check that every slice's ``clk_en`` port stays low
through the idle run's 1,500 quiet cycles, seen by a probe bound into
``jec_slice``, killed two more, but the sign-off command's design check
refuses a bench that reaches inside the design, so it was taken out again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``jec_maint.sv``: ``state == WAKE`` inverted in ``slices_awake``
     - Open. Every slice clock then stays open while the block is ready,
       which costs power only. The bench sees the design at its ports and
       through the memory models, and the slice gate's enable is neither.
   * - ``jec_slice_read.sv``: ``~rst_n`` inverted in a sector's read-stage
       gate enable
     - Open, equivalent at every observable point. The sector's syndrome
       registers then load on every slice clock edge. They have no reset,
       and a response uses them only after the sector was read the edge
       before, so data, flags, counters and macro enables are unchanged. The
       slice clock is stopped when idle, so the extra clocking costs power
       only under traffic, and no limit applies to a single unit gate.
   * - ``jec_tracker.sv``: ``b_row[1]`` inverted while ``a_valid`` is low
     - Open. Every use of ``b_row`` is qualified by ``b_valid``. Equivalent,
       but the proof did not finish on a design of this size.
   * - ``jec_resp_bank.sv``: ``count_if_taken[3]`` stuck at 0 (west bank)
     - Open, unreachable. The bit is set only when a response is written
       into a bank that holds 9 while its head is taken. That response was
       reserved at acceptance, so 10 entries would be reserved in one half,
       which admission forbids (sections ce-6 and ce-7 check the bound). A
       probe on the banks over the backpressure, hits and workload runs saw
       9 held but never a write into a full bank.
   * - ``jec_ingress.sv``: a slice's ``clk_en`` term stuck at 1
     - Open. The slice's gate stays open, which costs power only, for the
       reason given for ``slices_awake``.
   * - ``jec_tracker_rows.sv``: bit 2 of row 30's waiter count stuck at 0
     - Killed by the five-waiter section of the tables run: the entry is
       never freed and admission takes 31 misses.
   * - ``jesolo_ec.sv``: ``bist_done_seen[3]`` stuck at 1
     - Killed. Slice 3's sticky fail from the previous self-test is recorded
       again when the next one starts.

Each mutant was applied by hand to a copy of ``rtl/`` outside the
repository (for the west bank and row 30 only those instances, for the
sector gate every slice's sector 2, for the ingress term every slice) and
the bench of this change was run on the copy, with these results:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run and section
     - Result on the mutant
   * - ``state == WAKE`` inverted
     - idle, idle window, with the probe that was later taken out
     - ``slice 0 clock enabled at 1500 of 1500 idle edges``, the same for
       slices 1 to 7
   * - ``clk_en`` term stuck at 1
     - idle, idle window, with the probe that was later taken out
     - ``slice 0 clock enabled at 1500 of 1500 idle edges``, the same for
       slices 1 to 7
   * - ``bist_done_seen[3]`` stuck at 1
     - bist, "bist with faulty reads"
     - ``BIST with faults: BIST_FAIL 00101010, expected 00100010``
   * - row 30's waiter count bit 2 stuck at 0
     - tables, admission check after "five waiters on the high row entries"
     - ``after the give-up races: 31 misses admitted with every fill held
       back, expected one per row entry (32)``
   * - sector gate reset term inverted
     - all twelve runs
     - BENCH PASS in every run (survives)
   * - ``count_if_taken[3]`` stuck at 0
     - all twelve runs
     - BENCH PASS in every run (survives)

The unmutated RTL passes all twelve runs of ``make bench-top`` and of
``make bench-slice`` with the same bench. The sign-off command's mutant check
has not been run again on it.

Survivors of M4
---------------

The slice keeps six survivors. Two leave a reset stuck inactive, on
``outcome_lookup`` and on the outcome register's gate enable, whose flops are
reloaded before any use, so no port shows them. A sweep address bit inverted
still sweeps all 64 sets. Three change the self-test's element order, pairing
and reset value; the injected stuck-at bits are still found, and only faults
that depend on the March order (coupling faults), which the memory models
cannot inject yet, would show them. Nine mutants were set aside by the check's
own rule (a memory's idle pins or unused reads) and redrawn.

Weaknesses
----------

- The replacement test checks the least-recently-used choice in four sets
  only; all 64 would cost about 2,000 more fills.
- The give-up race offsets are tuned to the tracker's present timing.
- The twelve runs took 35.8 s together on a loaded machine and about 14 s
  unloaded, against the 40 s that the bench rules allow. The sections above
  add 2.3 us of simulated time to the 66.1 us of the twelve runs (3.5%),
  1.9 us of it the extra self-test. On a machine at a load of about 19 on 15
  cores the twelve runs took 133.9 s before and 138.7 s after, compilation
  included (about 1.9 s a run), so the 40 s could not be checked there. The
  longest run took 15.7 s.
