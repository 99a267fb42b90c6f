gr-overflow: global-route overflow at the parking macros
=========================================================

Every layout from r1 to r3 routed clean in detail, but its global route ended over
capacity at the parking macros: 177 tracks after the router's first pass, 318 when it
rerouted around the cells that timing repair had added, and 163 tracks on 157 gcell
edges after its last pass. This record follows that overflow from its cause to the
floorplan of commit 4f93c4c, which routed with 55 tracks, none of them at the parking
macros, and gives the figures of the released layout at the end. Each
attempt was judged at the global-route stage, on the netlist of the r3 layout
(59,486 cells), with the outline held at the frozen 507 rows by 3,804 sites.

Map and cause
-------------

The flow's own count of the congestion report, before and after::

   groute/overflow.txt, r3 floorplan:        overflow edges 134 tracks 157
   groute/overflow.txt, 4f93c4c floorplan:   overflow edges 45 tracks 49

The congestion report lists 134 gcell edges over capacity on the r3 floorplan (commit
a0bdea4, the same layout as r3), 157 tracks in all (``groute/overflow.txt``). The
picture ``gr-overflow-before.png`` marks them over the macros and blockages. By
layer the router counted 70 tracks of its first-pass overflow on M6, 54 on M2, 29 on
M4, 16 on M3, 7 on M5 and 1 on M7. Almost all of it was horizontal, in two places:

* along the pin edge of the second parking data macro, x = 43 to 46 um, from the
  bottom of the die up to y = 35 um (about 60 tracks);
* in a column at x = 49.6 um from the top of the macros at y = 48 um up to y = 70 um
  (about 50 tracks), with a few tracks in the channel itself.

The nets through those gcells told the cause. The issue's data register and part of
the lanes were placed in the open rows east of the second macro, between it and the
first bank (265 of the issue's 520 data flops, and 3,274 cells in all), because those
rows lie on the straight line from the parking channel to the lanes. Of the second
macro's 256 read-data nets, 110 ended there, and so did 18 of the first macro's.
Every such wire left its pin in the channel and crossed the macro, where M1 to M4 are
blocked and only M6 runs east: 369 nets crossed the middle of the second macro on M6,
and at its pin edge M6 carried 41 to 58 wires in every 5 um of height, against about 59
that the router allows there. The column above the macros was the other half of the
same traffic, the wires that came out of the channel's mouth and turned east through
the scoreboard's data register and its hold buffers, which the placer had packed at 90
to 96% right at the mouth.

The column at x = 49.6 um lies on a pair of the grid's M5 straps, whose via stacks
down to the M2 rails take M4 tracks in every row. Where both straps of a pair fall in
neighbouring gcells, the edge between them loses capacity twice, and most of the
overflow that remained after the fixes below sits on such edges.

Attempts
--------

1. **Second macro faces east** (commit e65fa61). Cause: the second macro's read data
   crossed the macro on M6 to the issue's data register. Change: the macro is mirrored
   (MY) like the first, so its pins face the rows east of it where that register sits,
   and the channel carries the first macro's wires alone. The floorplan check now holds
   both macros to an east pin edge. Overflow after global route 49 tracks (first pass
   118), M6 down from 70 to 8 tracks.

2. **Soft blockages over the two mouths** (commit 208dfc4). Cause: what was left lay
   just above the macros, where the data wires of both macros turn east and met the
   scoreboard's data register and hold buffers. Change: soft blockages 6 um deep over
   the channel's mouth and 6 um past it, and 6 um either side of the second macro's
   pin edge. Overflow 65 tracks with the flow's own placement draw, but 38 on average
   over five draws against 50 for attempt 1 (table below). The two boxes left the rows
   between them to the scoreboard's data register, which the first macro's half still
   crossed to reach the issue, so the boxes were joined into one band along the top of
   both macros, from the channel to 6 um past the second macro's pin edge (commit
   4f93c4c): 55 tracks (first pass 90), 29 on average over four draws.

3. **Placement that makes room for routes** (not kept). Cause: the overflow left by
   attempt 2 sits in the expander's crossbar, where wires and not cells fill the rows.
   Change: the place stage set the router's layer adjustments and ran global placement
   with ``-routability_driven``, on the two-box floorplan. The placer then saw
   congestion all over the west zone and swelled cells everywhere: 1,585 tracks after
   the first pass and 257 after the last. Without the adjustments, on the band, the same
   option changed nothing (the same figures as the band on four draws). The change was
   not committed.

No layer adjustment was changed. The adjustments are not loose: across the x = 50 um
column the detailed router of the r3 layout used up to 69 M4 tracks and 57 M6 tracks
per 5 um, against global capacities of about 70 and 60 there.

.. list-table:: Global route and the routed result, flow's own placement draw
   :header-rows: 1

   * - Layout
     - Commit
     - Overflow, tracks (first pass)
     - Setup WNS, SS
     - Hold WNS, FF
     - Router DRC
     - Placed cells
   * - r3 floorplan
     - a0bdea4
     - 163 (177)
     - +17.2 ps
     - +10.0 ps
     - 0 (r3)
     - 72,243
   * - 1, second macro east
     - e65fa61
     - 49 (118)
     - +11.3 ps
     - +10.0 ps
     - not routed
     - 73,197
   * - 2, two mouth blockages
     - 208dfc4
     - 65 (111)
     - +9.2 ps
     - +10.0 ps
     - not routed
     - 73,975
   * - 2, one band
     - 4f93c4c
     - 55 (90)
     - +9.7 ps
     - +10.0 ps
     - 0
     - 72,693 (72,984 final)
   * - 3, routability placement
     - none
     - 257 (1,585)
     - +3.6 ps
     - +10.1 ps
     - not routed
     - not counted

Slack and cells in this table are the flow's own global-route figures, before extraction;
the routed figures of the final layout are below. Cells count without taps, fill and
macros.

.. list-table:: Overflow after global route over placement draws (seeds 1 to 5)
   :header-rows: 1

   * - Floorplan
     - Draws
     - Tracks after the last pass
     - Mean
     - Mean of the first pass
   * - r3
     - 3
     - 163, 206, 176
     - 182
     - 210
   * - 1, second macro east
     - 5
     - 49, 27, 55, 49, 71
     - 50
     - 100
   * - 2, two mouth blockages
     - 5
     - 65, 25, 27, 14, 60
     - 38
     - 71
   * - 2, one band
     - 4
     - 55, 20, 22, 20
     - 29
     - 56

Draws 2 to 5 ran with four threads, which gave the same figures as eight on the draws
that ran both ways.

What is left
------------

Two counts of the overflow appear in these records. The router prints one after each
of its passes (GRT-9038), and the flow counts the congestion report that it writes at the
end of the stage (``groute/overflow.txt``), after the incremental reroute that follows
timing repair. The flow gate and the pending list read the second.

.. list-table:: Overflow left, by layout
   :header-rows: 1

   * - Layout
     - Router's last pass
     - Congestion report
   * - 4f93c4c, attempt 2 with one band
     - 55 tracks on 54 edges
     - 49 tracks on 45 edges
   * - Release 1.0, 446572f (r5 and r6, the same final DEF)
     - 53 tracks on 52 edges
     - 21 tracks on 18 edges

On the layout of 4f93c4c the 55 tracks lay on 54 edges, all but one of them one track
over, and none at the parking macros (``gr-overflow-after.png``). The released layout
has the same floorplan, and its 21 tracks sit in the same column. Most are in the column
x = 48 to 56 um, y = 70 to 90 um, where the expander's crossbar runs its 512-bit output
east and south to the scoreboard's data register and crosses the M5 strap pairs at
x = 50.0 and 55.4 um. That is logic in the open core rather than the floorplan around
the macros. Across x = 50.16 um, 688 nets cross between y = 75 and 95 um, and all but
two run from the expander's registers to the scoreboard's. The three attempts did not
reach zero. The best figure is that of the released layout, 21 tracks on 18 edges in the
congestion report, and detailed routing stays clean.

Most of the tracks left sit on the gcell edge between the two straps of one M5 pair, which
the router counts against both of its gcells. Moving the grid's M5 pitch to a whole number
of gcells would clear that edge, but it would fit the grid to the global router's tiling
and change nothing that the detailed router sees, so it was not done.

Routed result
-------------

The final layout is that of commit 4f93c4c. The later commit 8fd1990, which keeps ports
without a load out of port buffering, gives the same layout, because the router had
already left those ports bare. Detailed routing and the ECO stage leave no router
violation. The flow's final reports give setup +10.7 ps at SS and hold +10.2 ps at FF,
against +18.9 and +10.3 ps for the same flow on the r3 floorplan. The die is 207.576 x
139.05 um (28,863 um2, within the goal of 28,878 um2), with 66.6% utilization at the
floorplan and 71.6% routed, and 72,984 placed cells::

   final/timing_summary.txt
   slow  setup wns       10.7 ps  tns          0.0 ps
   slow  hold wns       19.6 ps  tns          0.0 ps
   fast  setup wns      184.9 ps  tns          0.0 ps
   fast  hold wns       10.2 ps  tns          0.0 ps

Sign-off's timing on the final layout (``signoff run --only slack,clocks,electrical``)
gave setup +10.2 ps at SS and hold +10.2 ps at FF in func (shift: +347 and +10.2 ps),
against +28.9 and +9.8 ps on r3, and 14.3 ps of port skew and 31.3 ps of clock skew
against 21.1 and 38.4 ps::

   PASS  electrical   13 of 13 items passed, 457 s
   PASS  slack        42 of 42 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 1936 s
   port_skew/func/SS/clk: 0.014287 ns (at most 0.04255), u_drain.record[7]$_DFFE_PP_/CLK at 0.2893, mean 0.275

The worst setup paths at SS run from ``drain_ready`` into the enables of the drain's
skid buffer clock gates, which are clocked well ahead of the port registers (see the
specification, section Clocking), at the east edge and away from the parking macros.
Their slack moved with the new placement, and the margin at SS is 19 ps less than r3's.

The project's own checks passed on this layout: ``check-floorplan`` (15 items),
``check-flow`` (10 items, the two pending rows open), ``check-clock``, ``check-vt``
(SLVT 1.1%), ``check-scan`` (16 chains) and ``check-reset-x``, and
``check-bad-inputs`` saw every check fail on its bad input. The equivalence proof of the
ECO stage's netlist against the RTL passed, and so did sign-off's early check on the
placed layout (``make ci-early``: lock, placement, exceptions, constrained and sdc).
Sign-off's grid, macro and IR checks passed on the final layout, with the turned macro on
its mirrored macro grid and the same drop as r3::

   drop/VDD 1.0017 % (at most 3), 7.01 mV at u_parking.u_tag.u_macro (8.425, 51.984)
   drop/VSS 1.1933 % (at most 3), 8.35 mV at u_parking.u_tag.u_macro (8.425, 51.6)

Not run: the rest of the whole sign-off (power, DRC, LVS, routing and the function
checks among it) and the routed flow on other placement draws.
