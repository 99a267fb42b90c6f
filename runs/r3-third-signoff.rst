r3: third full sign-off, after the grid change
===============================================

r3 is the whole flow and sign-off from a clean clone of commit 9ee896f, which adds the
strengthened power grid (run record "ir-grid") to the r2 design. It was run with ``--record``,
so its figures became runs/signoff.csv. Every check passed except the record check, which
failed only on its own pending row: nothing failed under ``sae:record`` any more, and sign-off
asks for such a row to be removed. The row was removed in the next commit, and the same layout
was signed off again as r4.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   13 of 13 items passed, 276 s
   PASS  slack        42 of 42 items passed, 278 s
   PASS  corners      11 of 11 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  macros       15 of 15 items passed, 464 s
   PASS  power        4 of 4 items passed, 662 s
   PASS  routing      6 of 6 items passed, 770 s
   PASS  gatesim      24 of 24 items passed, 837 s
   PASS  ir           2 of 2 items passed, 867 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1028 s
   PASS  exceptions   3 of 3 items passed, 1041 s
   PASS  constrained  19 of 19 items passed, 1041 s
   PASS  clocks       16 of 16 items passed, 1041 s
   PASS  sdc          21 of 21 items passed, 1042 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sae:record: remove the row
   SIGNOFF FAIL sae (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: r2 against r3
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - Setup slack, SS, func
     - +29.7 ps
     - +28.9 ps
   * - Hold slack, FF, func
     - +9.0 ps
     - +9.8 ps
   * - Clock skew / port skew
     - 47.0 / 27.3 ps
     - 38.4 / 21.1 ps
   * - Placed cells
     - 73,378
     - 72,558
   * - IR drop, worst rail
     - 9.85%
     - 1.19%
   * - Power, workload at TT
     - 206.9 mW
     - 206.0 mW
   * - DRC markers of stock classes (not judged)
     - 42,855
     - 86,657
   * - Sign-off checks passed
     - 27
     - 28

The stock DRC markers doubled because the grid now has seven times as many M7 to M8 via arrays,
and the via rules of the deck flag every via in a wide strap (V7.M8.AUX.2 and V6.M7.AUX.2).
The own checks ran on the same layout and passed: SLVT 1.8%, 16 chains shifted, stall worst
+19 ps and broadcast worst +12 ps (both hold, on scan hops), setup through them +57 and +106 ps.
