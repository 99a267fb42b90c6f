r14: release 3.1.2
==================

Release 3.1.2 (commit 26cc73c) changes only documents against release 3.1.1: the interface, the
specification, the unit boundaries, the integration notes and the models notes. ``git diff
--stat ed79521 26cc73c`` lists those five files and nothing else, so no input of synthesis, the
flow, the views or any check differs, and the four whole sign-offs and own checks of r13 stand
for it. r14 checked out 26cc73c in r13's clone, on r13's build, compared the lock and ran
``signoff run signoff/sae_fast.toml --release`` there, with an empty home folder on CPUs 0 to 7.

::

   signoff lock
   LOCK PASS

   signoff run signoff/sae_fast.toml --release (1,006 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of 26cc73c in 1,336 s (``r13-release-3-1-1.rst``).

The cycle figures that the new text gives were seen in scratch simulations of the RTL at 16
lanes, and at 8 lanes where the text depends on the lane count, with a top of their own that
probes internal signals. They are not kept as tests. Among them: the update that waits to park
in a full-buffer stall is discarded two edges after the FLUSH pulse is sampled, credits return
three edges after it, and the case of nine queued flits ends with 56 discards (57 when the
number-0 flits are sent only after the stall). FLITS is taken at the edge after the first flit
leaves the FIFO, a pop at the edge at which FLITS changes taking the new value. ``rx_credit``
first went high at the 18th edge for eight phases of the rise of ``rst_n``. The drain's
last-read wait was never active in the bench's twelve runs or in directed back-to-back drains.
The gap from the last predecessor's credit to the issue of an update that rule 2 counts was at
most 189 cycles at 16 lanes and 192 at 8, against the derived 200 and 206 and the rule's 208,
over about 50,000 updates in directed worst cases and random traffic, and no uncounted update
ever parked.
