r2: second full sign-off, everything but the IR drop
=====================================================

r2 is the whole flow and sign-off from a clean clone of commit c0e8de9, with the drain overlap,
the register port fix, port buffers on every pin, the crossing entries and the budgets for
every port and mode. Every check but two passed: the static IR drop, which the grid has not yet
been changed for, and the record check, since no run had been recorded.

The excerpt below is the verdict part of the sign-off report, in the order the checks ended.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  rtl          6 of 6 items passed, 247 s
   PASS  crossings    7 of 7 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  corners      11 of 11 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  bench        16 of 16 items passed, 598 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  macros       15 of 15 items passed, 802 s
   FAIL  ir           0 of 2 items passed, 964 s
           fail drop/VDD: 9.8524 % (at most 3), 69 mV at u_parking.u_tag.u_macro (8.425, 51.984)
           fail drop/VSS: 9.6583 % (at most 3), 67.6 mV at u_parking.u_tag.u_macro (8.425, 51.6)
   PASS  gatesim      24 of 24 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  exceptions   3 of 3 items passed, 1170 s
   PASS  clocks       16 of 16 items passed, 1171 s
   PASS  constrained  19 of 19 items passed, 1171 s
   PASS  sdc          21 of 21 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sae: run once with --record, and commit it
   SIGNOFF FAIL sae (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: r1 against r2
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Setup slack, SS, func
     - +20.4 ps
     - +29.7 ps
   * - Hold slack, FF, func
     - +9.3 ps
     - +9.0 ps
   * - Setup slack, SS, shift
     - +340 ps
     - +338 ps
   * - Clock skew / port skew
     - 31.5 / 21.4 ps
     - 47.0 / 27.3 ps
   * - Placed cells
     - 71,616
     - 73,378
   * - Core
     - 205.0 x 136.6 um
     - 205.4 x 136.9 um
   * - Utilization, final
     - 71.5%
     - 71.8%
   * - Power, workload at TT
     - 206.9 mW
     - 206.9 mW
   * - IR drop, VDD
     - 9.2%
     - 9.85%
   * - Sign-off checks passed
     - 20
     - 27

The IR drop is worst at the pins of the parking tag macro (69 mV) and then at the east-most
staging macros, and about 4% at the top row of standard cells, so both the macro connections
and the mesh need work. That is the next change. The project's own checks (floorplan, SLVT share,
clock tree, four-state reset run, scan shift and the stall and broadcast paths) ran on the same
layout afterwards, and their results are in the README.
