Slice clock tree and routing
============================

Runs of the slice from its placement (run S3's netlist and floorplan) through
the clock tree, global and detailed routing, fill and GDS, with the sign-off
command run whole on each result. Flow figures come from the stage reports
in ``build/jec_slice/reports``; sign-off figures from ``report.json`` of each
run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - S5
   * - Clock tree latency, slow corner (ps)
     - 315 to 334
     - 226 to 245
   * - Hold buffers at the clock tree stage
     - 6,803
     - 6,704
   * - Setup slack after the routed repair, the flow's extraction (ps)
     - -52.9
     - -1.5
   * - Setup slack, sign-off, slow corner (ps)
     - -19.8 (4 endpoints)
     - +26.3
   * - Hold slack, sign-off, fast corner (ps)
     - +7.1
     - +9.6
   * - Clock latency and skew, sign-off, slow corner (ps)
     - 308, 25
     - 219, 23
   * - Sign-off verdict
     - FAIL: slack, gatesim, record
     - FAIL: gatesim
   * - Router markers left
     - 0
     - 0
   * - Global route overflow (tracks over the adjusted capacity)
     - 494, no edge short of tracks
     - 692, no edge short of tracks
   * - Cell area, utilization
     - 18,713 um2, 67.3%
     - 18,752 um2, 67%

S4: first pass
--------------

The first clock tree gave the slice 315 to 334 ps of insertion delay. Both
clock gate levels used the one-times gate cell that the RTL's wrapper
instantiates, because the layout steps were barred from all gate cells; the
slice gate alone took 60 ps. The tree reaches each unit gate about 150 ps
before the registers behind it, so an enable that comes from a port has that
much less time. Sign-off found exactly those paths:

::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.019847 ns (at least 0), trk_go to
        u_fill.g_sector[1].u_gate_first.u_icg/ENA; 4 of 15168 endpoints miss

Every other timing, layout and deck check passed (DRC 0 markers beyond the
stock rules, LVS, routing, grid, IR drop 0.20%). The gate-level bench failed
in every run: a netlist starts from any state, and the macros were enabled for
a few cycles until the reset reached their enable registers, which the bench
counted as sweep writes (260 tag words for 256). The bench now starts
counting after twelve cycles of reset.

S5: gate sizes and useful skew
------------------------------

The layout steps may now size the gate cells (synthesis still uses only the
wrappers' one-times cell), and the tree may spend up to 30 ps of skew where a
path gains. The tree's insertion fell by 90 ps, and the routed repair closed
to -1.5 ps by its own extraction. Sign-off (``signoff run --record``, whose
figures stand in ``signoff.csv``) then passed every check but one:

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed      (0.21%, limit 0.55%)
  PASS  coverage     3 of 3 items passed      (100% of lines and branches)
  PASS  mutants      2 of 2 items passed      (86.7% of 30, 90% of 20 in control)
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed2, ones:
        Assertion failed in jesolo_ec_tb.dut.u_ingress.bank_west_bound

The gate-level runs that start every register at 1 failed the top's
assertions at the first edge, before the synchronized reset that disables
them had reached its registers. The bench now holds the design's assertions
off for the twelve cycles of its first reset (commit de97141). The slice's
layout is unchanged by that fix; sign-off has to be run again to show it.

The flow's own extraction reads the routed slice at -11.7 ps of setup and
-1.0 ps of hold, where sign-off reads +26.3 and +9.6 ps. The routed layout
check holds the flow's figures, so both stand in ``signoff/pending`` with
that note.

Hold buffers remain about 6,700, most on the scan chains and at the
memories' 50 ps hold. A chain order by clock arrival is the fix that this
points to, and it has not been tried.

S6: a grid for one busy slice
-----------------------------

Sign-off had judged the slice's IR drop on the workload run, where slice 0
sees about one lookup in eight cycles. With the activity of the bench's
``one_slice`` run (every lookup hashed to slice 0, four sectors, 9.75%
missing), S5's layout failed:

::

  FAIL  ir  drop/VDD: 1.0926 % (at most 0.55), 7.65 mV at g_tag[0].u_sram.u_macro (90.313, 9.6)
            drop/VSS: 0.943 % (at most 0.55), 6.6 mV at g_tag[2].u_sram.u_macro (90.313, 18.672)

The slice draws 76.2 mW in that run, each of its 16 memories about 3.4 mW
by the kit's Liberty, the tag memories included. A tag memory is 6 um tall.
Its M5 straps ran only over it and its halo and met one or two M6 straps, so
its whole current passed through a few V5 cuts. The worst standard cells
(4.1 mV on VDD, 4.5 mV on VSS) sat on rails between M5 straps 5.4 um apart.

Trials on copies of the slice, each run from the floorplan and judged by
sign-off's ``ir`` and ``slack`` checks with the same activity:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
     - Sign-off setup, hold
     - Flow's routed WNS
   * - S5
     - M5 every 5.4 um, memories' M5 every 2.7 um
     - 1.093% (tag memory)
     - 0.943% (tag memory)
     - +26.3, +9.6 ps
     - -11.7 ps
   * - S6a
     - S5 with the tag memories' M5 0.216 um wide every 1.35 um
     - 0.617% (clock buffer)
     - 1.102% (clock buffer, 7.72 mV)
     - not run
     - -77.0 ps
   * - S6
     - S6a with the core's M5 every 2.7 um
     - 0.453% (tag memory, 3.17 mV)
     - 0.356% (clock buffer, 2.49 mV)
     - +28.3, +9.5 ps
     - -18.5 ps
   * - S6b
     - S6 with tag straps 0.312 um wide
     - 0.456% (tag memory, 3.19 mV)
     - 0.342%
     - +31.3, +9.3 ps
     - -40.4 ps

S6 is kept (commit 4272998): both rails are within the slice's share of
0.55% at the load of the ``one_slice`` run. The requirement's load is 1.25
times a load, and static drop scales with it, so S6's VDD drop becomes
0.567% there, 0.017 points over the share. That miss stands in
``signoff/pending``. The tag memory still sets the worst point on VDD, and
S6b shows that its M5 straps no longer limit it. M6 straps over the tag
memories are the next step and have not been tried. The kit's Liberty
charges a tag access as much as a data access, where the requirement takes
1 mW for a tag memory against 4 mW for a data memory, so the drop at the tag
memories is overstated.

The ``one_slice`` run offers a lookup every cycle and the block takes 77% of
them: each miss brings a fill, a replay and an ``UNPIN`` into the slice's
single op slot. With 10% misses a slice carries no more than this load, so
no figure is scaled to a lookup in every cycle.
