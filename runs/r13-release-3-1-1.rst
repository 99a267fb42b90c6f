r13: release 3.1.1
==================

r13 built commit ed79521 from a clean clone with ``make signoff``, as r12 did for release 3.1,
and then ran ``signoff run signoff/sae_fast.toml --release`` on the same build. The clone stood
beside the locked limits and testbench, had an empty home folder and ran on CPUs 0 to 7 with
``THREADS=8``. The release changes the flow gate and CI only, so every layout, sign-off and own
check had to read as in r12, with the gate now holding each open item to the figure and names of
its pending row.

::

   make signoff (6,188 s)
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-flow: 11 items on eco, 3 open (pending)
     open  flow-unconstrained   2 unconstrained endpoints (cfg_addr[0], cfg_addr[1]), open (pending): 2 unconstrained endpoints (cfg_addr[0], cfg_addr[1]), ...
     open  flow-check-setup     2 input ports missing set_input_delay (reg_rst_n, rst_n), open (pending): ...
     open  flow-groute-overflow 21 tracks over capacity on 18 gcell edges after global route, open (pending): 21 tracks ...
   PASS check-release-def: build/flow/final/sae.def is the release layout, sha256 b99633d0...
   PASS check-release-def: build/eco/flow/final/sae.def is the release layout, sha256 b7b64cbf...
   PASS check-release-def: build/eco-1.1/flow/final/sae.def is the release layout, sha256 7ae0332f...
   SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-flow: 11 items on final, 2 open (pending), pending rows to remove: flow-groute-overflow
   SIGNOFF PASS sae_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-release-def: build/compact/flow/final/sae.def is the release layout, sha256 2e4ca6f8...
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-flow: 11 items on eco, 3 open (pending)
     open  fast-flow-groute-overflow 44 tracks over capacity on 44 gcell edges after global route, open (pending): 44 tracks ...

   signoff run signoff/sae_fast.toml --release (1,199 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every sign-off reads as in r12, with the same figures: the speed grade's setup +16.1 ps at SS,
hold +3.5 ps at FF, 212.75 mW at 800 ps and 12,004 um2 of cells. The released final DEFs kept
their checksums, the speed grade's is 3.0's (7b897f74...), and the view and chain checks passed
on all four layouts. Each layout's gate held the same three items open as before, each at its
row's figure: 2 endpoints, 2 inputs and 21, 25 or 44 tracks. The ECO's gate reads its own
route, which has no overflow, so it names the 1.0 overflow row as one it does not use, as in
r12.

The new bad input of the gate and the speed grade's early check ran in ``.ci/run`` on a clean
clone of 26cc73c (release 3.1.2, which adds only documents to ed79521), with an empty home on
CPUs 8 to 14, while r13 ran. It passed in 1,336 s:

::

   seen to fail: FAIL check-flow: flow-unconstrained: 41 unconstrained endpoints (...), 41 is above the 2 of its pending row and 39 names not in its pending row (...)
   seen to fail: FAIL check-flow: compact-flow-unconstrained: 41 unconstrained endpoints (...)
   seen to fail: FAIL check-flow: fast-flow-unconstrained: 41 unconstrained endpoints (...)
   SIGNOFF PARTIAL sae_fast (ci-fast-early): lock, placement, constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21 passed

Each failure line also names ``flow-check-setup`` (6 above the 2 of its row, 4 names not in
it) and ``flow-groute-overflow`` (1,500 above the row's 21, 25 or 44). Before the gate was
changed, the same case, read with the speed grade's prefix in the working build, gave ``PASS
check-flow: 11 items on eco, 3 open (pending)``.

Not run in r13: the bad inputs of the other own checks, which nothing in this release touches.
