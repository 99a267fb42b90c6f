r4: sign-off pass
=================

r4 signed off the r3 layout again at commit 55c6db4, which only adds r3's recorded figures
(runs/signoff.csv) and removes the pending row that nothing failed under. The flow's inputs
did not change between the two commits, so the layout, the GDS and the netlists are the r3
ones. The verdict is SIGNOFF PASS, with frozen, antenna (the kit has no antenna rules),
rebuilt, levels and faults not applicable. The project's own checks had passed on this layout
after r3.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  corners      11 of 11 items passed, 353 s
   PASS  rtl          6 of 6 items passed, 483 s
   PASS  macros       15 of 15 items passed, 525 s
   PASS  crossings    7 of 7 items passed, 531 s
   PASS  coverage     3 of 3 items passed, 531 s
   PASS  bench        16 of 16 items passed, 532 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  constrained  19 of 19 items passed, 1113 s
   PASS  clocks       16 of 16 items passed, 1113 s
   PASS  exceptions   3 of 3 items passed, 1113 s
   PASS  sdc          21 of 21 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  power        4 of 4 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
