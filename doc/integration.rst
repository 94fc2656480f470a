===========================
Jesolo-EC integration notes
===========================

Jesolo-EC is delivered as one hardened block, ``jesolo_ec``, of
846.7 x 401.2 um on ASAP7. It contains eight placements of one hardened partition,
``jec_slice``, and the top logic in the spine between them. The die carries
four copies, one per memory-side cluster, each between its cluster's pooling
unit and NoC port. The ports are specified in `interface.rst <interface.rst>`__
and the design in `specification.rst <specification.rst>`__.

What is hardened
================

============  ==================================  ==============================================
Level         Contents                            Routing layers
============  ==================================  ==============================================
jec_slice     4 tag, 8 data and 4 check macros    M1 to M6, supply pins on M6
              of the kit, slice logic
jesolo_ec     eight ``jec_slice``, spine logic,   M1 to M7 for signals, M8 and M9 for power only
              port buffers
============  ==================================  ==============================================

The macros are the kit's ``fakeram7_64x28``, ``fakeram_256x128`` and
``fakeram7_256x32``. Their Liberty views are typical-only, so SRAM timing and
power figures in our reports are estimates.

Clocks
======

- ``clk`` is the core clock, 1.4 GHz (714 ps).
- ``aclk`` is the cluster's 700 MHz clock, divided from the core clock outside
  the block. Its rising edges must coincide with every second rising edge of
  ``clk`` at the block's pins.
- The constraints define both clocks from time 0 at their pins and time the
  paths between them with one core cycle. Any phase error between the two
  pins that the chip adds comes out of those paths' slack. There is no
  synchronizer between them.
- Both clocks must run while their resets are asserted.
- In mode ``shift`` both pins carry the 100 MHz scan clock.

The port budgets assume the pooling unit abuts the south edge (286 ps), the
NoC port is across a channel (357 ps), and the AXI4-Lite master has 715 ps of
the ``aclk`` cycle.

Resets and their sequencing
===========================

- ``rst_n`` and ``aresetn`` are synchronous and active low. The chip must
  deliver each already synchronized to its own clock. One cycle low is enough,
  because the block stretches the slices' reset to 8 cycles itself.
- The two may be asserted and released in any order. Each alone has a defined
  outcome, given in `interface.rst <interface.rst>`__.
- The pooling unit and the NoC port's link logic must share ``rst_n`` with
  the block, because a reset drops every lookup and fetch in flight.
- After ``rst_n`` rises the block sweeps its cache. ``lkp_ready`` and the
  fill-return credits come up when the sweep has ended, more than 72 cycles
  later. STATUS bit 0 (CORE_READY) shows the same point to software.
  ``lkp_ready`` is registered from the state that CORE_READY shows, so it
  follows CORE_READY by one core cycle, rising and falling.

Credits
=======

- Fill requests. The NoC port grants request credits by pulsing ``frq_credit``,
  one cycle per credit, from the first cycle after ``rst_n`` rises. The block
  never has more than 32 requests in flight, so 32 credits are enough for full
  rate. After a reset the NoC port must grant its first credit only when every
  reply to an earlier request has arrived and been discarded at the port.
- Fill returns. The block grants two return credits after its sweep and one
  each time a return buffer is freed. The NoC port must send ``frt_valid`` only
  against a credit, with the request's tag and mask.
- A fill round trip of at most 130 cycles (93 ns) keeps the sustained lookup
  rate of 95%.
  Longer round trips slow lookups through ``lkp_ready`` but lose none.

Pin order
=========

Lookup, response and both fill links lie in the middle 300 um of the south
edge, the pooling unit's pins west of the middle and the NoC port's east of
it, on every second M7 track. The data buses are interleaved by sector, so
byte ``b`` of all four sectors lie side by side. The core reset ``rst_n`` lies
between the two groups, beside the pooling unit and the NoC port that share
it. AXI4-Lite, the clocks, ``aresetn`` and the test pins are on the west edge
at the spine's end, on M6. The full order is listed in
`pin_order.rst <pin_order.rst>`__.

Power
=====

- Supplies are ``VDD`` and ``VSS``, with no power domains or switches.
- The block is fed from bumps on a 50 um grid, centred on the block, with
  ``VDD`` and ``VSS`` alternating in both directions. Each bump lands on M9
  straps under its pad.
- M8 and M9 carry power only, in strap pairs every 10 um. M7 straps cross the
  slices and land on the slices' M6 supply pins. M5 and M6 straps and M1 and M2
  rails feed the spine's cells.
- The static IR drop limit of 3% per rail at 1.25 times full load is shared
  out as 0.55% in the slices and 1.7% in the top. A chip grid above the bumps
  must add no drop of its own beyond what is left.

Test
====

- Full scan. ``scan_en`` and ``test_mode`` force every clock gate open. Chains
  0 to 15 run on ``clk`` through slices 0 to 7 in turn and then through the
  top's flops, and chain 16 runs on ``aclk``. ``scan_en`` and ``test_mode`` must be low in functional
  mode.
- Memory BIST runs at speed from the CTRL register, with results in STATUS.
  It leaves the cache empty.

Views
=====

Each level is built under ``build/`` by make, and nothing built is committed.
Every view below but the synthesized and placed netlists comes from the
final database, which is the routed database with its filler cells.

=========================  =====================================  ==================================
View                       File                                   Target
=========================  =====================================  ==================================
netlist, synthesized       ``build/LEVEL/1_synth.v``              ``make synth-slice``, ``synth-top``
netlist, placed            ``build/LEVEL/3_place.v``              ``make place-slice``, ``place-top``
netlist, routed            ``build/LEVEL/6_final.v``              ``make final-slice``, ``final-top``
DEF, routed                ``build/LEVEL/6_final.def``            ``make final-slice``, ``final-top``
GDS                        ``build/LEVEL/6_final.gds``            ``make gds-slice``, ``gds-top``
LEF abstract               ``build/LEVEL/LEVEL.lef``              ``make views-slice``, ``views-top``
Liberty, three corners     ``build/LEVEL/LEVEL_slow.lib``,        ``make views-slice``, ``views-top``
                           ``_typical.lib``, ``_fast.lib``
SPEF, three corners        ``build/LEVEL/LEVEL_slow.spef``,       ``make views-slice``, ``views-top``
                           ``_typical.spef``, ``_fast.spef``
SDC, modes func and shift  ``constraints/LEVEL_func.sdc``,        source files, no build
                           ``constraints/LEVEL_shift.sdc``
=========================  =====================================  ==================================

- The GDS holds the standard cells' layouts and the slices. The kit has no
  layout for its SRAM macros, so each memory is an empty cell of its name.
  The slice's grid drops from M5 to each memory's M4 supply bars through via
  arrays whose M4 enclosure is the bar's own 0.096 um height, an even
  multiple of the M4 width that rule M4.W.3 of the kit's DRC deck forbids.
  A DRC run that does not draw the memories' pins (as the sign-off command
  draws them for a level's own macros) reports every such enclosure, 1,408
  in each slice. The memories' bars break the same rule once drawn.
- The LEF, Liberty and SPEF views are written after the flow's own
  extraction of the final database, one corner a session. The sign-off
  command extracts the top by its own means, and the flat timing of
  ``make signoff`` reads that extraction.

``LEVEL`` is ``jec_slice`` or ``jesolo_ec``. The top's views are the ones the
chip needs, and the slice's are used by the top's own flow.
