Sign-off runs
=============

Runs of the sign-off command, ``signoff run signoff/LEVEL.toml``, whole or
with ``--only``, on the layouts named below. ``signoff.csv`` beside this
file holds the main figures of each level as the command's last runs with
``--record`` wrote them (a partial run renews its own checks' figures).

Slice
-----

Run S6, whole
~~~~~~~~~~~~~

Run S6's layout (commit 4272998, the slice's grid for one busy slice), with
``signoff run signoff/jec_slice.toml -j 4 --record`` on commit 4272998,
whose power and IR checks take the bench run ``one_slice``
(every lookup hashed to slice 0, four sectors, 9.75% missing). The top's RTL
around the slice has the rotating tracker picks. Verdict:

::

  SIGNOFF PASS jec_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

Excerpts from the report:

::

  PASS  slack        36 of 36 items passed      setup +28.3 ps (SS), hold +9.5 ps (FF)
  PASS  clocks       10 of 10 items passed      port skew 14.3 ps (SS)
  PASS  ir           2 of 2 items passed        VDD 0.45329 % (at most 0.55), 3.17 mV
                                                at g_tag[0].u_sram.u_macro (90.313, 9.6);
                                                VSS 0.35643 %, 2.49 mV at clkbuf_leaf_3__08098_
  PASS  power        3 of 3 items passed        76.47 mW on the run +test=one_slice, corner TT
  PASS  bench        15 of 15 items passed      lookup rate 97.13%, replay wait at most 1,740 cycles
  PASS  coverage     3 of 3 items passed        100% of lines and branches
  PASS  mutants      2 of 2 items passed        86.7% of 30, 85% of 20 in control

The mutant survivors are the reset and self-test mutants described in
``mutants.rst``; control caught 17 of 20 where S5 caught 18. The IR figure
at 1.25 times this load, 0.567% on VDD, is over the slice's share and stands
in ``signoff/pending`` (``jec_slice_ir_busy``). ``signoff.csv`` holds this
run's figures.

The same configuration on S5's layout (commit 58551ba, before the grid
change) passed every check but one:

::

  SIGNOFF FAIL jec_slice (not signed off): 26 passed; failed: ir
  FAIL  ir  drop/VDD: 1.0926 % (at most 0.55), 7.65 mV at g_tag[0].u_sram.u_macro (90.313, 9.6)
            drop/VSS: 0.943 % (at most 0.55), 6.6 mV at g_tag[2].u_sram.u_macro (90.313, 18.672)

The same command ran again on commit c930fd0, whose hook change for the top
leaves the slice's layout byte for byte that of S6: SIGNOFF PASS, 27 passed,
with the same figures (setup +28.3 ps, hold +9.5 ps, 76.47 mW, workload
97.13%). On a slice rebuilt from commit 62f83eb (``signoff run
signoff/jec_slice.toml -j 4``, no ``--record``) it gave SIGNOFF PASS, 28
passed, with every one of the 33 recorded figures within its 2%.

Run S5, whole
~~~~~~~~~~~~~

Run S5's layout (commit 09f0dc1 and later; the slice's RTL, constraints and
flow are those of commit b938964), with the bench of commit de97141 and the
top's RTL of commit b938964 around the slice. Verdict:

::

  SIGNOFF PASS jec_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

Excerpts from the report:

::

  PASS  slack        36 of 36 items passed      setup +26.3 ps (SS), hold +9.6 ps (FF)
  PASS  clocks       10 of 10 items passed      latency 219 ps, skew 23 ps (SS)
  PASS  routing      6 of 6 items passed        0 router violations
  PASS  drc          3 of 3 items passed        black boxes: the three macros
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed        0.21% (limit 0.55%)
  PASS  power        3 of 3 items passed        11.07 mW, 7.71 mW of it macros
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed        100% of lines and branches
  PASS  mutants      2 of 2 items passed        86.7% of 30, 90% of 20 in control

Notes that the command printed, and what they leave out:

- The macros have typical-only timing views, so paths that touch them are
  estimates, and their power is only what their Liberty states.
- The equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
  scan outputs out; 141 of 23,030 compare points rest on 20,000 random cycles
  and are not a full proof.
- The DRC deck ran on 63 of the die's 315 windows; 29,888 markers lie in
  rules that stock blocks break too and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- IR drop is static, with the supply at the slice's 26 pin shapes on M6.

Earlier whole runs of the slice: S4 (FAIL: slack -19.8 ps on four clock gate
enables, gate-level bench) and S5 on the bench of commit c65ddcd (FAIL:
gate-level bench only); see ``jec_slice_route.rst``.

Top
---

Run T42, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

T42's layout (flow of commit 165f960: T39 with the port nets that went round
routed again), with the same two partial runs as on T39, each in a folder of
its own. Power and IR drop, as on T39:

::

  SIGNOFF PARTIAL jesolo_ec (not signed off): 6 passed; open: ir
  PASS  size, placement, grid, macros, power, levels
  OPEN  ir           drop/VDD: 5.1009 % (at most 1.7), 35.7 mV at g_slice[5].u_slice (529.236, 322.737)
                     drop/VSS: 5.1477 % (at most 1.7), 36 mV at g_slice[2].u_slice (317.268, 322.353)
  figures: synth_cells=80241 cell_area_um2=28011 power_mw=681.83

Run T42, timing, routing, LVS and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jesolo_ec.toml -j 4 --only
slack,clocks,electrical,parasitics,corners,routing,lvs,equiv``:

::

  PASS  equiv        6 of 6 items passed
  OPEN  electrical   slew/func/SS: 203 pins over; worst load_slew94366/A 0.4311 ns (at most 0.32)
                     slew/func/TT: 2 pins over; slew/func/FF: 1 pin over (remap92290/A 0.3216 ns)
  PASS  parasitics   3 of 3 items passed
  OPEN  slack        setup/func/SS: -0.42972 ns, u_collector.select_copy[126] to a bank-1 entry;
                     9960 of 68260 endpoints miss
                     output_setup/func/SS: -0.25901 ns, bank head_entry[297] to rsp_data[297]
                     hold/func/SS, TT, FF: -0.046288, -0.050582, -0.053857 ns,
                     u_tracker.u_fill.fill_data[1333] to a bank entry's scan input
                     min_period/func/SS: -0.014159 ns at g_slice[0].u_slice/clk, 8 of 8
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  clocks       16 of 16 items passed

The ``routing`` check had not reported 1 hour 40 minutes into this run.
Run alone on the rebuilt T42 (``--only routing -j 1``), it passed after 71
minutes, 6 of 7 items, and failed only on the pending row written for it
while it had not reported, which is now removed:

::

  FAIL  routing      6 of 7 items passed, 4264 s
        fail pending/*: nothing fails under the pending row jesolo_ec:routing: remove the row
  figures: wire_length_um=4.6975e+06

The port nets' reroute took the worst slew from 1.083 to 0.431 ns and the
worst setup from -517.3 to -429.7 ps; the worst path is now inside the
collector. Hold, the outputs and the slices' minimum period are as on T39.
Flat timing on T42, with the flow's extraction of the top and each slice's
own: setup -441.3 ps at the slow corner (the same collector path), hold
-56.1 ps at the fast corner. ``make targets-top`` on T42: idle
standard-cell power 15.03% of full load (limit 15%, estimate), single-sector
load 26.91% of the cells' full load and 22.38% with SRAMs. A clean clone's CI
rebuilt T42's routed DEF byte for byte.

Run T42, DRC
~~~~~~~~~~~~

T42's layout rebuilt from commit 62f83eb, with ``signoff run
signoff/jesolo_ec.toml -j 8 --only drc`` (80 minutes):

::

  FAIL  drc          3 of 4 items passed, 4792 s
        fail rule/M4.W.3: 112 of 'M4 vertical width may not be an even integer
             multiple of its minimum width' at (746.93, 144.76) in jesolo_ec,
             (745.80, 144.76) in jesolo_ec, (745.58, 144.76) in jesolo_ec and
             109 more; stock blocks have none
        note: the deck ran on 697 of the die's 3485 windows
        note: 736556 markers lie in 15 rules that stock blocks break too,
             and are not judged

Each marker is a vertical edge 96 nm long (``M4.W.3 746.934 144.708 746.934
144.804`` in ``drc/violations.txt``) inside a slice, on an SRAM's M4 supply
bar. The slice's grid drops from its M5 straps to those bars through via
arrays whose M4 enclosure is the bar's own 0.096 um height, and 96 nm is an
even multiple of the 24 nm M4 width. The SRAMs have no layout. The command
draws a black box's pins, and does not count the markers on them, only for
the level's own instances, so the slice's own run (S6, on the same slice
GDS) passes DRC while the top's run, in which the SRAMs sit inside the slice
GDS, finds the enclosures alone. The SRAMs' abstracts draw each bar 96 nm
tall too, so the bars break the same rule wherever they are drawn.

The item stands as a ``tool:`` row in ``signoff/pending``. ``make
sram-pin-widths`` stands in for it. It finds that rule's edges in the
whole GDS of the top and fails on any that lies off an M4 pin of an SRAM;
on T42 it finds 11,264 (1,408 in each slice) and none off the pins.
``make sram-pin-widths-fault`` plants a 0.2 x 0.096 um M4 shape off the
pins of a small layout, which the check reports. The run above started
before the row was written, so it printed FAIL. The same command again
with the row in place (76 minutes) found the same 112 markers:

::

  OPEN  drc          3 of 4 items passed, 4560 s
        fail rule/M4.W.3: 112 of ... [open: tool: at the top the command draws
             the pins of black-box macros for the top's own instances only ...]
  SIGNOFF PARTIAL jesolo_ec (not signed off): 0 passed; open: drc

The record of the top (``signoff.csv``) still held the bench figures
of the RTL before the rotating tracker picks, and T29's cell area, slack,
size, wire length and power. Partial runs with ``--record`` on T42 renewed them:
bench (miss 10.95%, sparse tag enables 4.181 a lookup, as in the slice's
row), placement (cell area 28,011 um2), size (80,241 cells at synthesis),
slack (setup -0.42972 ns, hold -0.053857 ns), routing (wire length
4,697,500 um) and power (681.83 mW, with each slice charged
the 76.47 mW of the slice's own run, which ran first; the row held T29's
78.61 mW).

Run T39, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

T39's layout (flow of commit c930fd0), with ``signoff run
signoff/jesolo_ec.toml -j 4 --only power,ir,size,grid,levels,placement,macros``
into a folder of its own beside run S6's. As on T37, every slice instance is
charged the 76.47 mW of the slice's own run:

::

  SIGNOFF PARTIAL jesolo_ec (not signed off): 6 passed; open: ir
  PASS  size, placement, grid, macros, power, levels
  OPEN  ir           drop/VDD: 5.1009 % (at most 1.7), 35.7 mV at g_slice[5].u_slice (529.236, 322.737)
                     drop/VSS: 5.1477 % (at most 1.7), 36 mV at g_slice[2].u_slice (317.268, 322.353)
  figures: synth_cells=80241 cell_area_um2=28011 power_mw=681.84

The drop is that of the same grid under eight busy slices; the top's own
cells now draw 70.0 mW (65.8 mW on T37), for the hold and repair buffers,
and VSS reads 0.003% more than on T37.

Run T39, timing, routing, LVS and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same layout with ``signoff run signoff/jesolo_ec.toml -j 4 --only
slack,clocks,electrical,parasitics,corners,routing,lvs,equiv`` in a folder of
its own, started beside the run above. Excerpts, in the order printed:

::

  PASS  equiv        6 of 6 items passed
  OPEN  electrical   slew/func/SS: 203 pins over; worst rebuffer125122/A 1.083 ns (at most 0.32),
                     port_buffer180895/A 0.7806 ns; 7 pins at TT, 5 at FF
  FAIL  parasitics   3 of 4 items passed
                     fail pending/*: nothing fails under the pending row jesolo_ec:parasitics: remove the row
  OPEN  slack        setup/func/SS: -0.51731 ns, frt_data[422] to u_tracker.u_fill.back_data[422];
                     9956 of 68260 endpoints miss
                     output_setup/func/SS: -0.259 ns, bank head_entry[297] to rsp_data[297]
                     hold/func/SS, TT, FF: -0.046323, -0.050612, -0.053885 ns,
                     u_tracker.u_fill.fill_data[1333] to a bank entry's scan input
                     min_period/func/SS: -0.014159 ns at g_slice[0].u_slice/clk, 8 of 8
  PASS  corners      11 of 11 items passed
  FAIL  lvs          7 of 8 items passed
                     fail pending/*: nothing fails under the pending row jesolo_ec:lvs: remove the row
  FAIL  clocks       16 of 17 items passed
                     fail pending/*: nothing fails under the pending row jesolo_ec:clocks: remove the row

The LVS, parasitics and clocks checks pass on the top for the first time,
and their rows are removed from ``signoff/pending``: their only failures
were the stale rows. Port skew at the port registers, 58.7 ps on T37, is now
within the 35.7 ps limit at every corner. The run was stopped 1 hour 37
minutes in, when T42 replaced the layout, before its ``routing`` check had
reported, so routing on T39 is not judged by sign-off; the flow's own check
finds no marker and no unrouted net. Against T37 (below), setup gains 508.6 ps, the outputs 370.5 ps
and hold 45 to 60 ps at each corner; 203 pins miss the slew limit where 253
did, but the worst of them, the port buffer of ``frt_data[422]`` at the
spine's south edge, whose pin wire runs 155 um over slice 4 with 85 fF,
reads 1.083 ns where T37's worst read 1.024 ns. The slices' clock pins miss
the minimum period of S6's timing view by the same 14.2 ps.

Flat timing across the hierarchy (``make flat-timing``) on T39, with the
flow's extraction of the top, since the flow now extracts it, and each
slice's own: setup -527.6 ps at the slow corner (``frt_data[422]`` to the
same fill register) and hold -56.1 ps at the fast corner (a fill data
register into a bank entry's scan input), against -890.5 and -90.8 ps on
T29. ``make targets-top`` on T39 gives idle standard-cell power 15.04% of
full load (limit 15%, estimate), the single-sector load 26.91% of the
cells' full load and 22.39% with SRAMs, 92.29% of the top's flops behind
clock gates and 33.00% of its cells SLVT.

Run T37, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

T37's layout (commit 4272998), with ``signoff run signoff/jesolo_ec.toml -j 4
--only power,ir,size,grid,levels,placement,macros`` into the folder beside
run S6's, on the configuration of commit 85ab713. Power and IR drop take the
bench run ``one_slice``, and the command charges every slice instance the
76.47 mW of the slice's own run, so the top carries eight busy slices where
the bench loads one. Verdict and excerpts:

::

  SIGNOFF FAIL jesolo_ec (not signed off): 5 passed; failed: levels; open: ir
  PASS  size         80,126 cells (at most 99,000), buffers and ties aside; 66,000 planned
  PASS  power        677.6 mW on the run +test=one_slice, corner TT
                     (each jec_slice counts with the 76.47 mW of its own run)
  PASS  grid, placement, macros
  OPEN  ir           drop/VDD: 5.0951 % (at most 1.7), 35.7 mV at g_slice[5].u_slice (529.236, 322.737)
                     drop/VSS: 5.1447 % (at most 1.7), 36 mV at g_slice[2].u_slice (317.268, 322.353)
  FAIL  levels       build/signoff/jec_slice/report.json says PASS;
                     nothing fails under the pending row jesolo_ec:levels: remove the row

The top's own cells draw 65.8 mW. Each slice's current enters at its M6
pins and spreads over the M7 to M9 grid (no segment carries more than 8 mA),
so the drop is that of the grid under eight times the busy slice's 109 mA,
not of one node. The worst spine cell reads 25.2 mV (3.6%). The run shows
that the top's grid cannot carry every slice busy at once. Whether it
carries one busy slice within its share was not judged: the command takes
one power for every instance of a block, and the project has no check of
its own for that case. On hashed traffic the grid already missed its share
(2.56% on T29). The ``levels`` row is removed from ``signoff/pending``, since
the slice's run in the folder beside the top's now passes.

Run T37, timing, LVS and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same layout with ``signoff run signoff/jesolo_ec.toml -j 4 --only
slack,clocks,electrical,parasitics,corners,routing,lvs,equiv`` in an output
folder of its own, started beside the run above. Sign-off's own extraction
of T37 succeeded, where the flow's refuses its shorts. Excerpts, in the order
printed:

::

  PASS  equiv        6 of 6 items passed
  OPEN  electrical   slew/func/SS: 253 pins over; worst load_slew57587/A 1.024 ns (at most 0.32)
  OPEN  parasitics   3 of 173216 loaded nets have no or partial parasitics: net121323, net126660, net2438
  OPEN  slack        setup/func/SS: -1.0259 ns, u_ingress.op_entered to
                     u_ingress.g_tracker[1].u_tracker_gate.u_icg/ENA; 14448 of 68260 endpoints miss
                     output_setup/func/SS: -0.6295 ns, bank head_entry[305] to rsp_data[305]
                     hold/func/SS: -0.10583 ns, u_collector.select_copy[111] to select_copy[110]/SI
                     min_period/func/SS: -0.014159 ns at g_slice[0].u_slice/clk, 8 of 8
  PASS  corners      11 of 11 items passed
  OPEN  clocks       port_skew/func/SS/clk: 58.7 ps (at most 35.7), u_tracker.u_fetch.frq_key[29];
                     58 of 3429 port registers over
  OPEN  lvs          40 shorts (frq_key[13] to frt_data[763], frq_key[9] to frt_tag[0], ...),
                     3 of 173237 nets open: net121323, net126660, net2438

The shorts and open nets lie at T37's router markers, in the spine near
(204, 153) um and at the NoC group's east end. Setup is 135 ps worse than on
T29, and port skew now peaks at the fill request registers rather than the
bank heads. The slices' clock pins miss the minimum period that S6's timing
view states by 14.2 ps at the slow corner. Every failure stands open under
its row in ``signoff/pending``, whose figures now come from this run.
The ``routing`` check had not reported when these records were written
(about 1 hour 40 minutes into the run), so the run printed no verdict, and
routing on T37 is not judged by sign-off here; the flow's own count is 166
router markers.

Run T32, electrical only
~~~~~~~~~~~~~~~~~~~~~~~~

T32's layout (rebuilt from commit af611dc), with ``signoff run
signoff/jesolo_ec.toml -j 4 --only electrical`` in an output folder of its
own, 40 minutes:

::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 254 pins over; worst load_slew54357/A 0.9098 ns
             (at most 0.32), frt_data[891] 0.5617 ns
        fail slew/func/TT: 12 pins over; FF: 6 pins over (the same in mode
             shift)

The port buffer item passes: the buffers that T32's route stage puts back on
the five ``frt_data`` inputs close it. The slew misses stay, 254 pins against
T29's 231, with one input port (``frt_data[891]``) among them. No other check
ran on T32.

Run T29, whole, second start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same layout and command, started again at 03:55 on the next day with
an ``--out`` of its own, on the configuration of commit 1ae2659. Later
commits changed none of the pending rows of the command's checks while it
ran. The machine also ran run T32's route, a bench change and one CI run.
The command again ran its large analyses one at a time, since its memory
estimate for each grows with the 694 MB database that it writes from T29's
DEF, so the constraint audits at the end take about three hours.

Every check that had reported in the first start reported the same figures,
item for item. Two verdicts differ: LVS is OPEN, since its shorts and open
net are now listed, and DRC passes, since the stale pending row is gone.
The run ended at 11:40 with its verdict:

::

  SIGNOFF FAIL jesolo_ec (not signed off): 21 passed; failed: routing,
  clocks, levels; open: ir, lvs, parasitics, slack, electrical
  PASS  sdc, constrained, exceptions (the constraint audits)
  FAIL  routing   net2353 open; router rule markers (Corner_Spacing M4 and
                  others) at T29's router markers
  FAIL  clocks    port_skew/func/SS/clk 42.2 ps (at most 35.7 ps), bank
                  head registers; also at TT
  FAIL  levels    jec_slice: no run of its own has judged this GDS
  OPEN  ir        VDD 2.56% (at most 1.7%)

``runs/signoff.csv`` holds this run's figures. The routing, clocks and
levels failures now stand in ``signoff/pending`` too. ``levels`` failed
because the run's output folder held no run of the slice on the rebuilt
slice GDS; ``make signoff`` runs the slice first into the folder that the
top's run reads.

Run T29, whole
~~~~~~~~~~~~~~

Run T29's layout (commit 593db12, rebuilt from the committed files), with
``signoff run signoff/jesolo_ec.toml -j 10 --record``, started at 20:02.
By 01:25 it had reported every check but the constraint audits
(``sdc``, ``constrained``, ``exceptions``), ``routing`` and ``clocks``. The
audit of mode ``shift`` had run from 23:48 to 01:23, and that of mode
``func`` had just started, so the run had not printed its verdict line.
Results in the order the command printed them:

::

  PASS  lock, size, structure, design, bench, coverage, equiv, rtl,
        gatesim, mutants, grid, macros, crossings, power, placement, corners
  FAIL  lvs          5 of 7 items passed
        fail shorts: 3 shorts: frq_key[19] to frt_mask[0], frq_key[21] to
             frt_tag[0], net63535 to net97007
        fail opens: 1 of 167720 nets open: net2353 (a bank entry's scan
             enable, on V1 at 315.549 184.185 um)
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row jesolo_ec:drc:
             remove the row
        note: the deck ran on 697 of the die's 3485 windows
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.5617 % (at most 1.7), 17.9 mV at load_slew53494
             (478.98, 155.25)
  OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 231 pins over; worst load_slew53872/A 1.044 ns
             (at most 0.32); 6 pins at the typical corner, 3 at the fast
        fail port_buffers: 5 ports meet logic with no buffer: frt_data[127],
             frt_data[351], frt_data[378], frt_data[397], frt_data[662]
  OPEN  parasitics   0 of 3 items passed
        fail SS, TT, FF: 1 of 167700 loaded nets have no or partial
             parasitics: net2353
  OPEN  slack        24 of 36 items passed
        fail setup/func/SS: -0.89047 ns, u_collector.g_bank[1].u_bank.
             buffer_count[3] to head_entry[34]; 14260 of 68214 endpoints miss
        fail output_setup/func/SS: -0.59517 ns, a bank head to rsp_data[49];
             573 of 1140 endpoints miss
        fail hold/func/SS, TT, FF: -0.088723, -0.092274, -0.094655 ns,
             u_collector.port_select[31] to a bank head entry's scan input;
             8760 of 68214 endpoints miss at the fast corner (the same in
             mode shift)
        fail setup/func/TT and FF: -0.47081 and -0.33077 ns, frt_data[221]
             to u_tracker.u_fill.back_data[221]

The checks passed in this run that no earlier run of the top had passed are
placement (the rows of T29 lie in the spine alone, so the stock legality
check that stopped on T18 ran), DRC on the deck's windows (T29 has none of
T25's spacing markers at the channel mouth) and the first LVS verdict on a
correctly streamed GDS of the top.

What the failures come from:

- LVS and parasitics: the router's 20 markers of T29, among them two M7
  shorts between NoC port nets beside the supply strap at x = 564.7 um and an
  open scan-enable net in a bank entry (``jesolo_ec_route.rst``).
- DRC: the pending row written for T25's spacing markers no longer has a
  failure under it. The row is removed.
- Setup: the worst path runs from a bank's buffer count into the select of
  its 1,032-bit head register, through a chain of small buffers for the
  fanout. The top's registers are clocked 0.71 ns after the clock pin, to
  match the slices' own trees, and the top gets no repair after routing.
  Output setup: the bank heads to ``rsp_data``.
- Hold: the worst ends are the scan inputs of the bank heads and entries,
  fed from neighbouring registers with no hold buffer. The top gets no hold
  repair.
- IR drop: the VDD drop of 2.56% (the top's share is 1.7%) peaks in the
  spine next to its south edge (x = 479 um, y = 155 um). VSS passes. T18
  read 2.19% and 2.09% at the same edge. The drop map was not analysed
  further in this run.
- Slew: two buffers in the spine drive long nets (1.044 and 0.866 ns at
  their inputs), and ``frt_data`` inputs drive their wire over the south row
  themselves.

The flat timing of the same layout (the top by this run's extraction, every
slice by its own), ``make flat-timing``, reads -890.5 ps of setup at the
slow corner on the same path as the command, and -90.8 ps of hold at the
fast corner on a bank entry's scan input.

Run T29, partial
~~~~~~~~~~~~~~~~

Run T29's layout (commit 7a0d4c3, rebuilt from the committed files on a new
machine), with the checks that no earlier run of the top had reported, plus
parasitics, slack and electrical: ``signoff run signoff/jesolo_ec.toml
--only lvs,macros,ir,sdc,constrained,exceptions,routing,clocks,parasitics,slack,electrical
-j 12``, started at 15:20. The command ran its timing one mode and corner at
a time, about 20 minutes each, and it was stopped at 17:06 so that its
figures could be recorded. By then it had printed one verdict:

::

  PASS  macros       7 of 7 items passed, 3308 s
        note: fakeram7_64x28 is not placed at this level, so its views were not compared

The command's own extraction of T29 ran to the end (167,718 nets), where the
flow's extraction refuses the routed top (``jesolo_ec_route.rst``). Its
parasitics verdict had not printed. The timing reports that it had written
for mode ``shift`` were read by hand, with no verdict from the command:
setup met at the slow and typical corners (+5.87 ns and +5.90 ns at
100 MHz), and hold missed, -48.7 ps at the slow corner (10 paths, the worst
from ``scan_in[16]`` to ``u_axi_regs.write_address[8]``) and -41.2 ps at the
typical one. The slow corner's slew report shows the worst pin at 1.04 ns
against 0.32 ns. LVS, IR drop, the constraint audits, routing and clocks are
still without a verdict on any layout of the top.

Run T25
~~~~~~~

Run T25's layout (commit eee0ae5, RTL of commit b938964), with its GDS
streamed again by the corrected GDS script of commit 268b905, started with
``signoff run signoff/jesolo_ec.toml -j 8 --record`` at 04:25.
The session stopped the run after nearly five hours. By
then it had reported the checks below. LVS, macros, IR drop, the constraint
audits of both modes, routing and clocks had not reported, so the run
printed no verdict line and wrote no row of the top into ``signoff.csv``. A
second run of the audits, routing and clocks alone (``--only
sdc,constrained,exceptions,routing,clocks -j 4``), started at 06:15 beside
it, had reported nothing either. The failures below already decide the
verdict: the top is not signed off.

::

  PASS  lock, size, design, structure, bench, coverage, equiv, rtl, gatesim,
        mutants, placement, grid, crossings, corners, power
  FAIL  drc          3 of 5 items passed
        fail rule/M4.S.2: 6 at (232.80, 212.17) and 5 more
        fail rule/M6.S.2: 4 at (233.94, 218.51) and 3 more
        note: the deck ran on 697 of the die's 3485 windows
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 229 pins over; worst load_slew54562/A 0.634 ns
             (at most 0.32), frt_data[98] 0.446 ns
        fail port_buffers: 7 ports meet logic with no buffer: frt_data[127], ...
  FAIL  parasitics   0 of 3 items passed
        fail SS: 1 of 169394 loaded nets have no or partial parasitics: net3622
  FAIL  slack        24 of 36 items passed
        fail setup/func/SS: -1.0571 ns, u_collector.select_copy[7] to
             u_collector.done_cor_words[5]; 13188 of 68214 endpoints miss
        fail output_setup/func/SS: -0.62397 ns, a bank head to rsp_data[553];
             640 of 1140 endpoints miss
        fail hold/func/SS: -0.076982 ns, u_tracker.u_fetch.frq_key[21] to a
             bank entry's scan input; hold/func/FF -0.070671 ns, 7836 ends

A first start on T25's GDS as the flow had streamed it stopped at LVS:

::

  FAIL  lvs          1 of 3 items passed
        fail gds/cells: 8 cells differ between the GDS and the database:
             g_slice[0].u_slice (jec_slice) is not at its place in the GDS,
             g_slice[3].u_slice, g_slice[4].u_slice, g_slice[7].u_slice ...
        error run: the connections were not traced, since the cells differ

The layout reader of the GDS script had taken the slice's LEF path from the
DEF's folder, found no LEF and mirrored an empty stand-in for each of the
four south-row slices about the wrong origin. With absolute paths (commit
268b905) the reader finds the LEF; that run was stopped and the whole run
started again on the corrected GDS.

What the failures come from:

- Setup: the worst path at the slow corner runs from the collector's select
  copies to ``done_cor_words`` through about 25 buffers, most of them BUFx2
  to BUFx5 added for slew, for 1.6 ns of data path; its launch clock is 87 ps
  later than its capture clock. The spine's long wires run at about three
  times the best repeated wire (``jesolo_ec_place.rst``), and the top gets no
  repair after routing. Output setup: the bank heads to ``rsp_data``.
- Hold: the top gets no hold repair; the worst paths end at scan inputs of
  the bank entries.
- Slew: 229 pins at the slow corner, the worst on a buffer in the spine and
  on ``frt_data`` inputs; seven ``frt_data`` inputs meet logic with no
  buffer.
- Parasitics: one net (``net3622``) is open at a router marker.
- DRC: spacing on M4 and M6 at the router's markers at the mouth of the
  channel between slices 0 and 3 (x = 217 to 234 um).

Run T18
~~~~~~~

Run T18's layout (commit 9729761, RTL of commit b938964), with the
configuration of commit bb35432 (the ``[[allow]]`` entry for the unread low
AXI address bits, and ``patience = 3``), started with ``--record`` at the
start of a session. After five hours it had reported every check but the
constraint audit of mode ``shift`` (``sdc``, ``constrained``,
``exceptions``), ``routing`` and ``clocks``, and the summary items after
them; the audit of mode ``func`` alone had taken 79 minutes. The session
ended the run there, so it printed no verdict line and wrote no row of the
top into ``signoff.csv``. Its failures already decide the verdict: the top
is not signed off. What it reported:

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed      (cells inside jec_slice not counted)
  PASS  structure    7 of 7 items passed      (4 listed unread inputs)
  PASS  design       14 of 14 items passed
  PASS  crossings    2 of 2 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed      (scan_en = 0, test_mode = 0)
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  lvs          6 of 7 items passed
        fail shorts: 74 shorts: net60669 to rsp_data[982], _027998_ to _040348_, ...
  ERROR placement    3 of 4 items passed
        error legal: check_placement gave no verdict
  PASS  power        4 of 4 items passed
  PASS  grid         7 of 7 items passed
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 113 pins over; worst output1414/A 0.537 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        24 of 36 items passed
        fail setup/func/SS: -1.2828 ns, u_tracker.u_slots.owed[0] to
             u_tracker.u_giveup.way[0]; 11602 of 68214 endpoints miss
        fail output_setup/func/SS: -0.46147 ns, u_collector.port_select[2] to
             rsp_data[33]; 508 of 1140 endpoints miss
        fail hold/func/SS: -0.083539 ns, u_tracker.u_fetch.frq_tag[1] to a bank
             entry's scan input; 3466 of 68214 endpoints miss
        fail hold/func/FF: -0.079653 ns; 10769 of 68214 endpoints miss
  PASS  corners      11 of 11 items passed
  PASS  macros       7 of 7 items passed
  FAIL  drc          3 of 10 items passed
        fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm'
             at (685.25, 184.14) and 33 more (and six more rules, M2 to V6,
             all at the router's markers)
        note: the deck ran on 697 of the die's 3485 windows
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.1929 % (at most 1.7), at rebuffer36353 (370.8, 155.3)
        fail drop/VSS: 2.0947 % (at most 1.7), at input239 (592.7, 2.2)

What the failures come from:

- Setup and output setup: the top's paths that ``jesolo_ec_place.rst``
  lists, made worse by the clock tree, which puts the top's registers 420 to
  670 ps behind the clock pin to match the slices' own trees. Hold: the top
  gets no hold repair (``jesolo_ec_route.rst``); six of the ten worst hold
  paths at the fast corner end at scan inputs.
- LVS shorts and DRC: the 329 router markers that T18 left.
- Placement: the stock legality check stopped on an index out of range on
  T18's rows, which lie in two groups (``jesolo_ec_route.rst``). On the
  floorplan of T24 and T25, with every row in the spine, the same check
  passed.
- Slew: 113 pins at the slow corner. The worst is the input of a port buffer
  in the strip (``output1414`` at 396.6, 2.2 um), at the end of its wire
  across the south row; the next is a buffer at the spine's south edge.
- IR drop: the top's share of the drop is 1.7% of each rail; the worst
  points lie at the spine's south edge and in the port strip, which T25
  leaves empty.

Sign-off's own extraction of the routed top succeeded, where the flow's
refuses the layout's shorts, so these slacks rest on extracted parasitics.
The top's own cells draw 77.1 mW by sign-off's power run, with each slice
counted at the 11.07 mW of its own run.

Surviving mutants of the top's runs, which call for sharper bench checks: a
clock enable of the ingress held at 1 (control), a waiter count bit of the
tracker's row table held at 0 (control), the maintenance state decode of the
wake state inverted, a slice's sector gate enable with its reset term
inverted, a bank's count bit held at 0, and one bit of the BIST-done record
held at 1.
