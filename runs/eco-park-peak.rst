eco-park-peak: the revision 1 ECO on the routed 1.0 layout
==========================================================

Revision 1 adds the PARK_PEAK register and sets ID[8] (specification, section
Revision 1). We build it as an ECO on the signed-off 1.0 database. The new logic is
a small Verilog module of its own (``eco/sae_park_peak_patch.v``) that takes the QN
nets of the flops it reads and the old D nets of the read data bits that change. It
is synthesized with the libraries and cell choices of the full synthesis, and
``eco/park_peak.tcl`` reads that netlist into the routed database, places it beside
the register block with every 1.0 cell locked, and routes only the nets whose pins
changed.

Estimate
--------

The estimate was worked out from the patch netlist (45 cells, 7 of them flops) and
the rules of the ECO script before the figures of a run were read. The script had
been run once on a scratch copy while it was written, and its figures were not used.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Estimate
     - Basis
   * - cells_added
     - about 90
     - The 45 patch cells, and about one new filler for each of them in the gaps
       that the legalizer leaves around it.
   * - cells_removed
     - about 100
     - Only fillers and decaps are removed, those that a new cell covers. The 45
       new cells take about 350 sites (seven flops of about 23 sites and 38 gates
       of about 5), and the free sites near the register block lie in short pieces,
       so each new cell covers two or three fillers.
   * - cells_moved
     - 0
     - Every 1.0 cell is locked while the new cells are legalized.
   * - nets_rerouted
     - 75
     - 45 new nets (37 inside the patch and 8 new D nets of ``core_rdata``), 19 flop
       outputs that the patch reads, the 8 old D nets, and the clock leaf, the
       ``scan_en`` branch and the chain step that the new flops join.

First run
---------

``make eco-layout`` on the release 1.0 build, with the sign-off parasitics of the 1.0
layout present, took 14 s in the ECO stage (8 threads, 1.9 GB) and 20 s with the patch
synthesis and the GDS merge. The stage prints its figures and writes them, with the
name of every added and removed cell and every rerouted net, to
``final/eco_summary.txt``::

   eco: 45 patch cells, 7 of them scan flops
   eco: legalization failed within 4.5 um (DPL-0036)
   eco: 325 fillers taken out within 5.0 um of (142.88, 99.09)
   eco: new flops clocked by clknet_leaf_169_clk, the leaf of u_regs.epoch_total\[15\]$_SDFFE_PP0P_
   eco: new flops stitched between u_regs.dropped_total\[28\]$_SDFFE_PP0P_ and u_regs.dropped_total\[19\]$_SDFFE_PP0P_
   eco: chain 11 grows from 1158 to 1165 flops
   cells_added 67 (45 patch cells, 22 fillers)
   cells_removed 66 (fillers under new cells)

The first square of free sites, 4.5 um around the patch's place, left no row piece long
enough for one of the flops, so the square grew once. Of the 325 fillers and decaps
taken out, 259 lay clear of the new cells and went back under their own names and
places, and 66 (41 decaps and 25 fillers) stayed removed. The legalizer moved the new
cells up to 6.9 um from their start, and no 1.0 cell moved. The DEF of the ECO holds
every other 1.0 component with the same master, place, orientation and source.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Figure
     - Estimate
     - Run
     - Note
   * - cells_added
     - about 90
     - 67
     - 45 patch cells and 22 new fillers (``ECO_FILLER_*``)
   * - cells_removed
     - about 100
     - 66
     - fillers and decaps under new cells, fewer than estimated because most
       pieces were long decaps
   * - cells_moved
     - 0
     - 0
     - checked in the stage and in the DEF
   * - nets_rerouted
     - 75
     - 75 (81 rewired)
     - see below
   * - router DRC
     -
     - 0
     - 83 violations after the first pass, 0 after the fifth

Of the 75 nets, 45 are new and 30 are 1.0 nets whose pins changed. A comparison of the
two DEFs shows 81 of the 1.0 nets with other wires. The 30 are among them, and the
router moved 51 neighbours to make way, one of them the clock net
``clknet_6_3__f_clk``, whose pin access near the new cells shifted by 0.1 um. Routing
the clock nets first (``detailed_route -first_nets``) left the same 81 nets changed.

Second run: held wires and the 1.0 abstract
--------------------------------------------

The first run left three faults. Sign-off's ``frozen`` check counted 126 rerouted nets,
because the detailed router moved 51 unchanged neighbours (and the clock trunk
``clknet_6_3__f_clk``) to reach the new pins. Its abstract blocked new area on M3 to M7
(71 um2 on M6, 40 on M7, 17 on M5, 11 on M4, 1 on M3), so a chip routed against the 1.0
LEF could short to the new wires. And the flow gate failed on the log, because the
legalization loop caught ``DPL-0036`` and tried again.

We changed the stage as follows.

* Before the route, every net whose pins did not change is made a special net, with
  the shapes of its wire copied into fixed special wires, and its own wire is
  detached. The router then cannot move it. After the route the special wires go and
  each net gets its own wire back, so its DEF entry is exactly that of 1.0. This runs
  in the same session on the 1.0 database, with no splice through a DEF.
* Around the changed nets, every piece of M2 to M7 that the 1.0 abstract leaves open
  gets a routing obstruction for the length of the route, so new metal stays inside
  what the abstract already blocks. The obstructions touch held 1.0 wire along the
  abstract's edges, and the router reports those contacts (about 40,000 markers, all
  naming an obstruction). They are left out of ``drc.rpt``, and every other marker
  counts.
* New and rewired nets are routed on M2 to M4. A 1.0 net that only gained pins and has
  wire above M4 keeps its wire (``net280``, the ``scan_en`` branch, and three flop
  outputs). It keeps its whole layer range too, because the router routes a net anew
  when it has wire above its range. Every other changed 1.0 net is routed anew.
* With held wires the router cannot make room at a new pin, so the placement checks
  each new cell against the held M2 and M3 shapes: its own M2 pins and obstructions
  (the scan flops have both) must clear them, every M1 pin needs a via landing on a
  free M2 track with a way up to M3, and pins side by side need landings on different
  tracks. A cell that fails gets a placement blockage over its place and is legalized
  again. Twelve cells failed in the first round, then four, two and one. The
  blockages are removed afterwards.
* Before each legalization the stage counts the free pieces of the rows in the square
  and packs the new cells into them, widest first, leaving no one-site gap. It calls
  the legalizer only once they fit, so the log holds no error line.
* The global route now covers only the changed nets and writes its own
  ``congestion.rpt`` and ``overflow.txt``, which the flow gate reads. The 1.0
  congestion markers kept in the database are deleted first. Layer adjustments are
  set to zero, since the held wires already take their tracks, and with the flow's
  adjustments the report listed edges below capacity, which the overflow summary
  counted as -11 tracks.

Attempts on the way, each from ``make eco-layout``:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Attempt
     - Result
   * - Held wires, changed 1.0 nets routed anew on M2 and M3
     - ``DRT-0073``: seven new pins with no access point, shut in by held M2 wire
   * - Pin landings checked before routing
     - 29 violations, the scan flops' own M2 shapes short to held wire
   * - M2 shapes of new cells checked as well
     - one end-of-line violation between two pins of one AO21 that share the only
       free track, also with M4 allowed
   * - Landings of neighbouring pins on different tracks
     - router DRC 0, 75 nets, but the abstract gained area on M3 to M7. Nets with
       wire on M5 to M7 were routed anew, since that lay above their range.
   * - Nets with upper wire keep it and their range, no fences
     - abstract gained 42 um2 on M6 and M7, mostly from the long branches of the
       ``parked_count`` outputs
   * - Fences on the open pieces, shrunk by one spacing
     - the shrunk bands left gaps between them, and new wire still added 1 um2
       on M4
   * - Fences on the open pieces as they are (this run)
     - no area added on any layer, router DRC 0

Results
^^^^^^^

The figures come from ``signoff run signoff/sae_eco.toml --only frozen,goals,slack -j 4``
on the final layout (``frozen`` passed 7 of 7 items in 82 s, ``slack`` 42 of 42 in 289 s,
and the four size goals passed), from
``final/eco_summary.txt`` and from ``make eco-check-views``. The obstruction areas are
the union of each layer's rectangles compared with those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Goal
     - First run
     - Second run
   * - cells_added (sign-off, fill left out)
     - 45
     - 45
     - 45
   * - cells_removed
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 75
     - 126
     - 75
   * - Fillers and decaps removed, new fillers
     -
     - 66, 22
     - 64, 34
   * - Blocked area added to the abstract
     - none
     - 140 um2 on M3 to M7
     - none
   * - Blocked area lost from the abstract
     - none
     - not measured
     - 0.20 um2 on M3, 2.43 on M5, 1.03 on M7
   * - Global-route overflow
     -
     - 1.0's report
     - 0 tracks
   * - Router DRC
     - 0
     - 0
     - 0
   * - Sign-off slack, setup at SS and hold at FF
     -
     - +16.1 ps, +9.7 ps
     - +16.1 ps, +9.7 ps
   * - ECO stage time
     -
     - 14 s
     - 18 s, 2.3 GB

The DEF of the ECO differs from the 1.0 DEF in 45 added nets and 30 changed ones, all
of them among the 75, and in no other net, pin or special net::

   eco: 74812 nets held, 75 routed, 4 of them on their 1.0 wires
   eco: global route overflow 0 tracks
   eco: router markers 0, and 40260 between held wire and a fence
   cells_added 79 (45 patch cells, 34 fillers)
   cells_removed 64 (fillers under new cells)
   nets_rerouted 75 (4 on their 1.0 wires: _000103_, _000104_, _000105_, net280)

The new cells now lie up to 6 um from their start, so the chain step moved: the seven
new flops join chain 11 between ``u_regs.core_rdata[4]`` and ``u_regs.core_rdata[27]``
on ``clknet_leaf_165_clk``. The flow extraction gives the same whole-design slack as in
the first run (setup +9.0 ps at SS, hold +10.4 ps at FF), and the new paths have
+207.0 ps setup and +34.4 ps hold at FF.

Left open after the second run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This was the state of release 1.1; the third run below closes it. The abstract was still
not equal to that of 1.0. No new area is blocked, so a chip routed
against the 1.0 LEF cannot short to the ECO's wires, but 3.7 um2 of 1.0 blockage is gone
(0.20 um2 on M3, 2.43 on M5 and 1.03 on M7, with 44 of the 1.0 rectangles replaced by
37). The router shortens or moves parts of the four kept nets' 1.0 wires while it adds
their branches (``net280`` keeps 470 of its 580 path segments), and these four are the
only changed nets with wire above M4. The loss on M3 was not traced to a net then (the
third run traced it to ``_016073_``). Holding the kept nets' 1.0 wire as fixed metal of
their own net, so that only the branches are new, had not been tried (the third run tried
it). The three attempts in the table above that aimed at the abstract took the added area
from 140 um2 to none, and ``check-eco-lef`` held the item open under the pending row
``eco-lef-obstructions``, which the third run removed. The same areas came out of every
later build of these inputs, including the release 1.1 sign-off run below. An earlier version of
the stage lost 0.45 um2 on M3 and 2.34 on M5.

Third run: kept wires and the abstract (release 1.1.1)
------------------------------------------------------

The open abstract item was taken up again with the stage's own tools: after each attempt the
ECO stage ran on the 1.0 database (18 to 40 s), the abstract was written from its result,
and the wires of the changed nets were compared with those of 1.0, shape by shape and as areas
per layer.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Attempt
     - Result
   * - The four kept nets' 1.0 wire held as fixed metal of their own net, their own wire
       detached
     - The router stopped with ``DRT-0073``: a 1.0 pin of a kept net (``_091467_/B1``) had
       no access point under its own held via
   * - The router's result joined with the 1.0 wire of the four nets after the route
     - The router's check found 884 violations, mostly cut shorts between doubled vias, and
       18 loops; not kept
   * - The route without timing, and with the kept nets routed first
     - The same loss as the second run (M5 2.43 um2, M7 1.03 um2)
   * - Route guides added along the kept nets' 1.0 wire
     - The same loss
   * - Fences with zero spacing
     - Markers at fences fell from 40,260 to 4,938, and the loss on M5 grew to 3.48 um2
   * - Diagnosis: the kept nets routed alone, the other changed nets waiting, with and
       without fences
     - With fences the kept nets lost the same wire. Without fences they kept all of it but
       one M2 piece of 0.001 um2 at a pin, as they did in a test that only added a load to
       ``net280``. The fences were the cause: a fence that comes within spacing of a kept
       wire is a violation that the router mends by moving that wire, and a fence, which is
       wide, brings the wide-metal spacing with it
   * - Two passes: the kept nets first, then the others with the kept nets held
     - 1 to 7 violations at the patch's ``OA332x1``, whose eight inputs the kept nets'
       branches crowd; a third pass that mended them moved ``net280`` again
   * - One pass, with fences that count as metal of the layer's least width and stay twice
       the spacing clear of kept wire
     - M5 and M7 equal to 1.0. M3 short by 0.069 um2 at (91.3, 133.5), where
       ``_016073_``, the output of ``command_index[2]``, which gained a patch input 86 um
       away and lay wholly on M2 to M4, was routed anew
   * - As above, and every changed net that only gained pins keeps its 1.0 wire, the clock
       leaf too
     - The route of the clock leaf's new branches moved ``net280`` again (M5 5.0 um2, M7 0.78
       um2 lost)
   * - As above, with the clock leaf routed anew (this run)
     - The abstract equals that of 1.0 byte for byte, router DRC 0

So the stage now keeps the 1.0 wire of every changed net that only gained pins (20 of the 75),
routes anew only the clock leaf and the nets that lost a pin, and builds the fences as above.
The rule is the variable ``ECO_KEPT_WIRES``: ``gained`` for this run and release 1.1.1,
``upper`` for the rule of release 1.1, under which the stage still builds the 1.1 layout bit
for bit (``make check-release-1.1-def`` against ``eco/release_1.1.sha256``).

``make eco-layout`` on the release 1.0 build with its sign-off parasitics, at commit c027b0b::

   eco: changed 1.0 nets keep their wire under the rule 'gained'
   eco: 74812 nets held, 75 routed, 20 of them on their 1.0 wires
   eco: global route overflow 0 tracks
   eco: router markers 0, and 48678 between held wire and a fence
   cells_added 79 (45 patch cells, 34 fillers)
   cells_removed 64 (fillers under new cells)
   nets_rerouted 75 (20 on their 1.0 wires: _017241_, _017445_, _017244_, _017242_, _017243_,
     _017245_, _000103_, _000104_, _000105_, _000106_, _000107_, _000108_, _000109_, _016071_,
     _016072_, _016073_, _016074_, _016075_, _016076_, net280)

The new cells have the places of the second run, and the stage's flow extraction gives the
same whole-design slack (setup +9.0 ps at SS, hold +10.4 ps at FF); the new paths have
+209.5 ps setup at SS and +34.7 ps hold at FF. Against 1.0, the 75 nets' wires lost no area
on M5 to M7 and gained 0.25, 0.08 and 0.19 um2 there, all inside the 1.0 abstract; on M2 to
M4 they lost 0.17 um2 in all (the nets routed anew) and gained 19 um2. ``make eco-equiv``
passes (exit 0 in 15 s), and ``make eco-check-views`` passes with ``check-eco-lef`` at
18,654 obstruction rectangles on 13 layers equal; the two LEF files are the same file. The
final DEF has sha256 b7b64cbf51bb36edf24752abaf2183a6bd4714844f38e20226dac193d11b1b62.

Whole sign-off
--------------

``signoff run signoff/sae_eco.toml -j 8 --record`` on the layout of the second run (release
1.1), built by ``make eco-layout`` after the 1.0 sign-off run of the same build, gave
SIGNOFF PASS in 21 min and wrote the ECO's row of ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sae_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same command on the layout of the third run (release 1.1.1, commit c027b0b, same build)
gave SIGNOFF PASS in 23 min and wrote the row again; of its figures only the slack (by
under 0.02 ps), the power (by 0.001 mW) and the wire length changed::

   PASS  frozen       7 of 7 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sae_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-checks`` then passed on the 1.1.1 layout with the two rows of the router's own
timer open, and ``make eco-check-views`` passed with every view check item.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - Release 1.0 (r6)
     - ECO, 1.1
     - ECO, 1.1.1
     - Limit
   * - Setup at SS, functional
     - +16.1 ps
     - +16.1 ps
     - +16.1 ps
     - 0
   * - Hold at FF
     - +9.7 ps
     - +9.7 ps
     - +9.7 ps
     - 0
   * - Setup at SS, scan shift
     - +367.9 ps
     - +237.5 ps
     - +237.4 ps
     - 0
   * - Static IR drop, VDD and VSS
     - 1.00%, 1.19%
     - 1.00%, 1.19%
     - 1.00%, 1.19%
     - 3%
   * - Power, workload at TT
     - 205.6 mW
     - 204.9 mW
     - 204.9 mW
     -
   * - Synthesized cells
     - 59,177
     - 59,333
     - 59,333
     -
   * - Wire length
     - 634,188 um
     - 635,117 um
     - 635,094 um
     -
   * - Router DRC, KLayout DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - clean
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 85%, 70%
   * - Abstract against 1.0
     -
     - 3.7 um2 of blockage short
     - the same file
     - equal

The worst shift path at SS runs from ``u_regs.command_index`` to ``u_regs.core_rdata[4]``
in both layouts, and in the ECO it passes the patch's new read select, which costs it
130 ps. The power figure is lower although cells were added: the patched workload run
takes 2,539 cycles against 2,481, since every run now reads ID and PARK_PEAK as well, and
the power is averaged over the run. The three surviving mutants are those of 1.0, none
in the new logic.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack
     - 1.0
     - ECO
     - New paths
   * - Sign-off, setup at SS
     - +16.1 ps
     - +16.1 ps
     -
   * - Sign-off, hold at FF
     - +9.7 ps
     - +9.7 ps
     -
   * - Flow extraction, setup at SS
     - +15.8 ps
     - +9.0 ps
     - +207.0 ps
   * - Flow extraction, hold at SS
     - +27.9 ps
     - +29.9 ps
     - +78.4 ps
   * - Flow extraction, hold at FF
     - +10.2 ps
     - +10.4 ps
     - +34.4 ps

The 1.0 column of the flow rows is the stage's own timing of the 1.0 layout with the
sign-off parasitics, and the ECO column its timing after the ECO with the flow's
extraction, so the two columns differ in their parasitics as well. Sign-off itself
finds the worst paths of 1.0 unchanged. The new paths end at the seven new flops and at
the eight read data bits that the patch feeds. Before routing, with pin loads alone on
the new nets, their hold slack at FF was +28.1 ps, so no hold buffer was added.

The stall and broadcast registers keep the slack of release 1.0
(``make eco-check-risk-paths`` on the sign-off runs above, of 1.1 and of 1.1.1 alike): stall
setup +62 ps at SS and hold +24 ps at FF, broadcast setup +92 ps at SS and hold +12 ps at FF.

Checks
------

The ECO netlist is equivalent to the patched RTL (``make eco-equiv``, exit 0 in 17 s),
and the same proof on a copy with one AND4 of the patch made an OR4 ends as not
equivalent at ``cfg_rdata[1]`` (exit 1 in 54 s). Sign-off's ``equiv``, ``rtl`` and
``structure`` checks pass on the ECO layout. The scan check traces all 16 chains and
shifts 1,536 bits through them (chain 11 now holds 1,165 flops), given the stage's own
chain record, because the check looks for the record in the ``cts`` and ``place``
folders only. ``make eco-checks`` passes every item on this layout, with the two 1.0
rows of the router's own timer open, and reports the 1.0 row ``flow-groute-overflow`` as
idle there, since the ECO's own route has no overflow. ``make eco-check-views`` passes;
on the 1.1 layout it held the abstract comparison open as above, and on the 1.1.1 layout
every item passes. The 1.1.1 layout has the netlist and scan chains of 1.1 (the logic
netlists and chain records of the two are the same files). Sign-off's ``gatesim`` ran the
patched bench on the ECO netlist from four start states.
