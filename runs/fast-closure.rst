fast-closure: closing the speed grade at 800 ps
================================================

The speed grade ``sae_fast`` lays out the revision 1 design of release 2.0 at 800 ps in
release 2.0's outline, pins and macro places, by the same flow scripts with the derivative's
settings and its own (``flow/fast.tcl``). Each idea was judged at global route with the flow's
own reports (``groute/overflow.txt`` and ``groute/timing_summary.txt``), and the layouts that
got that far were timed by sign-off's ``slack``, ``power`` and ``ir`` checks (``--only``), with
the project's path report (``make report-speed-paths``, the stock timer on sign-off's SPEF)
beside them. Every run used eight threads.

Starting point
--------------

Release 2.0's routed layout, timed at 800 ps with sign-off's parasitics and no change, misses
on 588 endpoints, worst -33.1 ps (specification, section "Release 2.0 at 800 ps"). The lanes
hold 577 of the 612 endpoints that the path report finds, then the drain's skid gates on
``drain_ready`` (-19.5 ps, the gates clocked 66 to 75 ps ahead of the port registers' mean
with an enable setup of 87 to 96 ps). Lane 7 has a loop sum below zero (-22.5 ps, and lane 10
too by the router's timer). With the
workload at 800 ps the layout draws 213.7 mW and drops 1.49% on VDD and 1.39% on VSS, both at
(66, 55) um in the crossbar's densest column.

Synthesis at 800 ps gave 60,561 cells and 17,198 um2 (2.0: 59,352 and 17,106 um2), with 10.7%
of the cells SLVT (2.0: 7.3%). Its own estimate met 800 ps with nothing to spare. Timed as a
netlist with ideal clocks the worst loop sum is +366 ps, since only wires and the tree are
missing there.

Attempts
--------

1. **Crossbar floor, ready column, ready gates driving their flops.** Cause: the drop peak at
   the window's lowest rows, and the ready gates' lead. Change: the crossbar window starts
   8 um above the mouth band, so that its lowest rows keep the dense pairs; the drain's ready
   registers and its 27 skid and output gates stand in a column 20 um wide by the east pins;
   each of those gates became an ICGx8DC driving its 64 flops directly (108 tree buffers
   out) from one buffer below its leaf. Result: sign-off setup +25.5 ps, hold +1.1 ps, every
   loop sum positive (worst +109.5 ps), ``drain_ready`` +33.8 ps. But the drop reached 1.51%
   on VDD at (68.4, 73.7) um, higher up the same column; the directly driven flops saw
   155 ps of clock slew at SS (2.0: 88 ps); the port registers under the output gates moved
   and port skew read 32.7 ps at SS against the project's 30 ps; and global route ended 58
   tracks over on 55 edges.

2. **Density limit in the column.** Cause: cells at 60 to 80% between the pairs at 55.4 and
   77.0 um. Change: a partial blockage held the column (x = 57 to 75.8 um) to 55% during
   global placement; the gates kept the tree's buffers, and only the skid gates, whose flops
   are not port registers, hung one buffer below their leaf. Result at global route: 160
   tracks over on 140 edges, since the cells moved against the pair at 77.0 um (x = 70 to
   89 um, y = 60 to 79 um), and setup -0.3 ps. Dropped there.

3. **A low band with the middle pair.** Cause: the rail current between pairs 21.6 um apart.
   Change: the pair at 66.2 um keeps its stacks over the window's first 18 um (y = 62 to
   80 um), below the rows where the crossbar's overflow lies; no density limit; the skid
   gates as in attempt 2. Result: sign-off setup +16.1 ps, hold +3.5 ps at FF, drop 1.05% on
   VDD and 1.26% on VSS, port skew 25.4 ps, clock slew 88.1 ps, overflow 44 tracks on 44
   edges. Its whole sign-off failed only ``electrical`` (and the run table row, which
   ``--record`` writes)::

      fail slew/func/SS: 98 pins over; worst rebuffer110/A 0.3364 ns (at most 0.32), u_ingress.g_entry[7].g_group[1].bits[68]$_DFF_P_/SE 0.3363 ns (at most 0.32)

   The 98 pins are scan enables behind one repair buffer with 97 loads. The functional
   constraints hold ``scan_en`` at 0, so the flow's repair saw no transition on that tree.
   The ECO stage now repairs it once more with the enable free (one buffer and one resize),
   which passed ``electrical`` with the slack unchanged (+16.1 ps). That is the layout signed
   off: its whole sign-off (``signoff run signoff/sae_fast.toml -j 8 --record``) gave SIGNOFF
   PASS with 28 checks passed and wrote the speed grade's row of ``runs/signoff.csv``.

Two more settings were judged at global route and not taken. The low band from the mouth band
up (26 um, no floor) gave 53 tracks on 57 edges and +2.1 ps. A ready region sized to its 55
cells (10 x 3.2 um), since the 20 um column of attempt 1 stays empty but for them (about
1,200 um2 that the placer keeps other cells out of), gave 53 tracks on 49 edges and +9.2 ps.
The column therefore stays, and the room it takes is listed below.

.. list-table:: Attempts at global route and sign-off
   :header-rows: 1

   * - Layout
     - Overflow (tracks, edges)
     - Setup at SS, flow / sign-off
     - Drop VDD, VSS
   * - Release 2.0 at 800 ps
     - 25, 28
     - not run / -33.1 ps
     - 1.49%, 1.39%
   * - 1
     - 58, 55
     - +13.3 / +25.5 ps
     - 1.51%, 1.34%
   * - 2
     - 160, 140
     - -0.3 ps / not run
     - not run
   * - 3
     - 44, 44
     - +9.4 / +16.1 ps
     - 1.05%, 1.26%

The overflow is the open item of this release (``fast-flow-groute-overflow``). 31 of its 44
edges lie in the crossbar's densest column (x = 60 to 71 um, y = 80 to 99 um), on the buffered
select nets of the crossbar's multiplexers, each of which fans out to 16 or 17 OA332 cells over
x = 38 to 74 um. Every edge has free tracks by the router's count, and detailed routing is
clean. The settings that moved cells out of that column made it worse, and no strap stands
there above y = 80 um.

Ready paths and the adder loop
------------------------------

On the signed-off layout every endpoint of ``drain_ready`` passes, worst +18.7 ps into the
skid gate of group 0, and ``cpl_ready`` keeps +38.9 ps into the completion counter. The skid
gates now lead the port registers' mean by 38 to 43 ps (group 0's two by 60 to 63 ps), against
66 to 75 ps in release 2.0. The output gates keep their place in the tree, leading by 64 to
101 ps, and pass by 44 ps or more. No port register moved: port skew is 25.4 ps at SS.

.. list-table:: Each lane's loop at SS, 800 ps (ps): A1 forward, A2, A3 and their sum
   :header-rows: 1

   * - Lane
     - Release 2.0 layout
     - Speed grade
   * - 0
     - +79.5, -31.8, +5.0 = +52.6
     - +34.5, +36.1, +29.1 = +99.7
   * - 1
     - +92.2, -32.0, +36.5 = +96.7
     - +52.7, +36.2, +23.4 = +112.3
   * - 2
     - +36.0, -20.4, +11.9 = +27.5
     - +53.4, +56.6, +23.9 = +134.0
   * - 3
     - +58.6, -30.8, -1.7 = +26.1
     - +38.4, +48.7, +30.8 = +118.0
   * - 4
     - +70.7, -26.3, -12.6 = +31.8
     - +65.8, +40.3, +16.1 = +122.1
   * - 5
     - +74.6, -31.1, +42.9 = +86.4
     - +57.4, +41.1, +32.0 = +130.5
   * - 6
     - +50.7, -32.2, +8.0 = +26.5
     - +71.3, +63.1, +24.2 = +158.6
   * - 7
     - -17.4, -26.6, +21.5 = -22.5
     - +71.6, +46.0, +25.3 = +143.0
   * - 8
     - +62.1, -22.2, -11.8 = +28.1
     - +56.9, +60.0, +31.8 = +148.7
   * - 9
     - +44.8, -33.1, -4.4 = +7.4
     - +63.6, +49.1, +26.0 = +138.8
   * - 10
     - +58.4, -26.8, -23.9 = +7.7
     - +70.1, +52.2, +42.6 = +164.9
   * - 11
     - +80.5, -13.8, -4.0 = +62.8
     - +62.5, +66.1, +28.3 = +156.8
   * - 12
     - +59.7, -30.4, +6.6 = +35.9
     - +39.7, +63.4, +22.2 = +125.3
   * - 13
     - +47.0, -1.3, +13.0 = +58.7
     - +61.5, +50.1, +38.7 = +150.3
   * - 14
     - +91.7, -30.8, -10.0 = +50.9
     - +69.1, +58.1, +43.8 = +171.0
   * - 15
     - +82.9, -22.7, -5.7 = +54.4
     - +74.9, +23.9, +26.4 = +125.2

Every lane's loop sum is positive, worst +99.7 ps in lane 0, from the path report with the
stock timer on sign-off's SPEF, which gives sign-off's slack. On release 2.0's layout at 800 ps
lane 7 reads -22.5 ps (-26.0 ps by the router's timer, which also puts lane 10 below zero). The loop was closed by synthesis at 800 ps and the
flow's sizing, with no skew: the lane registers stay on the tree's balanced leaves.

SLVT
----

The flow's repair swaps cells back to LVT where the slack allows, so the share falls from
synthesis to the routed layout.

.. list-table:: SLVT share of the cells by stage (fillers, taps and macros left out)
   :header-rows: 1

   * - Stage
     - Synthesis
     - Placed
     - Tree
     - Global route
     - Final
   * - SLVT
     - 10.7% (6,474)
     - 10.0% (6,507)
     - 3.6% (2,491)
     - 2.4% (1,639)
     - 2.3% (1,639)

By unit on the final layout (cells attributed by name, or by their loads as in the unit
picture): lanes 1,315 of 25,594 (5.1%), drain 70 (0.9%), scoreboard 76 (0.6%), parking 59
(1.2%), banks 38 (1.1%), registers 25 (2.1%), issue 22 (1.0%), ingress 20 (0.2%), expander 14
(0.4%). Release 2.0: lanes 1,462 (5.9%), 1,681 in all. Flops and clock gates are all LVT.

Against release 2.0
-------------------

.. list-table:: The speed grade against release 2.0 (sign-off figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 2.0 (r10)
     - Speed grade
   * - Period of ``clk``
     - 851 ps
     - 800 ps
   * - Setup slack at SS, TT, FF
     - +17.9, +143.5, +198.3 ps
     - +16.1, +122.8, +178.0 ps
   * - Hold slack at SS, TT, FF
     - +20.0, +11.5, +2.7 ps
     - +20.7, +10.9, +3.5 ps
   * - Failing endpoints at 800 ps
     - 588 at sign-off (release 2.0's routed layout timed at 800 ps)
     - 0 at sign-off; 0 in the flow's reports at every stage (worst +15.6, +27.2, +10.0,
       +9.4, +9.4 ps placed, after the tree, at global route, routed and after the ECO)
   * - Worst loop sum
     - -26.0 ps at 800 ps (lane 7)
     - +99.7 ps (lane 0)
   * - SLVT share
     - 2.4% (1,681)
     - 2.3% (1,639)
   * - Cells added after synthesis (clock, hold, port, repair)
     - 216.0, 304.2, 91.7, 467.3 um2 (1,079.2)
     - 168.7, 345.3, 91.1, 378.8 um2 (983.9)
   * - Synthesized cells as sized in the layout
     - 10,875.5 um2 (57,651)
     - 11,020.4 um2 (59,413)
   * - Power at TT, workload (leakage)
     - 204.2 mW at 851 ps (2.57 mW)
     - 212.7 mW at 800 ps (2.56 mW)
   * - Static drop, VDD and VSS
     - 1.41%, 1.30% (1.49%, 1.39% at 800 ps)
     - 1.05%, 1.26%
   * - Global-route overflow
     - 25 tracks on 28 edges
     - 44 tracks on 44 edges
   * - Signal wire
     - 660,746 um
     - 648,310 um
   * - Stall, setup at SS and hold at FF (``check-risk-paths``)
     - +65, +26 ps
     - +41, +34 ps
   * - Broadcast, setup at SS and hold at FF
     - +113, +10 ps
     - +117, +10 ps
   * - Port skew at SS (own check)
     - 13.4 ps
     - 25.4 ps

Not run on this layout: the routed flow on other placement draws, and a layout with the ready
gates driving their flops directly and buffers at their flops, which attempt 1 showed to need
more than one gate can drive.
