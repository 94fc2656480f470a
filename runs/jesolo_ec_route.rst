Top clock tree and routing
==========================

Runs of the top from placement through the clock trees, global and detailed
routing, fill and GDS, with the routed slice (run S5) as a hardened block by
its routed views. Stage figures come from ``build/jesolo_ec/reports`` and the
stage logs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, floorplan and flow
     - Result
   * - T12
     - commit b9ef1f6 RTL, views of the routed slice S4
     - clock tree only: clk 394 to 730 ps, aclk 128 ps; 26,700 hold buffers;
       stopped
   * - T13
     - as T12 with the views of S5 and the aclk delay chain
     - detailed route stopped: no access point on any pin of slices 2 to 5
       (DRT-0073)
   * - T14
     - as T13 with slices on the 0.576 um grid and notches in the slice
       abstract
     - routed with 25,898 router markers; final extraction refused
       (1,676 faults)
   * - T15
     - commit b938964 (the timing rework of T8 to T11), plain abstract
     - global route stopped on congestion at the south port strip
       (GRT-0116)
   * - T16
     - as T15, M7 keeps 95% of its tracks, route goes on with congestion
     - detailed route stopped by hand in its third iteration: 10,306
       markers after the second, 12,078 in the third
   * - T17
     - as T16, detailed route ends after two iterations
     - 431 markers after two iterations; the routed repair then routed on
       (1,500 to 1,800 markers an iteration) and was stopped by hand
   * - T18
     - as T17 without the routed repair (commit 9729761)
     - routed: 431 markers after two iterations, 329 after the router's
       mending; no extraction (155 faults); GDS; whole sign-off run in
       ``signoff.rst``. A clean CI clone rebuilt the same DEF byte for byte.
   * - T22
     - no cells in the port strip, placement density 0.6
       (``jesolo_ec_place.rst``)
     - 3,122 markers after two iterations, all in the spine; stopped after
       the route
   * - T24
     - no cells in the port strip, density 0.4
     - 362 markers after two iterations, 266 after the mending, all in the
       spine; no M7 short over the slices; no extraction (134 faults)
   * - T25
     - as T24, detailed route ends after sixteen iterations
     - 70 markers, 61 after the mending; no extraction (33 faults)

Clock trees
-----------

T12 balanced the top's registers against the slices' registers, whose own
tree (315 to 334 ps in S4) the slice views give as insertion delay. clk then
reached the top's registers at up to 730 ps, while aclk, which enters on its
own pin with 364 registers, reached them at 128 ps. Every path between the
two clocks lost or gained 600 ps, and hold repair added 26,700 buffers. From
T13 on, aclk is held back at its pin by a chain of 21 buffers until its
registers' mean arrival matches clk's (within 10 ps), and hold is repaired
only after the detailed route. With S5's shorter slice tree the top's clk
latency is 419 to 656 ps.

::

  [INFO CTS-0901]  Latency 418.9 - 656.2 ps, skew 237.4 ps  (clk)
  [INFO CTS-0901]  Latency 130.5 - 131.5 ps, skew 1.1 ps    (aclk, before the chain)
  aclk: 21 delay buffers, 4.3 ps behind clk

Pin access
----------

T13's detailed route found no access point on any pin of slices 2 to 5:

::

  [ERROR DRT-0073] No access point for g_slice\[5\].u_slice/scan_out[0] (jec_slice).
  4568 pins have none

The slices stepped by 0.192 um, which suits M5 to M7 but not the 36 nm
pitch of M2 to M4, so those four slices stood 24 nm off the M3 grid. A
one-slice test in a small die routed into the same pins without a marker.
The slice origins now step by 0.576 um. T14 also cut a notch into the
abstract's obstruction beside each pin; its wires then ended past the pins'
tops inside the obstruction, and 17,000 of its 29,000 markers were M5
spacing and M5/M6 shorts at the north row's pins. The notches were taken out
again.

Congestion
----------

Every run's global route is tightest at the top of the port strip under the
south pins (about 368, 10 um), where all 2,163 south signals turn onto M7 to
cross the middle slices of the south row:

::

  [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
  up to 154% near (368.2, 10.3) um ... it is unlikely to close

T15's rework holds the fill data once for each half of the spine, so the
fill return bus now leaves the strip twice, and its global route stopped.
The fix that this points to is a wider pin window on the south edge (the
middle 300 um carry every south pin), or pins on both sides of the middle
slices' columns; neither has been tried.

T16's markers after the second iteration lay almost all on M7 over the
middle slices of the south row, along the edges of the pin window:

::

  10306 markers: Short M7 10013, Metal Spacing M2 54, M4 41, M6 32, Short M2 30
  x 350 to 400 um: 5,040; x 550 to 600 um: 2,800 (y 0 to 150 um)

More iterations only moved these shorts, so from T17 on the detailed route
ends after its second iteration. T17 then left 431 markers, but the routed
repair of the hook first routes the layout to its end, and on this layout it
ran on at 1,500 to 1,800 markers an iteration; from T18 on the top gets no
routed repair.

T18 was the layout of record until T25, and its whole sign-off run is in
``signoff.rst``. It has 158,345 standard cells besides fill and taps, and the
routed layout check passes its placement, supply, wiring and constraint
items, with markers, extraction, setup and hold listed in
``signoff/pending``.

Port strip without cells (T22 to T25)
-------------------------------------

Every south signal of T15 to T18 turned from its pin down into the port
strip, to its port buffer, and back up onto M7, beside pins on every second M7
track. T16's markers lay almost all on M7 over slices 3 and 4; after two
iterations and the mending, T18 kept 37 M7 shorts there and about 390 markers
in the spine (the section above called them all M7 shorts, which was wrong).
From T22 on the strip has no rows, every port buffer stands in the spine, and
each south pin runs straight up on M7. T24 then left no marker over the
slices or in the strip:

::

  T18  431 markers before the mending, 329 after: 37 M7 shorts over slices
       3 and 4, 197 in the spine at x = 650 to 700 um, 157 at 200 to 250 um
  T24  362 before, 266 after, all in the spine, 331 at x = 200 to 250 um
  T25   70 before,  61 after, all in the spine,  67 at x = 200 to 250 um

Global routing still reports its tightest gcells at the foot of the south
row (133% near 531.2, 10.3 um in T24), although the strip is empty and the
detailed route leaves nothing there. The remaining markers sit at the mouth
of the channel between slices 0 and 3 and in the west response bank
(x = 200 to 250 um), as end-of-line keep-out, spacing and a few shorts on M2,
M4 and M6. Density 0.6 (T22) left 3,122, above the lookup pins (x = 400 to 450 um) and
at x = 600 to 650 um.

More iterations help here, unlike over the slices in T16: sixteen took the
route from 362 to 70 markers before the mending, for 33 minutes of detailed
routing in place of 12. The 33 shorts left in T25 still stop the flow's
extraction (RCX-0577), so the flow has no routed slack for the top.

A trial ECO on T25's routed database (not part of the flow) destroyed the
wires of the 58 nets at the markers, routed them globally again and ran the
detailed router. Its first iteration found 1,273 violations, with wires of
neighbouring nets moved, and after seven iterations it stood at 657; it was
stopped. The markers come from a lack of room at the channel mouth rather
than from the order in which nets were routed, so the fix they point to is
room there: a placement blockage or a lower density in the spine beside the
channel between slices 0 and 3.

Sign-off's placement check on T18 stopped without a verdict, on an index
out of range in the stock legality check:

::

  RESULT 1 vector::_M_range_check: __n (which is 624) >= this->size() (which is 384)

T18's rows lie in two groups, the strip and the spine, with a gap between
them. On T24, whose rows are all in the spine, the same check passed
(``signoff run --only placement``: 4 of 4 items passed). We take the gap to
be the cause; the check's code was not read.

T25 is the layout of record. Its picture (``jesolo_ec_route.png``) shows the
south pins' M7 wires crossing slices 3 and 4 straight into the spine. Its
clock tree has clk at 370 to 625 ps and an aclk chain of 18 buffers, 3.5 ps
behind clk. The routed layout check passes its placement, supply, wiring and
constraint items, with markers, extraction, setup and hold listed in
``signoff/pending``. The sign-off run on T25 is in ``signoff.rst``.

Layout of the committed RTL (T29)
---------------------------------

T29 is T25's flow on the RTL with the select copies cleared by the core reset
(R7 in ``doc/design_review.rst``). The small netlist change moved the whole
placement (``jesolo_ec_place.rst``), and the route came out differently:

::

  T29  651 violations after the second iteration, 605 after the sixteenth,
       20 markers after the mending

Nearly all of the 605 were two M7 shorts over the south row, counted along
their whole length: ``frq_key[19]`` against ``frt_mask[0]`` at x = 562.9 um
and ``frt_tag[0]`` against ``frq_key[21]`` at x = 565.4 um, on either side of
the supply strap at 564.7 um. Those four pins lie 3 to 7 um west of it, with
another strap at 559.3 um among them, and their wires jog east over the slice
on their way to the spine. The mending left
20 markers, the two shorts among them, and the final stage's extraction
refuses the shorts and one open net (RCX-0577), so the flow has no routed
slack for T29 either. The clock-tree stage reads -858.7 ps and -5,186 ns
(T25: -860.3 ps, -6,359 ns) with the tree balanced against the slices' roots.

The two shorts point at the pin order rather than at the spine: pins that
sit close to an M7 strap must share the tracks beside it. Leaving the pin
slots next to each M7 strap empty is the fix this calls for; it moves every
south pin and has not been tried. T29 is the layout of the committed design;
the sign-off figures of the top are still those of T25.

Port buffers and decaps (T32)
-----------------------------

Sign-off on T29 found five ``frt_data`` inputs that reach a register with no
buffer between (``port_buffers``), and its large analyses ran one at a time,
because its memory estimate scales with the routed database. T29's database
was 926 MB, half of it the 1.87 million one- and two-site fillers of the
spine's free rows. T32 reran the route stage on T29's clock-tree database
with two changes:

- Every input port that drives anything but a single buffer gets a BUFx4
  beside the cell that it drives, before the global route. This found
  exactly the five inputs that sign-off lists.
- Decap cells (DECAPx10 down to DECAPx1, each threshold voltage) fill the
  free rows before the detailed route, so that the router sees their M1
  shapes, and fillers close the gaps that no decap fits.

.. list-table::
   :header-rows: 1

   * - Run
     - Fill instances
     - Routed database
     - Global route overflow
     - Violations after iterations 0, 1, 16
     - Markers after the mending
   * - T29
     - 1,930,364
     - 926 MB
     - 195,570
     - 80,565, 851, 604
     - 20 (2 shorts)
   * - T32
     - 339,208
     - 556 MB
     - 193,912
     - 82,252, 2,004, 1,739
     - 20 (9 shorts)

Nearly all of T32's violations before the mending were six M7 shorts over
slice 4, at x = 561 to 568 um, counted along their whole length. Each pairs a
``frt_data`` input whose pin lies at 552 to 557 um with a NoC control pin at
557 to 563 um (``frq_key``, ``frq_mask``, ``frt_credit``). Their loads stand
at the spine's south edge right above the pins, yet the data wires jog east
in the port strip onto the control pins' tracks. ``frt_data[507]``, for
example, climbs 4.6 um on M7 from its pin at 554.8 um, runs 8.1 um east on M6
in the strip, crosses the slice on M7 at 562.9 um, and comes back 7 um west
at the spine's edge to its load at 555 um. Its own track over the slice
carries ``frt_data[473]``, which left its own track in the strip too. This is
the spot of T29's two shorts, at the east end of the NoC pin group, so the
decaps, which sit only in the spine's rows, are not its likely cause. The
router marks the spot as more nets than tracks. The other three shorts and
the open net lie in the spine at x = 205 to 240 um, where T29 left dead ends
and spacing markers.

The global route's congestion report gives the reason for the jogs. Along
the spine's south edge (y = 150 to 162 um) the horizontal overflow sums to
1,436 tracks at x = 550 to 575 um and 1,693 at 575 to 600 um, against 52 to
122 per 25 um over the rest of slice 4, while the port strip and the M7 over
the slice show none. Wires that land there cannot turn along the spine's
edge, so the router moves them sideways in the empty strip below the slice
and climbs elsewhere. The spine's worst overflow lies further west (x = 175
to 300 um, up to 6,793 tracks a 25 um band), where T25 had its markers.

The decaps and the port buffers are kept, since they close a sign-off item
and shrink the database by 40%. T32 is the layout of the committed flow.
The M7 shorts at the NoC group's east end are open. What lands the NoC
group's east end in the spine's second hotspot was not traced to its nets;
the fill data's spread from its registers along the spine's edge is the
first suspect, and moving that traffic off the edge, or the group's end away
from it, is where the next attempt should look.

Pins clear of the M7 straps (T34), a reroute of the marked nets, control pins moved (T35)
-----------------------------------------------------------------------------------------

The M7 supply straps of the south row start 1.4 um (VDD) and 6.8 um (VSS)
above the die edge, 0.544 um wide and 5.4 um apart. In T32 five or six pins
of every strap stood right under it, so their wires had to leave their
tracks in the strip, and the VDD strap at x = 564.4 um lies among T32's
M7 shorts. Run T34 placed the grid ahead of the pins and left every pin slot
under a strap, or within two tracks of one, empty. The groups grew by about
15% and spanned 257.7 to 588.2 um, past the documented middle 300 um, so the
floorplan check's window was widened for the trial. The rest of the flow was
that of commit af611dc.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, TNS
     - Global route overflow
     - Horizontal overflow at the spine's south edge, x = 550 to 600 um
     - Violations after iterations 0, 1, 16
     - Markers after the mending
   * - T32 (rebuilt)
     - -332.2 ps, -77.2 ns
     - 193,934
     - 3,287
     - 82,252, 2,004, 1,739
     - 20 (9 shorts, 1 open)
   * - T34
     - -233.4 ps, -63.6 ns
     - 192,921
     - 991
     - 69,544, 1,417, 1,173
     - 48 (4 shorts, 2 opens, 46 dead ends)

The four M7 shorts of T34 lie again at the east end of the NoC group, now at
x = 582 to 590 um, between its control pins and their neighbours (such as
``frq_key[26]`` and ``frt_mask[2]``). They moved with the group's end and not
with the straps, so the straps are not their cause. The other markers are
new dead ends and opens in the spine. The placed slack improved by 99 ps,
but with more markers and the pins outside the documented window, T34 is not
kept.

We also rerouted T32's marked nets alone as an ECO on its routed database:
the wires of the 26 nets named by the 20 markers were removed, routed again
globally and in detail for sixteen iterations, and mended. That took 31
minutes at four threads and left 7 markers. The markers in the spine cleared,
but the five M7 shorts at the NoC group's east end stayed, since each pair
of nets still wanted the same tracks. The ECO is not a flow stage yet.

Both trials pointed at the NoC group's control pins, which stood at its east
end. Run T35 moved them to the group's west end, beside ``rst_n``, with
``frt_data`` after them in its interleaved order, on the flow of commit
af611dc:

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, TNS
     - Global route overflow
     - Violations after iterations 0, 1, 16
     - Markers after the mending
   * - T32 (rebuilt)
     - -332.2 ps, -77.2 ns
     - 193,934
     - 82,252, 2,004, 1,739
     - 20 (9 shorts, 6 of them M7)
   * - T35
     - -310.7 ps, -136.0 ns
     - 273,544
     - 81,429, 1,319, 302
     - 17 (2 shorts, 1 of them M7)

One M7 short is left, ``frq_key[29]`` against ``frt_data[781]`` at
x = 434.2 um, where the control pins now end. The M7 shorts therefore follow
the control pins, the ``frq_key`` outputs among them, wherever they stand.
The detailed route converged far better, but the global route's overflow
rose by 41%, its worst band moved to x = 600 to 650 um of the spine's south
edge (7,363 tracks), and the placed TNS nearly doubled, since the fill data
now reaches the spine further east, away from the tracker. T35 is not kept.
A next attempt can keep T32's order and leave free tracks around the
``frq_key`` pins alone, or reroute T35's few markers by the ECO above.

Rotating tracker picks (T36) and the new slice grid (T37)
----------------------------------------------------------

The tracker's picks became rotating (commit 4ed8c01), which adds about 1,600
cells at synthesis, and the whole top flow ran again. T36 still used S5's
slice views. Then the slice's grid changed (S6, commit 4272998), whose
Liberty views differ slightly, so synthesis and every later stage of the top
ran again as T37, the committed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, TNS
     - Clock tree WNS, hold
     - Global route overflow
     - Violations after iterations 0, 1, 16
     - Markers after the mending
   * - T36
     - -301.5 ps, -127.6 ns
     - -829.8 ps, -60.3 ps
     - 221,371
     - 73,508, 962, 868
     - 3 (all M7 shorts)
   * - T37
     - -241.9 ps, -175.4 ns
     - -757.5 ps, -59.6 ps
     - 362,175
     - 105,981, 4,400, 1,884
     - 166

T36 came closest to a clean route of any run so far: its three markers are
M7 shorts, two between NoC port nets at x = 563 um (``frq_key[9]`` against
``frt_data[247]``, ``frq_key[14]`` against ``frt_data[766]``) and one between
``rsp_data[14]`` and ``rsp_data[518]`` at x = 280 um. T37 placed 60 ps
better, but its global route overflowed 64% more, worst near (204, 153) um,
where the spine's south half meets the column of slices 0 and 1. Most of its
166 markers lie there, within x = 200 to 250 um and y = 150 to 200 um
(shorts, end-of-line and dead-end rules on M2 to M5), and six are M7 shorts
at the NoC group's east end, as before. The flow cannot extract T37 (91
faults). The two runs differ only through the slice's timing views, which
moved the top's synthesis and placement, so the route's outcome is as
sensitive to small netlist changes as the placed slack (50 to 150 ps).

A reroute of the nets at T37's markers on the routed database (a trial
script, not part of the flow: wires of the 181 nets removed, incremental
global route, 16 detailed-route iterations and the router's mending) left
157 markers, so the hotspot is one of capacity, not of the order in which the
nets were routed. It is not kept. Room for the spine near (204, 153) um, for
example a placement density cap there, is the next step, untried.

Room at the channel mouth, repair before the detailed route and a reroute of the marked nets (T38 to T41)
------------------------------------------------------------------------------------------------------------

T37's markers and overflow lay at the mouth of the channel between the
first two columns, where the signals of slices 0 and 1 enter the middle of
the spine. Its global route overflowed 131% at (204, 153) um, and the repair
on the global routes then added 39,465 buffers and left 381,782 tracks of
overflow. Sign-off also read hold 46 ps worse than the flow's estimate after
the tree, with no hold repair at the top. Four runs followed, all on the
RTL and slice views of T37:

- T38: the layout tool's repairs leave crosstalk out (coupling factor 1,
  commit 2031809), setup is repaired after the clock tree, and setup and hold
  (margin 10 ps) on the global routes.
- T39: T38 with the spine between x = 190 and 257 um held to a density of
  15% until the cells are spread (commit c930fd0).
- T40: T38 with routability-driven timing placement. Its placement came out
  identical to T38's, so the run was stopped at the clock tree.
- T41: T39 with a second such part at the spine's east side, from 30 um west
  of the NoC pins' east end to the last column, where T39's worst overflow
  had moved (10,330 tracks at x = 550 to 600 um on the spine's south edge).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, TNS
     - Clock tree WNS, hold
     - Global route overflow, before and after its repair
     - Markers after the detailed route and the mending
   * - T37
     - -241.9 ps, -175.4 ns
     - -757.5 ps, -59.6 ps
     - 362,175, 381,782
     - 166
   * - T38
     - -124.1 ps, -12.2 ns
     - -271.6 ps, -47.5 ps
     - 251,489, 295,692
     - 204
   * - T39
     - -105.9 ps, -3.6 ns
     - -294.6 ps, -58.3 ps
     - 187,482, 221,765
     - 6, then none after the reroute
   * - T41
     - -172.5 ps, -11.6 ns
     - -396.6 ps, -43.3 ps
     - 590,828, 559,247
     - stopped at 13,249 violations after three iterations

Leaving crosstalk out took the first repair at placement from 10,946 to
6,515 buffers, but the repair on the global routes still added 48,048, and
T38 kept 204 markers at the same mouth. The density limit of T39 is what
opened it: the detailed route converged to 290 violations in eight
iterations (T37 stalled near 1,880), and six markers were left, five spacing
and end-of-line markers on M3 and M4 at the spine's south edge near
(557, 155) um, and one M7 short between ``frq_key[1]`` and
``frt_data[243]`` over slice 4. The pin of ``frq_key[1]`` lies under the
M7 supply strap at x = 559.28 um, and both nets had left their own tracks
for the one at x = 562.77 um. T41's second limit pushed the cells north and
east, its overflow rose to 590,828 tracks with the worst spots on the
spine's north edge (144% at (494, 253) um), and its detailed route was still
at 13,249 violations after three iterations, so it was stopped.

The nets at T39's six markers were then routed again on their own, with
every other wire in place: incremental global route, sixteen detailed-route
iterations and the router's mending. That left no marker and took about
three minutes. It is now a stage of the flow (``flow/jesolo_ec/reroute.tcl``,
``5_1_reroute``), and the final stage starts from it. With no short left, the
flow extracts the routed top for the first time:

::

  router_markers 0
  wns max -467.74
  worst slack min -56.93
  tns max -366505.72

On T39's global routes the repair took setup from -788.3 to -366.3 ps, and
hold from -100.5 ps to -42.1 ps with about 36,000 buffers, where it stopped
at its buffer cap. Most of the hold misses left are scan inputs fed from
neighbours under other branches of the tree. The final design holds 256,565 um2, 3% more than T37 at
placement. T42 (below) builds on T39.

Port nets that go round (T42)
-----------------------------

Sign-off's worst slew pin on T39 was the port buffer of ``frt_data[422]``
(1.083 ns against 0.32 ns), and the worst setup path started at the same
port. Its wire ran 504 um for a straight way of 155 um: from its pin at
x = 510 um, beside the M7 supply strap at 510.68 um, it went 83 um west on
M6 in the south strip, up M7 to the spine's north half and back. Five more
port nets ran two to three times their straight length (``frt_data[125]``,
``[583]``, ``[611]``, ``frq_mask[1]``, ``rsp_data[150]``). The reroute
stage now also routes again every port net whose wire is over twice the way
from its pin to its farthest load, plus 20 um (commit 165f960). On T39's
routed database that took about two minutes and left no marker:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire on T39 (um)
     - Wire on T42 (um)
   * - ``frt_data[422]``
     - 504.3
     - 156.7
   * - ``rsp_data[150]``
     - 472.2
     - 165.8
   * - ``frt_data[125]``
     - 399.4
     - 157.1
   * - ``frq_mask[1]``
     - 388.7
     - 158.8
   * - ``frt_data[611]``
     - 374.4
     - 156.3
   * - ``frt_data[583]``
     - 370.6
     - 155.8

The flow's routed setup slack went from -467.7 to -376.8 ps, with hold
unchanged at -56.9 ps. T42 (T39 with this stage) is the committed layout.
