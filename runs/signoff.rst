Sign-off runs
=============

Whole runs of the sign-off command, ``signoff run signoff/LEVEL.toml -j 4
--record``, on the layouts named below. ``signoff.csv`` beside this file
holds the main figures of the last recorded run of each level, as the
command wrote them.

Slice
-----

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

Run T18's layout (commit 9729761, RTL of commit b938964), started with
``--record``. The run had not ended when this record was written: the function checks, equivalence and the first
layout checks had finished, and the timing of mode ``func`` at the fast
corner had run for 20 minutes, one corner and mode at a time. So there is no
verdict of a whole run of the top, and no row of the top in
``signoff.csv``. What had finished:

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed      (cells inside jec_slice not counted)
  FAIL  structure    5 of 6 items passed
        fail unread_input: 4 unread inputs not listed under [[allow]]
        what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0],
        axi_awaddr[1]
  PASS  equiv        6 of 6 items passed      (scan_en = 0, test_mode = 0)
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed      (99.6% of lines, 99.3% of branches)
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed

The structure failure is answered by the ``[[allow]]`` entry of commit
bb35432, with its reason: every register is a whole word at a word address.
Sign-off's own extraction of the routed top finished (168,646 nets), where
the flow's extraction refuses the layout's shorts, so the timing checks were
running on real parasitics. The layout checks (routing, DRC, LVS, grid, IR
drop, timing, clocks) had not reported; the router's 329 markers over the
south row's middle slices will fail routing and DRC.

Surviving mutants of this run, which call for sharper bench checks: a clock
enable of the ingress held at 1 (control), a waiter count bit of the tracker's
row table held at 0 (control), the maintenance state decode of the wake state
inverted, a slice's sector gate enable with its reset term inverted, a bank's
count bit held at 0, and one bit of the BIST-done record held at 1.
