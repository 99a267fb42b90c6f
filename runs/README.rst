Runs
====

One row per run that decided something. Slack is at SS for setup and at FF for hold, in the
functional mode, with 5% OCV and 10% on the SRAM views. Overflow is the global router's
count of tracks over capacity after its last pass. Each record beside this file gives the
reports and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells / core)
   * - t1, trial placement
     - 917e80d
     - placement
     - +27.4 ps
     - 0
     - -7.2 ps (before the tree)
     - not routed
     - not routed
     - 19,000 um2 incl. macros / 68% placed
   * - r1, first sign-off (``r1-first-signoff.rst``)
     - 917e80d
     - GDS and whole sign-off
     - +20.4 ps
     - 0
     - +9.3 ps
     - about 270 tracks at the parking channel
     - 0 router, 0 KLayout
     - 12,143 um2 / 28,012 um2
   * - r2, second sign-off (``r2-second-signoff.rst``)
     - c0e8de9
     - GDS and whole sign-off
     - +29.7 ps
     - 0
     - +9.0 ps
     - 284 tracks at the parking channel, free tracks on every edge
     - 0 router, 0 KLayout
     - 12,304 um2 / 28,120 um2
   * - ir-grid, grid rebuilt around the macros (``ir-grid.rst``)
     - 7ffb91e
     - GDS, power, IR, routing and slack checks
     - +28.9 ps
     - 0
     - +9.8 ps
     - not recorded
     - 0 router, 0 KLayout on its sampled windows
     - IR drop 9.85% to 1.19%
   * - r3, third sign-off (``r3-third-signoff.rst``)
     - 9ee896f
     - GDS and whole sign-off, recorded
     - +28.9 ps
     - 0
     - +9.8 ps
     - 177 to 318 tracks at the parking channel, 0 edges short of tracks
     - 0 router, 0 KLayout
     - 12,198 um2 / 28,120 um2
   * - r4, sign-off pass (``r4-signoff-pass.rst``)
     - 55c6db4
     - whole sign-off of the r3 layout: SIGNOFF PASS
     - +28.9 ps
     - 0
     - +9.8 ps
     - as r3
     - 0 router, 0 KLayout
     - as r3
   * - gr-overflow, r3 floorplan again (``gr-overflow.rst``)
     - a0bdea4
     - global route
     - +17.2 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 163 tracks (177 first pass), at the second parking macro's pin edge and the channel mouth
     - not routed (r3: 0)
     - 12,174 um2 / 28,119 um2
   * - gr-overflow 1, second parking macro faces east
     - e65fa61
     - global route
     - +11.3 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 49 (118)
     - not routed
     - 12,260 um2 / 28,119 um2
   * - gr-overflow 2, two mouth blockages
     - 208dfc4
     - global route
     - +9.2 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 65 (111)
     - not routed
     - 12,359 um2 / 28,119 um2
   * - gr-overflow 2b, one band over both parking macros
     - 4f93c4c
     - final; sign-off slack, clocks, electrical, grid and IR
     - +10.2 ps
     - 0
     - +10.2 ps
     - 55 (90), none at the parking macros, all in the expander's crossbar
     - 0 router
     - 12,263 um2 / 28,119 um2
   * - gr-overflow 3, routability-driven placement
     - not committed
     - global route
     - +3.6 ps (flow)
     - 0
     - +10.1 ps (flow)
     - 257 (1,585)
     - not routed
     - not counted
   * - r5, sign-off after the closure changes (``r5-closure-signoff.rst``)
     - 40dbd62
     - GDS and whole sign-off, recorded: SIGNOFF PASS
     - +16.1 ps
     - 0
     - +9.7 ps
     - 21 tracks on 18 edges (53 in the last pass), in the expander's crossbar
     - 0 router, 0 KLayout
     - 12,181 um2 / 28,119 um2
   * - r6, release 1.0 (``r6-release.rst``)
     - 446572f
     - GDS, whole sign-off and ``--release``: SIGNOFF PASS both
     - +16.1 ps
     - 0
     - +9.7 ps
     - 21 tracks on 18 edges, as r5
     - 0 router, 0 KLayout
     - 12,181 um2 / 28,119 um2
   * - eco-park-peak, revision 1 ECO on r6 (``eco-park-peak.rst``)
     - 8140681
     - ECO stage to GDS, sign-off slack, equiv, rtl and structure: pass
     - +16.1 ps
     - 0
     - +9.7 ps
     - as r6 (incremental route)
     - 0 router, KLayout not run
     - design area 20,059 um2, 6 um2 over r6 / 28,119 um2
   * - eco-park-peak, second run with held wires (``eco-park-peak.rst``)
     - 64aefaf
     - ECO stage to GDS, sign-off frozen, slack and size goals: pass, 75 nets rerouted
     - +16.1 ps
     - 0
     - +9.7 ps
     - 0 tracks (the ECO's own route)
     - 0 router, KLayout not run
     - as the first run, with 64 fillers removed and 34 added
   * - eco-park-peak, whole sign-off of the ECO, recorded (``eco-park-peak.rst``)
     - 9025f9c
     - ECO to GDS, whole sign-off with ``--record``: SIGNOFF PASS, 45 cells added, 75 nets
       rerouted
     - +16.1 ps
     - 0
     - +9.7 ps
     - 0 tracks (the ECO's own route)
     - 0 router, 0 KLayout
     - 12,187 um2 / 28,119 um2
   * - r7, first try of release 1.1 (``r8-release-1-1.rst``)
     - c2ec444
     - 1.0 whole sign-off and own checks pass, ECO sign-off FAIL (no patched synthesis
       netlist)
     - +16.1 ps
     - 0
     - +9.7 ps
     - as r6
     - 0 router, 0 KLayout
     - as the recorded ECO run
   * - r8, release 1.1 (``r8-release-1-1.rst``)
     - 27a7e3f
     - 1.0 and ECO to GDS, both whole sign-offs, own checks and ``--release``: SIGNOFF PASS
       all
     - +16.1 ps
     - 0
     - +9.7 ps
     - 21 tracks on 18 edges in the 1.0 route, 0 in the ECO's own
     - 0 router, 0 KLayout
     - 12,187 um2 / 28,119 um2
   * - eco-park-peak, third run with kept wires, recorded (``eco-park-peak.rst``)
     - c027b0b
     - ECO to GDS, whole sign-off with ``--record``: SIGNOFF PASS, 45 cells added, 75 nets
       rerouted, 20 of them on their 1.0 wires, abstract equal to 1.0
     - +16.1 ps
     - 0
     - +9.7 ps
     - 0 tracks (the ECO's own route)
     - 0 router, 0 KLayout
     - 12,187 um2 / 28,119 um2
   * - r9, release 1.1.1 (``r9-release-1-1-1.rst``)
     - 4b22b3f
     - 1.0 and ECO to GDS, 1.1 layout rebuilt, both whole sign-offs, own checks and
       ``--release``: SIGNOFF PASS all, abstract equal to 1.0
     - +16.1 ps
     - 0
     - +9.7 ps
     - 21 tracks on 18 edges in the 1.0 route, 0 in the ECO's own
     - 0 router, 0 KLayout
     - 12,187 um2 / 28,119 um2
   * - views-hold, view check with hold requirements (``views-hold.rst``)
     - a8107e1
     - ``check-views`` and ``eco-check-views`` on the released 1.0 and 1.1.1 layouts, and the
       check's sixteen bad inputs: pass, every hold arc within 0.5 ps; ``make signoff`` from a
       clean clone of 4e39d38: SIGNOFF PASS for both configurations, own checks pass
     - as r9
     - as r9
     - as r9
     - as r9
     - not run
     - as r9
   * - compact, first layout of the derivative (``compact-closure.rst``)
     - 2945de1
     - global route of the compact outline, then routed: match region lost in the scan swap
     - +10.2 ps (flow, global route)
     - 0
     - +10.0 ps (flow)
     - 257 tracks on 219 edges
     - 0 router
     - 20,222 um2 incl. macros / 25,842 um2
   * - compact attempt 1 (``compact-closure.rst``)
     - e6000fb
     - routed; power and IR only: drop 2.10% VSS, 1.70% VDD, over the 1.5% share
     - +11.8 ps (flow, final)
     - 0
     - +10.3 ps (flow)
     - 14 tracks on 14 edges
     - 0 router
     - 20,099 um2 incl. macros / 25,842 um2
   * - compact attempt 2, first whole sign-off (``compact-closure.rst``)
     - 440cf9d
     - GDS and whole sign-off: FAIL on port skew (47.6 ps), an unbuffered ``rst_n`` and no
       recorded row
     - +3.3 ps
     - 0
     - +3.8 ps
     - 24 tracks on 25 edges
     - 0 router, 0 KLayout
     - 12,030 um2 / 25,842 um2
   * - compact attempt 3, recorded sign-off (``compact-closure.rst``)
     - 192daa6
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS; own checks, proof and views pass
     - +17.9 ps
     - 0
     - +2.7 ps
     - 25 tracks on 28 edges, all with free tracks (open)
     - 0 router, 0 KLayout
     - 11,955 um2 / 25,842 um2
   * - r10, release 2.0 (``r10-release-2-0.rst``)
     - 7da14ba
     - 1.0, ECO and derivative to GDS, three whole sign-offs, own checks and ``--release`` of the
       derivative: SIGNOFF PASS all, released DEFs equal their checksums
     - +17.9 ps (derivative)
     - 0
     - +2.7 ps (derivative)
     - 25 tracks on 28 edges in the derivative's route, open
     - 0 router, 0 KLayout
     - 11,955 um2 / 25,842 um2
   * - fast, release 2.0's layout at 800 ps (``fast-closure.rst``)
     - 7da14ba layout, 6770c60 constraints
     - sign-off's timing, power and IR on the derivative's final layout with the workload at
       800 ps: 588 endpoints miss; 213.7 mW, 1.49% VDD, 1.39% VSS
     - -33.1 ps
     - -8.3 ns
     - +2.7 ps
     - 25 tracks on 28 edges
     - not run
     - 11,955 um2 / 25,842 um2
   * - fast attempt 1 (``fast-closure.rst``)
     - working tree of 589a1bd
     - routed; slack, power and IR only: drop 1.51% VDD, over the 1.5% share; clock slew 155 ps
     - +25.5 ps
     - 0
     - +1.1 ps
     - 58 tracks on 55 edges
     - not run
     - 19,943 um2 incl. macros / 25,842 um2
   * - fast attempt 2 (``fast-closure.rst``)
     - working tree of 589a1bd
     - global route; density limit in the crossbar column, dropped there
     - -0.3 ps (flow)
     - -0.3 ps (flow)
     - +6.7 ps (flow)
     - 160 tracks on 140 edges
     - not routed
     - 19,887 um2 incl. macros / 25,842 um2
   * - fast attempt 3 (``fast-closure.rst``)
     - 94e96f8
     - GDS and whole sign-off: FAIL on scan enable slew (98 pins at 336 ps) and no recorded row
     - +16.1 ps
     - 0
     - +3.5 ps
     - 44 tracks on 44 edges
     - 0 router, 0 KLayout
     - 12,004 um2 / 25,842 um2
   * - fast attempt 3 with the scan enable repair, recorded sign-off (``fast-closure.rst``)
     - a0213a1
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS; own checks, proofs, views and the
       abstract against 2.0 pass
     - +16.1 ps
     - 0
     - +3.5 ps
     - 44 tracks on 44 edges, all with free tracks (open)
     - 0 router, 0 KLayout
     - 12,004 um2 / 25,842 um2
   * - r11, release 3.0 (``r11-release-3-0.rst``)
     - 4b75a72
     - 1.0, ECO, derivative and speed grade to GDS, four whole sign-offs, own checks and
       ``--release`` of the speed grade: SIGNOFF PASS all, released DEFs equal their checksums
     - +16.1 ps (speed grade, 800 ps)
     - 0
     - +3.5 ps (speed grade)
     - 44 tracks on 44 edges in the speed grade's route, open
     - 0 router, 0 KLayout
     - 12,004 um2 / 25,842 um2
   * - r12, release 3.1 (``r12-release-3-1.rst``)
     - 20ad058
     - As r11, with the views of both modes and the chain description of every layout,
       ``check-views`` and ``check-chains`` on all four: SIGNOFF PASS all, released DEFs equal
       their checksums, figures as r11
     - +16.1 ps (speed grade, 800 ps)
     - 0
     - +3.5 ps (speed grade)
     - 44 tracks on 44 edges in the speed grade's route, open
     - 0 router, 0 KLayout
     - 12,004 um2 / 25,842 um2
   * - r13, release 3.1.1 (``r13-release-3-1-1.rst``)
     - ed79521
     - As r12, with the flow gate holding each open item to its pending row's figure and
       names: SIGNOFF PASS all, released DEFs equal their checksums, figures as r12
     - +16.1 ps (speed grade, 800 ps)
     - 0
     - +3.5 ps (speed grade)
     - 44 tracks on 44 edges in the speed grade's route, open
     - 0 router, 0 KLayout
     - 12,004 um2 / 25,842 um2
   * - r14, release 3.1.2 (``r14-release-3-1-2.rst``)
     - 26cc73c
     - Documents only: ``--release`` of the speed grade on r13's build, SIGNOFF PASS
     - +16.1 ps (speed grade, 800 ps)
     - 0
     - +3.5 ps (speed grade)
     - as r13
     - as r13
     - 12,004 um2 / 25,842 um2
