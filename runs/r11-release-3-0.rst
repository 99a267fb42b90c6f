r11: release 3.0
================

r11 built commit 4b75a72 from a clean clone with ``make signoff``: the 1.0 layout to GDS, its
whole sign-off and own checks, the check that its final DEF is the release's, the ECO on that
database with its final DEF held to release 1.1.1's and the 1.1 layout rebuilt under its own
rule, the ECO's whole sign-off, own checks and views, the compact derivative from its own
synthesis to GDS with its whole sign-off, own checks, proof, views and its final DEF held to
release 2.0's, and then the speed grade from its own synthesis at 800 ps to GDS with its whole
sign-off, own checks, both proofs, views and its abstract against the derivative's. It then ran
``signoff run signoff/sae_fast.toml --release`` on the same build. The clone stood beside the
locked limits and testbench, so every sign-off compared the lock, and had an empty home folder.
It ran on CPUs 0 to 7 with ``THREADS=8``.

::

   make signoff (5,550 s)
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-release-def: build/flow/final/sae.def is the release layout, sha256 b99633d0...
   PASS check-release-def: build/eco/flow/final/sae.def is the release layout, sha256 b7b64cbf...
   PASS check-release-def: build/eco-1.1/flow/final/sae.def is the release layout, sha256 7ae0332f...
   SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-eco-lef: build/eco/views/sae.lef against build/views/sae.lef in outline, pins and obstructions (3 items)
   SIGNOFF PASS sae_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-release-def: build/compact/flow/final/sae.def is the release layout, sha256 2e4ca6f8...
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-floorplan: utilization 72.8% at the floorplan, 74.5% placed, aspect 1.50, 19 macros, 16 of 16 chains stitched (15 items)
   PASS check-vt: SLVT 2.3%, LVT 97.7%, RVT 0.0% of 70970 cells in final/sae.v, SLVT limit 35%
   PASS check-clock: slow clk insertion 329 ps, port skew 25.4 ps, 27 clock gates up to 101.7 ps ahead, ...
   PASS check-reset-x: 722 core and 117 register-port samples known after reset, 190 drain beats, 1 records
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1159 flops
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-risk-paths: stall worst +34 ps, broadcast worst +10 ps
   equivalence in build/fast/equiv/synth/proof: exit 0 after 11 s (EQUIVALENT)
   equivalence in build/fast/equiv/final/proof: exit 0 after 11 s (EQUIVALENT)
   PASS check-views: SS clk setup up to 45.5 ps, hold up to 205.3 ps, ... margin 2 ps
   PASS check-abstract: build/fast/views/sae.lef against build/compact/views/sae.lef in outline and pins (2 items)

   signoff run signoff/sae_fast.toml --release (961 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of 1.0, the ECO and the derivative passed as in r10, with the same figures. The
speed grade's final DEF (sha256 7b897f74...) is byte for byte that of the working build whose
whole sign-off wrote its row of ``runs/signoff.csv`` (``fast-closure.rst``), and its ECO-stage
DEF that of a clean CI run (``.ci/run`` on a clone of adad44a, CPUs 8 to 14, 1,396 s, passed).
Its figures equal the recorded ones: setup +16.1 ps at SS, hold +3.5 ps at FF, static drop 1.05%
on VDD and 1.26% on VSS, 212.7 mW at 800 ps, 12,004 um2 of cells in the die of 26,556 um2. The
release 1.0, 1.1, 1.1.1 and 2.0 final DEFs kept their checksums, so the speed grade's changes
to the shared flow scripts and constraints leave the released layouts as they were.

After r11 the view check was changed to compare each Liberty arc with the port-timing row of its
own clock (commit 3083ecf), since its bad input of a hold arc to ``reg_clk`` on ``rst_n`` was
not caught on the speed grade's views, whose table gave ``rst_n`` only on ``clk``. The changed
check was run in the r11 build on the views of all four releases (``check-views``,
``eco-check-views``, ``compact-check-views``, ``fast-check-views``, 358 s, no layout step run),
and every one passed; its twenty bad inputs failed as expected on the derivative's and the speed
grade's views in the working build.

Also after r11, the floorplan's two regions of named logic were made by one procedure (commit
d561e68). The derivative's and the speed grade's final DEFs rebuilt from that commit in a
scratch build byte for byte (2e4ca6f8... and 7b897f74...). ``.ci/run`` passed on clean clones of
94694ae (1,124 s) and d561e68 (1,243 s, CPUs 0 to 13), with the derivative's and the speed
grade's ECO-stage DEFs equal to the working build's.

Held open, each in ``signoff/pending``: the speed grade's global-route overflow of 44 tracks on
44 edges (``fast-flow-groute-overflow``, above release 2.0's 25, all edges with free tracks,
detailed routing clean), the derivative's 25 and release 1.0's 21 tracks, and the router timer's
two items in each layout. Not run in r11: the own checks' bad inputs. On the working build,
``check-fast-abstract-bad-input``, ``fast-equiv-bad-input``, ``report-speed-paths-bad-input``
and the view check's twenty cases each saw every case fail as expected, and sign-off's power
check failed on the speed grade with release 2.0's workload line.
