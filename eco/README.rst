===============
Release 1.1 ECO
===============

Release 1.1 builds revision 1 of the interface as an ECO on the routed layout of
release 1.0. The frozen sources in ``rtl/``, ``tb/`` and ``tests/`` stay as they
are, and every change to them is a patch in ``patches/``. ``make eco-sources``
applies the patches in name order to a copy in ``build/eco/src``.

The ECO stage is ``park_peak.tcl``, and its run record is
``runs/eco-park-peak.rst``. Release 1.1.1 changed only the stage's rule of kept
wires: every changed 1.0 net that only gained pins keeps its 1.0 wire, where
release 1.1 kept only those with wire above M4. ``ECO_KEPT_WIRES=upper`` gives
the 1.1 rule, and ``make check-release-1.1-def`` builds the 1.1 layout that way
in ``build/eco-1.1`` and compares its final DEF with ``release_1.1.sha256``.

Testbench
=========

The bench and the register block test reach revision 1 through
``02_tb_park_peak.patch``, which applies after the RTL patch. It was written
from the Bluetail-SAE interface (Register map, Parking peak, Where requests
meet) without the RTL change. To change it, we copy ``tb/`` and ``tests/`` twice,
edit one copy and take ``diff -ruN`` between the two, with paths ``a/tb/...`` and
``b/tb/...``.

Model
-----

ID now reads 0x5AE101 in bits 31 to 8 with the lane count below. Every run
checks it when it starts, so each run at 16 lanes expects 0x5AE10110 and each
run at 8 lanes 0x5AE10108.

PARK_PEAK depends on cycle timing that the bench cannot see, so the model bounds
it, and every read of it is checked against the bounds. The lower bound is the
largest STATUS.parked or PARK_PEAK value read since the last CLEAR or core
reset. The upper bound counts the line updates that the sender put on the link
while a lower number of the same line had not yet gone out in order. It counts
from the last time the buffer was known to be empty before that CLEAR or reset,
and never goes above 64. The buffer is known to be empty when STATUS.parked
reads 0 after every flit has left the FIFO. A flit built by hand counts on every
line it touches. For traffic sent in sequence order the two bounds are both 0,
so the model then predicts the value exactly. Take the ``park`` run's 64 early
updates. STATUS reads 64 while they wait, so both bounds are 64 after them.

The upper bound rests on one reading of the specification. An update sent after
every lower number of its line has gone out never parks, because X2 looks up the
expected number with a bypass from S and R, and an update held in S refreshes
its decision. Once a line has sent an update early, the rest of its updates in
that epoch are counted as well, since they may meet the early one still parked.

New run
-------

Sign-off takes at most twelve entries, so ``parkpeak`` follows ``park`` in one
entry of ``eco/design.json`` (``+test=park,parkpeak``). It holds one epoch of
372 flits and checks the values below exactly, where the interface fixes them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Step
     - Check
   * - CLEAR with nothing parked
     - PARK_PEAK reads 0
   * - Early updates of lines 0 to 63, in steps to 8, 24, 48 and 64 entries
     - STATUS.parked and PARK_PEAK read while the updates arrive stay within
       the bounds and never fall. At rest both read the step's count, up to the
       full buffer.
   * - 24 due updates wake their early ones
     - STATUS.parked reads 40 and PARK_PEAK stays 64
   * - CLEAR with 40 parked, then 10 more woken
     - PARK_PEAK reads 40 after the CLEAR (not 0, not 64) and stays 40 while
       the count falls to 30
   * - 40 rounds, each a peak of three entries over 30 and then a CLEAR whose
       request starts 0 to 39 ``clk`` cycles before a peak of one entry
     - PARK_PEAK reads 33 (40 in the first round) before the CLEAR, and 30 or
       31 after it. A CLEAR that takes effect on or before the last edge of the
       peak gives 31 and a later one 30. The run fails unless both outcomes
       occur.
   * - A last peak of 33, then FLUSH
     - PARK_PEAK reads 33 right after the write, after the walk has emptied the
       buffer and after the flushed epoch has drained. The record shows 30
       discards and the flushed bit, and the drained data is not checked, as
       for every flushed epoch.
   * - CLEAR with the buffer empty, an epoch in sequence order
     - PARK_PEAK reads 0 after both
   * - 20 early updates, core reset
     - PARK_PEAK reads 20 before the reset and 0 in the first access after it,
       STATUS reads 0
   * - 10 early updates, a read of PARK_PEAK with ``rst_n`` falling one
       ``reg_clk`` cycle into it
     - The read is performed after the release and returns 0, unless
       ``cfg_ack`` rose before ``rst_n`` fell
   * - A last epoch
     - The idle registers and PARK_PEAK (bounds 0 to 0)

The older runs also change. Every check of the idle registers now reads
PARK_PEAK against the bounds. The ``regs`` run reads 0x20 at its reset value, at
byte 0x22 and after a write of all ones, and takes 0x24 and 0x28 as unmapped
addresses. ``reset_both`` and ``reset_portalive`` read 0x20 with the other
registers after their resets, and ``reset_core`` reads it as 0 after the core
reset that cuts across 20 parked entries.

Register block test
-------------------

The patched ``tests/regs`` drives ``parked_count`` of ``sae_regs`` directly and
keeps a reference of PARK_PEAK at every ``clk`` edge. A CLEAR takes effect at
the edge that samples the FLUSH of the same write, so the cycle-exact cases
write both bits of CTRL and take that edge from the ``flush`` output. The test
checks a core reset (0 in the first access), the largest count also when it
lasts one cycle, CLEAR with the count steady at 40 after a peak of 57 and at 0,
CLEAR while the count falls by one every cycle, CLEAR swept over 48 offsets
across a count of 41 that lasts one cycle over 40, FLUSH while the count falls,
and a core reset with a count held through it. The sweep puts the CLEAR on the
edge of the 41 in one of the 48 offsets. The test takes ``LANES`` and checks ID
at 16 and 8, and it now stops with an error when a check fails.

Running it
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``make eco-bench``
     - Every entry of ``eco/design.json`` at 16 lanes in four states, then the
       five reset runs from a random start, and the line rate and hot-line
       figures
   * - ``make eco-bench-lanes8``
     - Every entry with the engine built at 8 lanes
   * - ``make eco-regs``
     - The register block test at 16 and at 8 lanes
   * - ``make eco-bad-inputs``
     - The two bad register blocks below, each of which must fail

Each target makes the patched copy first. Two of them must not run in separate
make calls at the same time, because each call rewrites the copy's stamp. One
call with ``-j`` is safe.

Results
-------

Sign-off's bench check ran the twelve entries of ``eco/design.json`` in
Verilator in 2.1 s of wall time, well inside its 40 s. The ``park,parkpeak``
entry takes 18,762 ``clk`` cycles (16 us).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure or run
     - Sign-off (Verilator)
     - ``make eco-bench``
     - ``make eco-bench-lanes8``
   * - ``FIGURE line_rate_pct``
     - 99.2
     - 99.2
     - 100.0 of the 8-lane peak
   * - ``FIGURE hot_line_cycles_per_update``
     - 3.00
     - 3.00
     - 3.00
   * - The twelve entries
     - all pass
     - all pass
     - all pass
   * - The five reset runs from a random start
     -
     - all pass
     -
   * - CLEAR rounds that kept the peak of one, of 40
     - 34
     - 34
     - 35
   * - Register block test
     -
     - 4,474 checks pass at 16 lanes
     - 4,474 checks pass at 8 lanes

Sign-off's coverage check (``--only lock,design,bench,coverage,mutants``)
reached 100% of lines (662 of 662) and 99.5% of branches (370 of 372). The two
branches left are the saturation of DROPPED in ``sae_regs`` and one in
``sae_bank``, as in release 1.0.

Bad register blocks
-------------------

Each bad block is a patch in ``tests/cases/eco`` on top of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Outcome
   * - ``park_peak_no_max.patch``, PARK_PEAK loads the count at every edge
     - The ``park,parkpeak`` entry fails at the end of ``park``, where
       PARK_PEAK reads 0 after 64 was read. ``parkpeak`` alone fails when the
       count has fallen to 40 (reads 0x28, below 64).
   * - ``park_peak_clear_zero.patch``, CLEAR loads 0
     - The register block test fails when the CLEAR meets the falling count
       (40 where 41 is due). The bench passes, see below.

The same entry, the ``regs`` run and the register block test were also run by
hand on ten more copies, each with one fault in the new logic: the reset of
the peak lost, its reset value at 1, the CLEAR branch never taken, the compare
inverted, bit 6 of the read held at 0, bit 0 held at 1, bit 7 set, the read
decoded at index 9 or at index 0, and the revision at 0. The ``park,parkpeak``
entry and the register block test failed on every one of them.

Mutants
-------

Sign-off drew 30 mutants over all modules and 20 in control logic and caught
29 of 30 (one more was proved equivalent and replaced) and 18 of 20. None of
the draw fell in the new logic. The three survivors are those of release 1.0
(bit 13 of the expander's empty-lane zero, ``walk_active`` inverted in the
parking walk, and ``~flushed[s_bank]`` held at 1 in ``full_held``), and the
release 1.0 testbench notes (Testbench, section Mutants) give the reason why no
test can see each of them.

Misses
------

A CLEAR that loads 0 instead of the count differs from the right design only
when the CLEAR takes effect on the last edge of a count that falls at the next
edge. The bench cannot tell from the ports at which ``clk`` edge the CLEAR took
effect, and the interface leaves both outcomes of the sweep open, so the bench
passes on that design, also with the sweep taken three times over 20 offsets.
Only the register block test catches it.

The one cycle by which PARK_PEAK follows STATUS.parked is not seen at the ports
either, and the register block test does not check it. The read right after
FLUSH may come after the walk has ended. Where updates are sent out of order the
upper bound is loose (64 after the ``park`` run's reordered epochs), so there
the bench checks only that PARK_PEAK never falls and never goes below a count
read before it.
