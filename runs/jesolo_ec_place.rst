Top placement
=============

Runs of ``make place-top`` at the slow corner with ideal clocks, the slices
as hardened blocks by their placed views, 5% derates and 21 ps of setup
uncertainty. Reports are in ``build/jesolo_ec/reports/3_place.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and floorplan
     - WNS (ps)
     - TNS (ns)
   * - T1
     - trial RTL of 07:29
     - -480
     - -2,189
   * - T2
     - trial RTL of 08:11, two runs with different enable regions
     - -243, -421
     - -166, -584
   * - T3
     - trial RTL of 08:50, enable registers beside each slice
     - -365
     - -539
   * - T4
     - as T3, with a region for each response bank
     - -3,600
     - not recorded
   * - T5
     - trial RTL of 09:40, enable registers at the spine's south side
     - -230
     - -153
   * - T6
     - commit 66379c8
     - -360
     - -606
   * - T7
     - trial rework of the committed RTL, not adopted
     - -289
     - -315

Paths, cause and fix
--------------------

In T1 to T3 the worst groups were the same (slacks from T5):

- inputs that cross about 150 um of M7 over the south row before any logic:
  ``rst_n`` to the slice reset copies (-230), ``rsp_ready`` to ``lkp_ready``
  and the bank controls (-208 to -117, D15), ``lkp_key`` through the hash to the
  tracker picker, ``trk_go`` and the ``clk_en`` registers (-189 to -105);
- outputs behind logic: the bank head select to ``rsp_data`` (-190);
- the tracker's report stages into the slot tables (-162 to -118);
- the fill data broadcast into the slices, whose input setup is 190 to 295 ps
  (-152), and the slices' responses into the bank heads in one cycle (-116).

The RTL moved ``frq_credit`` and the bank controls onto registers and
clock-gate enables between T1 and T5. T3 put each slice's ``clk_en`` register
beside its pin, as the slice's 200 ps budget asks, and the path from
``lkp_key`` to those registers then missed by 79 to 365 ps over the spine. T5
returned them to the spine's south side beside the lookup pins, as the plan
places them (D10): the register to pin paths then had -22 to +295 ps against
the slices' views, and the registers' own inputs missed by 105 to 141 ps. The
bank regions of T4 overflowed the spine and were dropped.

T6 is the committed RTL. Its worst path runs from the tracker's row table to
the wake selection (``u_tracker.u_rows.g_row[17].stored_set`` to
``u_tracker.b_wake_row``, -360 ps), and a register read path in ``aclk``
(``u_maint.bist_fail`` to ``u_axi_regs.read_data``, -9.5 ps). Placement
results move by 100 to 200 ps between runs, because repair gives up on ends
that it judges out of reach.

Trial rework (T7)
-----------------

A rework of the top RTL on a copy of the repository tried the fixes above in
six placement runs: a register beside each slice column for responses and
reports (hit latency 9, banks of 10), input registers with no logic ahead,
two copies of the fill data, a stage ahead of the fill request port, and
shorter tracker stages. The top grew from 76,191 to 88,734 cells, and the
best run reached -277.5 ps, the last -289 ps, against -230 ps for the RTL it
started from on the same floorplan. Repair stopped early in every run
(RSZ-9960, a target out of reach) because port registers that drive their pins
with no logic still missed by 180 to 290 ps: they were placed far from the
pins. The register stage was therefore not adopted, and the committed RTL
keeps a hit latency of 8 (R2 and R3 in the review table).

What the runs point to:

- Port registers need placement regions in the south port strip next to
  their pins, and the input registers too.
- ``rst_n`` reaches the four port registers in the cycle it falls, because no
  port may accept a transfer while the logic behind it is in reset. The pin
  is on the west edge, about 600 um from them, against a 357 ps budget. The
  budget or the pin's place must change.
- ``lkp_key`` to the ``clk_en`` registers spends the 286 ps budget, about
  180 ps over the south row, and about 225 ps of hash and decode, leaving
  nothing for the wire to the register. The hash in the input cycle (D10) only
  fits with the registers right at the lookup pins.

Open
----

The top misses the aim of -36 ps by far. The fixes that the paths call for are
RTL work: registers on every input ahead of any logic but the hash, outputs
straight from registers, a register between the slices and the spine's banks
and report capture, and shallower tracker stages. The miss is listed in
``signoff/pending`` as ``jesolo_ec_place_wns``. Clock tree, hold, global
routing and the fast corner were not run; a trial global route of T5 (not
part of the flow) fitted the spine with 10 overflowing edges, with M4 at 44%
and M6 at 48%.
