r6: release 1.0
===============

r6 built commit 446572f from a clean clone with ``make signoff`` (every stage to GDS, the
whole sign-off and the project's own checks), and then ran ``signoff run signoff/sae.toml
--release`` on the same build. Both ended in SIGNOFF PASS, with frozen, antenna, rebuilt,
levels and faults not applicable. The commit adds only r5's recorded figures and the flow
gate's overflow item to the inputs of r5, and the final DEF is byte for byte r5's, so every
figure equals r5's and the record check passed on all 18 figures.

::

   make signoff (1,676 s, 10.0 GB peak)
   PASS  crossings    8 of 8 items passed, 191 s
   PASS  routing      6 of 6 items passed, 806 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-floorplan: utilization 66.6% at the floorplan, 68.1% placed, aspect 1.49,
     19 macros, 16 of 16 chains stitched (15 items)
   PASS check-vt: SLVT 2.0%, LVT 98.0%, RVT 0.0% of 72208 cells in final/sae.v
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-risk-paths: stall worst +24 ps, broadcast worst +12 ps
   PASS check-views: ... margin 2 ps (11 items)

   signoff run signoff/sae.toml --release (1,428 s)
   PASS  drc          3 of 3 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three open items of the flow gate are its own rows in ``signoff/pending``: the global
route's 21 tracks over capacity on 18 gcell edges in the expander's crossbar, the unused
``cfg_addr[1:0]`` inputs that the router's timer counts as unconstrained, and the
asynchronous resets without an input delay. None of them is a sign-off item. The KLayout DRC
deck ran on 59 of the die's 294 windows, as in every run, and the SRAMs are black boxes with
typical-only timing, so figures through them are estimates.

The README's picture and the unit picture were drawn from this build (``make readme-picture
unit-picture``). The figures are those of the r5 table (``r5-closure-signoff.rst``).
