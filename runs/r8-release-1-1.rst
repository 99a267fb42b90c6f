r8: release 1.1
===============

r8 built commit 27a7e3f from a clean clone with ``make signoff``: the 1.0 layout to GDS, its
whole sign-off and the project's own checks, the check that its final DEF is the release's,
the ECO on that database, the ECO's whole sign-off and its own checks and views. It then ran
``signoff run signoff/sae_eco.toml --release`` on the same build. Every sign-off ended in SIGNOFF PASS and every own check passed, with the items below held open.

The first try, r7, was a clean clone of c2ec444. The 1.0 part passed as in r8, but the
ECO's sign-off failed its size, equiv, gatesim and record checks, because ``make signoff``
never synthesized the patched RTL, whose netlist that configuration takes as its reference.
The working build had made it by hand. 27a7e3f adds ``eco-synth`` to ``make signoff`` and
changes nothing else that the build reads.

::

   make signoff (3,579 s)
   SIGNOFF PASS sae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1158 flops
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-release-def: build/flow/final/sae.def is the release layout, sha256 b99633d0...
   SIGNOFF PASS sae_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS check-floorplan: utilization 66.6% at the floorplan, 71.3% placed, aspect 1.49, ...
   PASS check-vt: SLVT 2.0%, LVT 98.0%, RVT 0.0% of 72253 cells in final/sae.v
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1165 flops
   PASS check-flow: 11 items on final, 2 open (pending), pending rows to remove: flow-groute-overflow
   PASS check-risk-paths: stall worst +24 ps, broadcast worst +12 ps
   PASS check-eco-lef: ... in outline, pins and obstructions (2 items, 1 open (pending))

   signoff run signoff/sae_eco.toml --release (1,348 s)
   PASS  frozen       7 of 7 items passed, 325 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ECO's final DEF (sha256 7ae0332f...) is byte for byte that of the working build whose
whole sign-off wrote the ECO's row of ``runs/signoff.csv``, and that of a clean CI run, which
builds the ECO without sign-off parasitics. The 1.0 final DEF has the release checksum
b99633d0..., so ``make`` still rebuilds release 1.0 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (r6)
     - Release 1.1 (r8)
     - Limit or goal
   * - Setup at SS, functional
     - +16.1 ps
     - +16.1 ps
     - 0
   * - Hold at FF and at SS
     - +9.7 ps, +27.9 ps
     - +9.7 ps, +27.9 ps
     - 0
   * - Setup at SS, scan shift
     - +367.9 ps
     - +237.5 ps
     - 0
   * - Stall register, setup at SS and hold at FF
     - +62 ps, +24 ps
     - +62 ps, +24 ps
     - reported
   * - Broadcast register, setup at SS and hold at FF
     - +92 ps, +12 ps
     - +92 ps, +12 ps
     - reported
   * - Static IR drop, VDD and VSS
     - 1.00%, 1.19%
     - 1.00%, 1.19%
     - 3%
   * - Power, workload at TT
     - 205.6 mW
     - 204.9 mW
     -
   * - Cells placed (without fill), synthesized
     - 72,208, 59,177
     - 72,253, 59,333
     -
   * - Cells added, removed, moved
     -
     - 45, 0, 0
     - 45, 0, 0
   * - Nets routed again
     -
     - 75
     - 75
   * - Fillers and decaps removed, fillers added
     -
     - 64, 34
     -
   * - Router DRC, KLayout DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - clean
   * - Longest scan chain
     - 1,158 flops
     - 1,165 flops (chain 11)
     -

Sign-off's ``lock`` check had nothing to compare in the clone, which has no locked copy of
the limits beside it, and was not applicable in both configurations. ``signoff lock`` passed
in the working tree, and the ECO's whole sign-off there passed its lock item. The KLayout DRC
deck ran on 59 of the die's 294 windows, as in every run, and the SRAMs are black boxes with
typical-only timing, so figures through them are estimates.

The open items of the own checks are rows of ``signoff/pending``. On the 1.0 layout the flow
gate holds three (the global route's 21 tracks over capacity, and the two items of the
router's own timer). On the ECO layout it holds the two timer items, and reports the
overflow row as idle, since the ECO's own route has no overflow. The abstract comparison
holds ``eco-lef-obstructions`` open: outline and 1,271 pins equal, while 3.7 um2 of 1.0
blockage is missing on M3, M5 and M7 and no area is added.

The picture of the patch (``eco_park_peak.png``) was drawn from the working build's ECO DEF,
which equals r8's, with ``make eco-picture``.
