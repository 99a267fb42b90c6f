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

Run
---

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
     - +9.0 ps
     - +9.0 ps
     - +235.9 ps
   * - Flow extraction, hold at SS
     - +29.9 ps
     - +29.9 ps
     - +61.5 ps
   * - Flow extraction, hold at FF
     - +10.4 ps
     - +10.4 ps
     - +24.3 ps

The sign-off rows come from ``signoff run signoff/sae_eco.toml --only slack`` (42 of 42
items passed, both modes) and the 1.0 release figures. The new paths end at the seven
new flops and at the eight read data bits that the patch feeds. Before routing, with
pin loads alone on the new nets, their hold slack at FF was +16.8 ps, so no hold
buffer was added.

Checks
------

The ECO netlist is equivalent to the patched RTL (``make eco-equiv``, exit 0 in 13 s),
and the same proof on a copy with one AND4 of the patch made an OR4 ends as not
equivalent at ``cfg_rdata[1]`` (exit 1 in 54 s). Sign-off's ``equiv``, ``rtl`` and
``structure`` checks pass on the ECO layout. The scan check traces all 16 chains and
shifts 1,536 bits through them (chain 11 now holds 1,165 flops with 1,171 inversions),
given the stage's own chain record (``SCAN_RECORD=build/eco/flow/final/scan_chains.txt``),
because the check looks for the record in the ``cts`` and ``place`` folders only.

Not run here: the whole sign-off of the ECO (DRC, LVS, antennas, IR drop, the
frozen-layout comparison) and the bench on the ECO netlist.
