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
