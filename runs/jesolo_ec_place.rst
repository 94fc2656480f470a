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
   * - T8
     - commit b9ef1f6, as T6
     - -360.1
     - -605.7
   * - T9
     - repair settings, ``rst_n`` on the south edge, port registers in bands
       of the spine above their pins, trial RTL of 13:55
     - -304.3
     - -355.6
   * - T10
     - as T11, with the port register bands
     - -336.6
     - -237.4
   * - T11
     - commit 83d5446: repair settings, ``rst_n`` on the south edge, tracker
       stages, fill data per half
     - -231.5
     - -134.2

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

Repair, reset pin and tracker stages (T8 to T11)
------------------------------------------------

T8 repeated T6 to the picosecond, so runs at four threads repeat exactly.
Its repair stopped early, judging further steps not worth their area, while
about 62,000 um2 of the spine (2.7 times the cell area) was free, and 6,813
ends still missed. Most of the misses were long wires driven by
small buffers, at 1.0 to 1.3 ns a millimetre. A placement hook (see
``tools/``) now lets repair spend area on speed and close the ends within
reach. On the T8 netlist alone that gave -224 ps and -122 ns, and repair
took 9 minutes in place of 1.

The fill data broadcast was the largest group in T8 (2,790 ends, -181 ns).
The front fill buffer now keeps one copy of its data for each half, so each
copy drives four slices.

The tracker's worst path ran from the row table's keys through the 32-way
key compare, the wake candidates and the age matrix into the wake select
(-360 ps). The report queue now holds its oldest entry in a register of its
own, every row compares its key with that head one edge ahead, and stage A
reads the registered results. In T11 that path has -5.7 ps, and the report
capture from the slices -4.5 ps. Other tracker stages lost depth the same way
(the table's hot mask, the fill request key, the given-back way's tag, the
starvation count), and the drain state is registered.

``rst_n`` moved from the west edge to the middle of the south edge, between
the pooling unit's and the NoC port's pins. Its paths still miss (to the slice
reset copies -175 ps, to ``rsp_valid`` -158 ps), because the registers stand
330 to 530 um from the pin.

Two kinds of placement regions for the port registers were tried and dropped:

- Port registers in the strip under the pins (T9, first tries): a region of
  two boxes, strip and spine, was placed as its bounding box, over the south
  row, and one box in the strip left each register driving 150 um of M7 over
  the slices from its own output, since no buffer can stand there. The fill
  return buffer then missed by 2.5 ns before repair.
- Port registers in a 20 um band of the spine directly above their pins,
  found from the netlist by query (T9, T10). With the response banks' heads
  in the band, the heads' inputs from the far slices missed by 269 ps (-150
  ns). Without them (T10), the run ended about 100 ps and 100 ns worse than
  T11, which has no band.

A region for every register that feeds only one half's slices, and a fence
that kept the strip for the port buffers, were tried once (T10a) and dropped
before repair: repair's buffers still took the strip and the fill copies'
wires detoured through it.

.. list-table:: Worst groups, T8 and T11
   :header-rows: 1

   * - Path
     - T8 (ps)
     - T11 (ps)
   * - row table to wake select
     - -360
     - -6
   * - slice responses to bank heads
     - -352 (358 ends)
     - -102
   * - bank heads to ``rsp_data``
     - -285 (957 ends)
     - -232 (827 ends)
   * - slice reports to the report capture
     - -302
     - -5
   * - fill data into the slices
     - -236 (2,790 ends)
     - -72 (169 ends)
   * - wake rows into the waiting slots' replay flags
     - -322 (fill wake row)
     - -208 (marker wake row)
   * - ``lkp_key`` through the hash to the ingress registers
     - -215
     - -174
   * - ``rst_n`` to the slice reset copies
     - -175
     - -175

T11 synthesized to 78,621 cells (75,797 in T8), and placed at 250,505 um2
with the slices (74% of the core). Hit latency stays 8 and the lookup rate
96.67%. The equivalence check proved the placed netlist equal to the RTL.

What the remaining misses call for:

- The response path runs about 540 um from the far slices' response pins
  through the bank heads to the response pins, in one cycle into the heads
  and the output budget out of them. At the 1.0 to 1.3 ns a millimetre that
  the layout reaches, the two together do not fit wherever the heads stand.
  It needs a register between the slices and the banks, which costs a cycle
  of hit latency (9, the limit) and a deeper bank (T7).
- The hash of ``lkp_key`` feeds the ``clk_en`` registers and the tracker-op
  entry. In a run with the ``clk_en`` registers at the spine's south side,
  the input path and the path on to the slice gate of the end columns
  together missed by 36 to 141 ps (slices 0, 1, 6 and 7), so no place of the
  register closes both.

Open
----

The top misses the aim of -36 ps by far (T11: -231.5 ps, -134 ns). The fixes
that the paths call for are RTL work: a register between the slices and the
spine's banks, inputs registered ahead of the hash, and shallower waiting-slot
and give-up stages. The miss is listed in
``signoff/pending`` as ``jesolo_ec_place_wns``. Clock tree, hold, global
routing and the fast corner were not run; a trial global route of T5 (not
part of the flow) fitted the spine with 10 overflowing edges, with M4 at 44%
and M6 at 48%.

Placement density and the port strip (T19 to T25)
-------------------------------------------------

With the routed slice's views (T15 to T18) the worst path ran from the
waiting slots to the give-up stage (``u_tracker.u_slots.owed[32]`` to
``u_tracker.u_giveup.way[1]``, -306.9 ps), through eleven BUFx12f in a row.
The placer had spread the tracker along the whole spine at a density of 0.4:
the waiting slots' registers stood around x = 163 um, the row table's around
721 um and the age matrix's around 655 um. Runs T19 to T23 were placement
runs, T24 and T25 went on to routing (``jesolo_ec_route.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change from T18
     - WNS (ps)
     - TNS (ns)
   * - T19
     - the tracker's and the ingress's registers in one placement region,
       200 x 90 um in the middle of the spine
     - stopped in repair at -2,254
     - not recorded
   * - T20
     - density 0.6
     - -224.3
     - -58.5
   * - T21
     - density 0.6, south pins on every fourth M7 track (142 to 702 um), the
       NoC port's control pins next to ``rst_n``
     - -301.5
     - -124.5
   * - T22
     - density 0.6, no cells in the port strip
     - -335.9
     - -86.7
   * - T23
     - density 0.6, strip rows only under the south control pins, which keep
       their port buffers there
     - -374.8
     - -348.8
   * - T24, T25
     - no cells in the port strip
     - -260.1
     - -109.5

The region of T19 closed its area to every other cell, the tracker's own
logic and repair buffers among them, so those were placed around it; the
run was stopped. A density of 0.6 alone (T20) packed the tracker and gave the
best placed slack, but in T22 the same density left 3,122 router markers in
the spine after two iterations, where 0.4 leaves a few hundred (T24). The
wider pin window of T21 moved the response and fill data pins away from the
banks and the fill buffer (``rsp_data`` -247 ps, ``frt_data`` into
``u_fill.back_data`` -230 ps). Without port buffers in the strip (T22, T24)
each input pin drives the wire across the south row itself, with the
driving cell of the port budget, and the lookup inputs lose about 50 ps
(``lkp_key`` to ``trk_go`` -277 ps in T22, -222 ps in T20), while the
response outputs gain (``rsp_data`` -136 ps against -187 ps).

Runs with the same settings and slightly different netlists move by 50 to
150 ps here, because repair gives up on different ends, so single figures
decide little. T24 is taken because it routes with no M7 short over the
slices (``jesolo_ec_route.rst``); it places at -260.1 ps against -306.9 ps
for T18. Its worst groups:

.. list-table::
   :header-rows: 1

   * - Path
     - T24 (ps)
   * - ``u_axi_regs.hot_masks`` to the tracker's hot mask ``u_tracker.b_hot``
     - -260.1
   * - ``lkp_key`` through the hash to ``trk_go``, ``new_go`` and ``clk_en``
     - -245.9
   * - the ready logic and ``rst_n`` to ``lkp_ready``
     - -214.4
   * - the collector's bank selects and counts
     - -212.6
   * - tracker ops into the slices (``trk_set``)
     - -201.5
   * - ``rst_n`` to the slice reset copies
     - -179.0
   * - bank heads to ``rsp_data`` (389 ends)
     - -172.8

The fixes that these paths call for are still RTL work (a register between
the slices and the banks, the ready logic and hash ahead of the input cycle's
end), as listed under Open above.

Port stage, strip buffers and repair effort (T26 to T29)
--------------------------------------------------------

T26 tried the RTL fixes that T24's list calls for, on a trial RTL that was
not committed: a two-entry port stage behind the banks, so that ``rsp_data``
comes straight from a register and ``rsp_ready`` reaches only clock gate
enables and a few flops (hit latency 9); a copy of the hot masks on ``aclk``
that may stand beside the tracker; and the slice reset copies taken from the
registered core reset. Synthesis gave 83,863 cells (78,631 without them).
T27 added, to the same netlist, strip rows under the lookup pins with a fixed
BUFx12f above each lookup input, ``rsp_ready`` and ``rst_n``. T28a and T28b
kept T24's netlist and floorplan and changed only the repair: T28a repaired
setup first with the late delays scaled to 80% and 90%, and then with the
constraints' own, because repair does least on a clock missed by more than a
tenth of its period; T28b ran the placement at high effort. T29 is the
committed RTL of this record (T24's, with the select-copy reset of R7 in
``doc/design_review.rst``) on the committed flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from T24
     - WNS (ps)
     - TNS (ns)
     - Ends under 0
   * - T26
     - port stage, hot-mask copy, reset copies (trial RTL)
     - -374.7
     - -347.1
     - 3,454
   * - T27
     - as T26, and strip buffers for the input-cycle ports
     - -621.3
     - -453.6
     - not counted
   * - T28a
     - repair in steps at 80%, 90% and 100% of the late delays
     - -261.6
     - -89.6
     - not counted
   * - T28b
     - placement and repair at high effort
     - -298.6
     - -102.4
     - not counted
   * - T29
     - select copies cleared by the core reset (committed RTL)
     - -332.2
     - -77.2
     - not counted

None of them is a step forward. In T26 the port stage met its own aim only
in part, and the rest of the spine got worse:

- ``rsp_data`` still missed by up to 139.7 ps (276 ends). The output
  registers stood about 300 um from their pins, behind chains of BUFx3 at
  110 to 127 ps a stage.
- ``rsp_ready`` missed by up to 127 ps into the 64 copies of the spare
  register's select, which the trial left on the ready path.
- The hot-mask copy stayed beside the AXI slave, 434 um from ``b_hot``
  (-364.2 ps).
- The slices' responses into the bank heads fell to -303.9 ps (1,075 ends)
  and the buses into the slices to -232.4 ps (983 ends).

The flow's report of failing paths on T26 shows why: the buses into the
slices run 400 to 650 um at about 1 ps/um, where the estimate's best
repeated wire takes 0.33 ps/um. The repair took the clock to be out of reach
("at the pace of the first steps over 10 % of the period would stay missed"),
took fewer steps and left those wires with small buffers. The lookup inputs
reach the spine's south edge only about 270 ps after their 286 ps budget
(88 ps in the pin's own drive of the 30 fF wire over the south row, 185 ps in
the first buffer, whose input slew is 236 ps), which leaves about 110 ps of
the input cycle for the hash and the admission logic.

T27's fixed strip buffers did bring the lookup inputs to the spine sooner,
but the soft blockage let the repair put the hash's first XOR into the strip,
where it drove the wire over the south row (243 ps), and the fill return
inputs fell to -621.3 ps. With a hard blockage the run stopped at the
legality check, since the fixed buffers lay under it. T28a's steps gained
18% of TNS and nothing at the worst end, and T28b neither; both are within
the spread of the runs above. T29, one small RTL change away from T24, places
72 ps worse and 32 ns better, which shows that spread again.

None of these changes is kept. What the records now point at is the
placement of the spine's registers and the repair's buffering of its long
wires, more than the RTL: a repeated wire at the estimate's best would give
the buses into the slices and the bank heads 200 to 300 ps back.

Strip buffers and strong repeaters (T30a, T30b)
-----------------------------------------------

In T29 each lookup input reaches the spine late because the pin itself
drives the 130 um of M7 over the south row. The report of failing paths
splits the worst path (``lkp_key[18]`` to ``u_ingress.op_entered``,
-332.2 ps) into the 286 ps budget, 89 ps in the pin's own drive of 30 fF,
179 ps in the first buffer at the spine's edge, whose input slew is 240 ps,
and about 220 ps of hash and admission logic with the buffers among it.
The buses into the slices run at about 1 ps/um through chains of BUFx4f at
about 65 ps a stage, against 0.32 ps/um for the best repeated wire (for
example ``u_ingress.trk_go[7]`` to slice 7, -188.6 ps in T30a).

Two changes were tried on the committed RTL, on a copy of the flow:

- T30a: strip rows cut to fit exactly one BUFx12f for each input-cycle port
  of the south edge (the lookup inputs, ``rsp_ready`` and ``rst_n``, 47 in
  all), four rows of twelve with end taps, under the pins at x = 412 to
  424 um. Each port buffer is fixed there and kept from the repairs, and no
  other cell fits in these rows.
- T30b: as T30a, and then every buffer on a late path that drives more than
  40 um of wire becomes a BUFx12f of its own threshold voltage (1,434 of
  them), followed by a second setup repair that makes no cell smaller.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - T29
     - -332.2
     - -77.2
     - ``lkp_key[18]`` to ``u_ingress.op_entered``
   * - T30a
     - -228.2
     - -79.8
     - ``u_ingress.new_history[31]`` to ``u_ingress.lkp_ready``
   * - T30b
     - -233.1
     - -66.8
     - as T30a

The strip buffers did what they were meant to do. The pin's own share of
the lookup paths fell from 89 ps to 9.5 ps, and ``lkp_key`` to
``op_entered`` went from -332.2 ps to -174.3 ps. The strong repeaters took
the buses into the far slices off the list of worst paths and gained 13 ns
of TNS, with no change at the worst end.

The worst path is now logic inside the ingress. The report credit count
adds ten busy bits of the op history to the tracker's backlog in the cycle
before ``lkp_ready`` (607 ps of logic, five full adders in a row). Summing
the history's older stages one edge early would take most of that out of
the cycle. That RTL change has not been made.

Both were stopped in detailed routing, since neither converged as T29
does:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (tracks)
     - Router violations after iterations 0 to 4
   * - T29
     - 195,357
     - 80,565, 851, 651, 623, 612
   * - T30a
     - 215,302
     - 74,850, 4,248, 2,963, 2,514, 2,107
   * - T30b
     - 222,486
     - 119,143, 6,880, 4,266, 3,285 (stopped)

The added congestion lies in the spine at x = 250 to 350 um, where the
timing-driven placement of T30b put about 2,600 more cells than T29's did
and fewer east of the middle. The strip itself was not among the congested
areas. The router's marker report was not written, since the runs did not
reach the end, so where the violations stood was not read. Neither change is
kept until a run of either routes as cleanly as T29.

Report credit count one edge early (T31)
----------------------------------------

T31 tried the RTL change that T30a points to, on a trial RTL that was not
committed: the busy bits of the op history's stages 2 to 4 are summed one
edge early into a 3-bit register, so that only four busy bits and that
count are added to the backlog in the cycle into ``lkp_ready``. The twelve
bench runs passed on it. It synthesized to 78,319 cells and placed, on the
committed flow without strip buffers, at -388.2 ps and -464.9 ns. The
history's path into ``lkp_ready`` left the list of worst paths (the worst
``lkp_ready`` path is now ``lkp_key[10]``, -218.5 ps), but repair took the
clock to be out of reach at the first steps (RSZ-9960) and took fewer of
them, so 4,970 ends missed, against about 1,150 in T30b, and the worst path
moved to the tracker's busy ways into the give-up row (-388.2 ps). One run
in that state decides nothing about the change, which is not kept.

Where the placement aim stands
------------------------------

The aim of -36 ps at placement has now been missed by every line of attack
that the records point to, each tried on its own run and read at placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Runs
     - Best placed WNS (ps)
     - Kept
   * - RTL rework: register stages at the ports and the slice columns, fill
       data copies, shorter tracker stages
     - T7
     - -277.5
     - no (hit latency 9, port registers still far from their pins)
   * - Repair effort, tracker stages, fill data per half, ``rst_n`` pin,
       placement regions
     - T8 to T11
     - -231.5 (T11)
     - all but the regions
   * - Placement density, tracker region, port strip
     - T19 to T25
     - -224.3 (T20, density 0.6, which does not route)
     - the empty port strip (T24)
   * - Port stage behind the banks, hot mask copy, fixed strip buffers,
       repair settings
     - T26 to T28b
     - no better than T24
     - no
   * - Strip buffers under the input-cycle pins, strong repeaters
     - T30a, T30b
     - -228.2 (T30a)
     - no (routed far worse than T29)
   * - Report credit count one edge early
     - T31
     - -388.2
     - no

The committed layout (T29) places at -332.2 ps. The best placed figure,
-228.2 ps, comes from T30a, whose placement did not route. What is left is
set by the plan more than by the RTL or the flow:

- The hash and the admission decision sit in the input cycle after the
  286 ps budget, and the lookup pins stand about 345 um from the spine's
  registers. Even with the pins' own drive taken out (T30a), the lookup path
  misses by about 170 ps.
- ``rst_n`` and ``rsp_ready`` reach registers 300 to 580 um away in the
  cycle they change, because no port may accept a transfer while the logic
  behind it is in reset and the response banks advance on ``rsp_ready``.
- Long spine wires run at about 1 ps/um, three times the best repeated wire,
  because repair takes the clock to be out of reach and stops early once the
  worst miss passes about a tenth of the period.

The miss stays in ``signoff/pending`` as ``jesolo_ec_place_wns`` with its
figure and these causes. Closing it needs a change of the plan: inputs
registered ahead of the hash, with the slice gate's enable a cycle later,
and a register between the slices and the banks, at one more cycle of hit
latency (9, the limit). Layout work goes on from T29.

Where the misses lie after the clock tree (T32), hold padding (T33a) and lane gates (T33b)
--------------------------------------------------------------------------------------------

We timed T32's clock-tree database at the slow corner with placement
estimates and propagated clocks, and sorted the failing endpoints by unit.
30,043 endpoints miss, for -4,989 ns of TNS. Almost half of that lies in the
collector's response banks:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - TNS (ns)
   * - bank entries, data inputs
     - 15,330
     - -351.8
     - -2,235
   * - bank entries, clock gate enables
     - 16
     - -769.2
     - -10.6
   * - slice inputs (ops and fill data)
     - 5,814
     - -388.1
     - -1,106
   * - bank heads
     - 2,074
     - -447.4
     - -445
   * - ``rsp_data`` outputs
     - 1,024
     - -335.5
     - -189
   * - ``frt_data`` into the fill registers
     - 1,024
     - -322.1
     - -151

The worst single endpoints are clock gate enables: the ingress's tracker
gates at -859.1 ps and the bank entries' gates at -769.2 ps. Two causes
stand out in the bank paths:

- The same bit of one bank is spread along the spine. In bank 1, bit 14 of
  entry 5 stands at x = 342 um, bit 900 of the same entry at 577 um, and
  bit 14 of the head at 158 um, so the head's select and the entries' write
  data cross up to 200 um inside one bit. A slice's ``rsp_data`` leaves its
  pin 543 ps after the slice's clock pin, which leaves the spine about
  270 ps to reach an entry, and the wire alone takes most of it.
- Each entry's gate enable comes from the bank's count and pointers through
  16 cells, most of them buffers of the enable's fanout, and the gate's own clock arrives about
  280 ps before that of the count register (374 against 652 ps), since the
  gate sits at the root of a subtree of 1,037 registers.

Hold at the same stage misses on 8,419 endpoints by up to 59 ps at the fast
corner, nearly all scan inputs fed from a neighbouring register under
another branch of the tree (such as ``u_ingress.life[11]`` into a bank 1
entry, 62 ps of skew). Run T33a padded hold after the tree with a margin of
20 ps: 32,496 endpoints fell within the margin, and the repair stopped at its
cap of 20% more buffers after 22,211 hold buffers, so it is not kept. Padding
that many scan inputs would fill the spine, whose rows the global route
already overflows. A chain order that keeps each chain under one branch of
the tree is the fix it points to.

Run T33b tested the second cause. Each entry and each head got eight clock
gates, one for each lane of 130 bits, in place of one for the whole
register, so that each gate sits at the root of a short subtree. The bench
passed. At placement the worst slack rose from -332.2 to -256.9 ps, but TNS
fell from -77.2 to -127.6 ns. After the tree the entries' gate enables got worse
(-943.4 ps on 128 gates against -769.2 ps on 16, since one enable now
reaches eight gates along the spine), and the bank entries and heads did not
gain (-363.1 and -540.2 ps against -351.8 and -447.4 ps). The early
gate clock is therefore not what limits these paths, the spread of the
bank's bits and the enable's fanout are. The change is not kept.

What the banks need is a layout in which every bit of a bank, its entries
and its head, stands in one column next to the slices that write it and the
pin that reads it, with the bank's controls copied per group of columns.
That is a change to the collector's structure and to the floorplan, and it
is recorded here as the next step for the top's timing.
