r9: release 1.1.1
=================

r9 built commit 4b22b3f from a clean clone with ``make signoff``: the 1.0 layout to GDS, its
whole sign-off and the project's own checks, the check that its final DEF is the release's,
the ECO on that database, the release 1.1 layout rebuilt under its own rule of kept wires
and compared with its checksum, the ECO's whole sign-off and its own checks and views. It
then ran ``signoff run signoff/sae_eco.toml --release`` on the same build. The clone had an
empty home folder and ran on CPUs 0 to 7 with ``THREADS=8``. Every sign-off ended in SIGNOFF
PASS and every own check passed, with the items below held open.

::

   make signoff (3,226 s)
   SIGNOFF PASS sae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1158 flops
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-risk-paths: stall worst +24 ps, broadcast worst +12 ps
   PASS check-release-def: build/flow/final/sae.def is the release layout, sha256 b99633d0...
   PASS check-release-def: build/eco-1.1/flow/final/sae.def is the release layout, sha256 7ae0332f...
   SIGNOFF PASS sae_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS check-floorplan: utilization 66.6% at the floorplan, 71.3% placed, aspect 1.49, ...
   PASS check-vt: SLVT 2.0%, LVT 98.0%, RVT 0.0% of 72253 cells in final/sae.v
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1165 flops
   PASS check-flow: 11 items on final, 2 open (pending), pending rows to remove: flow-groute-overflow
   PASS check-risk-paths: stall worst +24 ps, broadcast worst +12 ps
   PASS check-eco-lef: build/eco/views/sae.lef against build/views/sae.lef in outline, pins
     and obstructions (3 items)

   signoff run signoff/sae_eco.toml --release (1,406 s)
   PASS  frozen       7 of 7 items passed, 349 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ECO's final DEF (sha256 b7b64cbf...) is byte for byte that of the working build whose
whole sign-off wrote the ECO's row of ``runs/signoff.csv`` (``eco-park-peak.rst``, section
Third run), and that of a clean CI run of the same commit (``.ci/run`` on CPUs 8 to 14,
1,018 s), which builds the ECO without sign-off parasitics. The 1.0 final DEF has the
release checksum b99633d0..., and the 1.1 final DEF the checksum 7ae0332f..., so ``make``
still rebuilds releases 1.0 and 1.1 unchanged. The ECO's LEF in ``build/eco/views`` is the
same file as the 1.0 LEF in ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - Release 1.0 (r6)
     - Release 1.1 (r8)
     - Release 1.1.1 (r9)
     - Limit or goal
   * - Setup at SS, functional
     - +16.1 ps
     - +16.1 ps
     - +16.1 ps
     - 0
   * - Hold at FF and at SS
     - +9.7 ps, +27.9 ps
     - +9.7 ps, +27.9 ps
     - +9.7 ps, +27.9 ps
     - 0
   * - Setup at SS, scan shift
     - +367.9 ps
     - +237.5 ps
     - +237.4 ps
     - 0
   * - Stall register, setup at SS and hold at FF
     - +62 ps, +24 ps
     - +62 ps, +24 ps
     - +62 ps, +24 ps
     - reported
   * - Broadcast register, setup at SS and hold at FF
     - +92 ps, +12 ps
     - +92 ps, +12 ps
     - +92 ps, +12 ps
     - reported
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
   * - Cells placed (without fill), synthesized
     - 72,208, 59,177
     - 72,253, 59,333
     - 72,253, 59,333
     -
   * - Cells added, removed, moved
     -
     - 45, 0, 0
     - 45, 0, 0
     - 45, 0, 0
   * - Nets routed again (on their 1.0 wires)
     -
     - 75 (4)
     - 75 (20)
     - 75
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
   * - Longest scan chain
     - 1,158 flops
     - 1,165 flops (chain 11)
     - 1,165 flops (chain 11)
     -
   * - Abstract against 1.0
     -
     - 3.7 um2 of blockage short
     - the same file
     - equal

Sign-off's ``lock`` check had nothing to compare in the clone, which has no locked copy of
the limits beside it, and was not applicable in both configurations. ``signoff lock`` passed
in the working tree. The KLayout DRC deck ran on 59 of the die's 294 windows, as in every
run, and the SRAMs are black boxes with typical-only timing, so figures through them are
estimates.

The open items of the own checks are rows of ``signoff/pending``. On the 1.0 layout the flow
gate holds three (the global route's 21 tracks over capacity, and the two items of the
router's own timer). On the ECO layout it holds the two timer items, and reports the
overflow row as idle, since the ECO's own route has no overflow. The abstract comparison
passes every item, so no row is held open for it.

The picture of the patch (``eco_park_peak.png``) is unchanged: ``make eco-picture`` on the
1.1.1 DEF drew the same file, since the cells have the places of 1.1.
