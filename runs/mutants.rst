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

Survivors of M2
---------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``jec_maint.sv``: ``state == WAKE`` inverted
     - Slice clocks stay open while ready, which costs power only, and a
       sweep or self-test starts one cycle later. The specification bounds
       neither, so no port shows it.
   * - ``jec_slice_read.sv``: ``~rst_n`` inverted in a read-stage gate enable
     - The flops behind it then load every cycle. They have no reset and the
       response uses them only in the cycle after a read. Power only.
   * - ``jec_tracker.sv``: ``b_row[1]`` inverted while ``a_valid`` is low
     - Every use of ``b_row`` is qualified by ``b_valid``. Equivalent, but the
       proof did not finish on a design of this size.
   * - ``jec_resp_bank.sv``: ``count_if_taken[3]`` stuck at 0
     - Needs a full bank of 9 and a tenth response, which admission never
       allows.
   * - ``jec_ingress.sv``: a slice's ``clk_en`` term stuck at 1
     - The slice's gate stays open. Power only: the memory models see only
       the memories' own enables.
   * - ``jec_tracker_rows.sv``: bit 2 of row 30's waiter count stuck at 0
     - Open: no test puts four or more waiting lookups on the row entry whose
       ``frq_tag`` is 30. Holding 31 misses and putting five lookups on that
       row would catch it.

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
  unloaded, against the 40 s that the bench rules allow.
