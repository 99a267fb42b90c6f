ir-grid: static IR drop of the power grid
=========================================

The first full sign-off (r1) failed only its IR check among the layout checks, at 9.2% on VDD
and 9.05% on VSS against the specification's 3%. The flow as it stood before this change (the
r2 layout) gave the same picture::

    fail drop/VDD: 9.8524 % (at most 3), 69 mV at u_parking.u_tag.u_macro (8.425, 51.984)
    fail drop/VSS: 9.6583 % (at most 3), 67.6 mV at u_parking.u_tag.u_macro (8.425, 51.6)
    note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

Map and cause
-------------

The macros draw 161 of the 206 mW of the workload, about 9 mW (13 mA) for each staging macro and
5.8 mW (8.3 mA) for each parking macro, so the drop is mostly a question of how each macro's M4
bars reach an M9 pin. We binned the voltage of every pin of r1 into a map of the die, which
showed four problems. The layout from before this change shows the same ones.

* The tag macro is only 6 um tall, and the core grid crossed it with a single M6 strap of each
  net. Its whole current ran along that 0.288 um strap to the nearest M7 strap, just past the
  macro's pin edge (8.3 mA in the last segment of the current report), which made 64 to 69 mV.
* M7 had one strap of each net per bank pitch and M8 one every 21.6 um, so a staging macro's
  current climbed up to 12 um of a single 0.544 um M7 strap before it met M8. The staging macros
  read 13 to 27 mV. The last VDD pin stood at x = 185 um, 17 um short of macro 7 of each bank,
  which read 32 to 50 mV.
* The cells in the bank channels reached M7 through up to 8 um of M6 and read 12 to 28 mV, the
  top channels worst.
* The first M7 strap stood 14 um in from the west edge, and the rail of the first row above the
  tag macro had no via up at all (the grid stage warned PDN-0257), which left that row at 18 mV.

The mesh elsewhere dropped 3 to 6 mV, and the average over all pins was 5.8 mV.

Fix
---

The grid was rebuilt so that every M6 crossing of an M7 strap has a full via stack up to a block
pin.

* M7 and M9 straps now stand four to a bank pitch (3.564 um apart), alternating VSS and VDD, with
  every M9 strap directly above an M7 strap. The first strap of each bank is centred in the room
  between the pin edge gaps, so no M7 strap lies over a bank pin edge, and the grid stage stops
  with an error if that room is gone (seen with gaps of 2.5 um on each side). This gives 29 VDD and 28 VSS pins from x = 3.7 um to
  203.3 um, against 9 and 10 before.
* M8 straps (1.6 um) lie over every M6 strap, and the M6 straps of the two nets now alternate
  evenly at 2.7 um, so each pair of M8 straps keeps the 1.0 um spacing that the kit asks of wide
  M8.
* The tag macro has a grid of its own, with four M6 straps of each net across it that meet the
  two M7 straps of each net above it. Its M5 straps take their offset from the pin edge, and the
  pin edge gaps in M6 now cover it as well as the staging macros. Its halo is half a micron
  above and below, so the core M5 straps reach the rail of the first row above it.

The flow's own figures moved little: total signal wire grew by 0.3% (M7 lost 10,000 um to M3
and M5) and the routed setup slack at SS was +18.9 ps against +18.2 ps.

Results
-------

.. list-table:: Static IR drop at the workload's power (TT)
   :header-rows: 1

   * - Figure
     - r1
     - r2
     - After
   * - VDD ir_drop_pct
     - 9.21%
     - 9.85%
     - 1.00%
   * - VDD worst pin
     - tag macro, 64.5 mV
     - tag macro, 69.0 mV
     - tag macro, 7.0 mV
   * - VSS ir_drop_pct
     - 9.05%
     - 9.66%
     - 1.19%
   * - VSS worst pin
     - tag macro, 63.4 mV
     - tag macro, 67.6 mV
     - tag macro, 8.4 mV
   * - Next worst pin (VDD)
     - bank 0 macro 7, 49.5 mV
     - bank 1 macro 7, 33.3 mV
     - bank 1 macro 7, 5.2 mV
   * - Average drop (VDD)
     - 7.0 mV
     - 5.8 mV
     - 0.8 mV
   * - Supply pins on M9 (VDD, VSS)
     - 9, 10
     - 9, 10
     - 29, 28

The same saved layout passed the power, ir, grid, macros, routing, slack and electrical checks::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 28 pin shapes on M9
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=6.6475e+05 power_mw=206.03 period_ns=0.851 setup_slack_ns=0.028854 hold_slack_ns=0.009811

Setup slack at SS is +28.9 ps (r2 +29.7 ps) and hold slack at FF +9.8 ps (r2 +9.0 ps), with no
router violation. The project's floorplan, clock tree and SLVT checks passed on the same flow
run. The drc check passed on its sampled windows, but the markers of the rules that stock blocks
break too, which it does not judge, doubled from 42,855 in r1 to 86,657. Nearly all are
V7.M8.AUX.2 (4,767 to 43,977) and V6.M7.AUX.2 (3,773 to 8,288), which ask a via to be exactly as
wide as its wire and so mark every via in a wide strap. There are seven times as many M7 to M8
via arrays now.

The drop figures are estimates, because the macros' power is only what their Liberty and the
specification's 2.5 mW per macro state. The rails and the M5 and M6 straps keep their widths and
pitches and now carry most of the remaining drop. The placement, lvs and clocks checks, the
checks on the RTL, the bench and the netlists, and the project's scan shift check were not run on
this layout.
