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
