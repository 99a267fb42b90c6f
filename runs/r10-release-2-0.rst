r10: release 2.0
================

r10 built commit 7da14ba from a clean clone with ``make signoff``: the 1.0 layout to GDS, its
whole sign-off and own checks, the check that its final DEF is the release's, the ECO on that
database with its final DEF held to release 1.1.1's and the 1.1 layout rebuilt under its own
rule, the ECO's whole sign-off and own checks and views, and then the compact derivative from
its own synthesis to GDS with its whole sign-off, own checks, equivalence proof and views. It
then ran ``signoff run signoff/sae_compact.toml --release`` on the same build. The clone stood
beside the locked limits and testbench, so every sign-off compared the lock, and had an empty
home folder; it ran on CPUs 0 to 7 with ``THREADS=8``.

::

   make signoff (4,909 s)
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-release-def: build/flow/final/sae.def is the release layout, sha256 b99633d0...
   PASS check-release-def: build/eco/flow/final/sae.def is the release layout, sha256 b7b64cbf...
   PASS check-release-def: build/eco-1.1/flow/final/sae.def is the release layout, sha256 7ae0332f...
   SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-eco-lef: build/eco/views/sae.lef against build/views/sae.lef in outline, pins and obstructions (3 items)
   SIGNOFF PASS sae_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-floorplan: utilization 72.5% at the floorplan, 74.2% placed, aspect 1.50, 19 macros, 16 of 16 chains stitched (15 items)
   PASS check-vt: SLVT 2.4%, LVT 97.6%, RVT 0.0% of 69842 cells in final/sae.v, SLVT limit 35%
   PASS check-clock: slow clk insertion 294 ps, port skew 13.4 ps, ...
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1159 flops
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-risk-paths: stall worst +26 ps, broadcast worst +10 ps
   PASS check-views: ... margin 2 ps (11 items)

   signoff run signoff/sae_compact.toml --release (1,292 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's final DEF (sha256 2e4ca6f8...) is byte for byte that of the working build
whose whole sign-off wrote its row of ``runs/signoff.csv`` (``compact-closure.rst``), and its
ECO-stage DEF (sha256 3220244f...) that of a clean CI run of the same commit (``.ci/run`` on
CPUs 8 to 14, 1,407 s, passed). Its figures equal the recorded ones: setup +17.9 ps at SS, hold
+2.7 ps at FF, static drop 1.41% on VDD and 1.30% on VSS, 204.2 mW, 11,955 um2 of cells in a die
of 26,556 um2. The release 1.0, 1.1 and 1.1.1 final DEFs kept their checksums, so the
derivative's changes to the shared flow scripts leave the released layouts as they were.

Held open, each in ``signoff/pending``: the derivative's global-route overflow of 25 tracks
on 28 edges (``compact-flow-groute-overflow``, all edges with free tracks, detailed routing
clean), release 1.0's 21 tracks (``flow-groute-overflow``), and the router timer's two items in
each layout. Not run in r10: the own checks' bad inputs. On the working build of the same commit,
``check-bad-inputs`` (8 cases), ``eco-check-bad-inputs`` (2) and ``compact-check-bad-inputs``
(2) each saw every case fail as expected; the view check's sixteen bad inputs were not run
again in this job.
