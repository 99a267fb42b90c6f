r5: sign-off after the closure changes
======================================

r5 is a whole ``make signoff`` from a clean clone of commit 40dbd62, run with ``--record``.
It is the first layout with the RTL changes after freeze (the register port held through a
core reset, the ingress halted by an overrun, the two-beat path for 8 lanes, which leaves the
16-lane netlist as it was) and the parking floorplan of ``gr-overflow.rst``, on the frozen
outline of 507 rows by 3,804 sites. The verdict is SIGNOFF PASS, with frozen, antenna,
rebuilt, levels and faults not applicable and record written rather than compared. The
project's own checks passed except ``check-views``, which failed on ``rst_n``.

::

   PASS  crossings    8 of 8 items passed, 278 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  routing      6 of 6 items passed, 580 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1165 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS check-clock: slow clk insertion 305 ps, port skew 18.9 ps, 27 clock gates up to 72.5 ps
     ahead, reg_clk insertion 97 ps, port skew 2.8 ps, worst tree slew 89.9 ps
   PASS check-risk-paths: stall worst +24 ps, broadcast worst +12 ps
   FAIL  SS-timing  1 setup and 0 clock-to-output figures off by more than 2 ps: rst_n setup
     -49.0 ps against 4719.2 ps

The crossings check now has eight items, one more than r3, for the new copy of the core reset
on ``reg_clk``. The goals check holds the die to the area fixed at RTL freeze (28,863 um2
against at most 28,878).

Views check
-----------

``rst_n`` now reaches registers of both clocks. The view check takes each input's clock from
the register at the end of its worst path, which for ``rst_n`` is the register port's copy of
the core reset on ``reg_clk``, and then timed the input on that clock without restricting the
endpoints, so the worst path it measured ended at the core reset synchronizer on ``clk`` and
gave a figure of about 4.7 ns against the view's recovery arc of -49 ps. The check now takes
only paths captured by the input's own clock (commit 00cf0b4). Run again on the r5 layout it
passed, with ``rst_n`` at -49.05 ps on ``reg_clk`` at SS, and its thirteen bad inputs still
failed. Its ``clk`` arc is not compared, which the check's notes say.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r3 (r4 verdict)
     - r5
   * - Setup slack, SS, func
     - +28.9 ps
     - +16.1 ps
   * - Hold slack, FF / SS
     - +9.8 / +29.6 ps
     - +9.7 / +27.9 ps
   * - Shift setup, SS
     - +327 ps
     - +368 ps
   * - Stall, worst setup / hold
     - +57 / +19 ps
     - +62 / +24 ps
   * - Broadcast, worst setup / hold
     - +106 / +12 ps
     - +92 / +12 ps
   * - Port skew, sign-off
     - 21 ps
     - 20 ps
   * - Global-route overflow
     - 177 to 318 tracks at the parking channel
     - 21 tracks on 18 edges (53 in the last pass), all in the expander's crossbar
   * - Router DRC, KLayout DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Synthesized / placed cells
     - 59,486 / 72,558
     - 59,177 / 72,208
   * - Utilization, floorplan / final
     - 66.6% / 71.4%
     - 66.6% / 71.3%
   * - Die area
     - 28,863 um2
     - 28,863 um2
   * - Power, workload at TT
     - 206.0 mW
     - 205.6 mW
   * - IR drop, worst rail
     - 1.2%
     - 1.19%
   * - Mutants, all / control
     - 96.7% / 85%
     - 96.7% / 90%

Setup lost 12.8 ps against r3. The worst paths run from ``drain_ready`` into the drain's
clock gates at the east edge, which are clocked up to 72 ps ahead of the port registers, so
that lead comes off these paths. Clocking the gates later would move the same cost onto the
drain's data outputs. The slack is positive at every corner in both modes and was not pursued
further.
