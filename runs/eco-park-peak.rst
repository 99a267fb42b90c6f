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
