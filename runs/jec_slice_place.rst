Slice placement
===============

Runs of ``make place-slice`` at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, 5% derates, 10% on the memories' typical views and 21 ps of setup
uncertainty. Reports are in ``build/jec_slice/reports/3_place.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Slice RTL
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - S1
     - trial version of 07:12, not committed
     - about 21,000
     - -30.4
     - -96
     - 64%
   * - S2
     - trial version of 07:25, not committed
     - 23,371
     - +9.9
     - 0
     - 64.4%
   * - S3
     - commit 6789e78
     - 23,407
     - +13.5
     - 0
     - 63% (17,611 um2)

Cause and fix
-------------

In S1 the worst paths were the SEC-DED word counts between the syndrome
register (edge 5) and the response register (edge 6), about -30 ps, and the
clock-gate enables fed from the op ports through three gates. The RTL then
registered each op bus straight from its pins, fed every gate enable from a
port through one gate only, registered the fill path's check bits in the third
fill stage and made the self-test sequencer count up only. S2 met the clock
with ideal clocks. S3 is the committed RTL, whose worst path is still the
word count (``word_syndrome[3]`` to ``rsp_unc_words[1]``, +13.5 ps through a
chain of fifteen cells).

Unchecked
---------

- Clocks are ideal: the tree, hold and the slice's insertion delay are not in
  these figures. The tool's own forecast with a tree was -30 ps at the root
  clock gate's test-enable pin, which sign-off holds constant in both modes.
- A trial global route (not part of the flow) at a 0.25 layer adjustment
  ended with 1,306 tracks of overflow on 1,233 edges, all within raw capacity,
  worst near the sector 2 check memory and the tag block.
