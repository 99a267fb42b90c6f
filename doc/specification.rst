==========================
Bluetail-SAE specification
==========================

The scatter-add engine sits behind the scale-up link's receive layer, and the
accelerator places one per scale-up port, sixteen in all. Remote peers send
strided tile writes as 512-bit flits. An expander turns each flit into line
updates with lane masks, a scoreboard applies the updates of each staging line
in sequence order, and sixteen FP32 adder lanes (eight in the small build) read,
add and write the staging memory. Updates that arrive early wait in a 64-entry
parking buffer. The staging memory has two banks, so one can take the next tile
while the other drains to the NoC.

The block is one flat hard macro named ``sae`` on ASAP7, closed at 1.175 GHz
(851 ps). At 16 lanes it takes one line update per cycle for independent lines
and one update every three cycles for a single hot line, because a dependent
update takes its predecessor's result at the adder input three cycles later.

Everything seen at the pins is given in the Bluetail-SAE interface, and this
document does not repeat it. Numbers marked as estimates are plan figures, and
the run records replace them with measured results as they come in.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Port
     - Period
     - Use
   * - core
     - ``clk``
     - 851 ps in func
     - Everything except the register port's front end
   * - register port
     - ``reg_clk``
     - 5 ns in func
     - Register port front end, asynchronous to ``clk``
   * - shift
     - ``clk``, ``reg_clk``
     - 10 ns in shift
     - Scan shift on both clocks

There are two modes. In func ``scan_en`` is 0, and capture runs in func too. In
shift ``scan_en`` is held at 1 by case analysis. Setup uncertainty is 25 ps and
hold uncertainty 8 ps on every clock. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV on cells and 10% on the SRAMs. The
SRAMs have a typical view only, so every SRAM figure in this document is an
estimate.

The only paths between ``clk`` and ``reg_clk`` are the request and acknowledge
levels of the register port and the data they qualify. The levels cross
through two-flop synchronizers, and the data is stable for the whole time it is
sampled.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer (``sae_reset_sync``) in its own domain. The core
reset also goes through a third synchronizer on ``reg_clk``, which tells the
register port's front end that the core is in reset. These six flops are the
only ones with an asynchronous clear. The kit's scan flops have none,
so every other control flop takes a synchronous reset from the synchronized
reset, and the datapath takes no reset at all.

Each reset must be held for at least 8 cycles of its own clock. The synchronizer
asserts at once and the next edge clears every control flop, so the core needs
far less than 8 cycles. The register port reset has the longer job. Its request
level drops at once, the core lowers its acknowledge within three ``clk``
cycles, and the acknowledge crosses back in two to three ``reg_clk`` cycles, so
after 8 the handshake is idle on both sides.

A core reset is shorter than that round trip, so the front end keeps an
interrupted access itself. It holds the request level up and ignores the
core's acknowledge while its copy of the core reset is asserted. That copy and
the acknowledge pass through two flops each, so the first acknowledge taken
after a core reset was sampled at a ``reg_clk`` edge at which ``rst_n`` was
already high. The core cleared its acknowledge at its first ``clk`` edge in
reset and raises it again only for the access that it performs after its
release, so ``cfg_ack`` rises once, for that access. Take a write whose
acknowledge has reached the first synchronizer flop when ``rst_n`` falls. The
reset clears the register, the front end ignores the stale acknowledge, and the
core writes the register again after its release. This needs only a reset that
lasts past the core's first edge in it, so 8 ``clk`` cycles stay the minimum.
Since the copy asserts at once, ``cfg_ack`` cannot rise at a ``reg_clk`` edge
after ``rst_n`` has fallen. What each reset does at the ports is specified in
the interface.

The core ignores the register port's request level until it has seen the
port's synchronized reset released. After power-up the request flop is
unknown until the register port has had a clock edge in reset, and the core
can leave its own reset before that, so it could otherwise start an access on
an unknown request.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``sae_ingress``
     - Input register, 8-entry flit FIFO in flops, credit grant and return,
       overrun detection and halt
   * - ``sae_expander``
     - Head decode, line walk, bank acceptance, element crossbar and BF16
       widening, one line update per cycle
   * - ``sae_scoreboard``
     - Expected sequence tables (2 banks x 128 lines x 6 bits), due test,
       hazard check, the stall register, park and wake, flush walk
   * - ``sae_parking``
     - 64 entries. Data in two fakeram7_64x256, tags in one fakeram7_64x28,
       bank, line and sequence match in flops
   * - ``sae_issue``
     - Source select (replay before new), the broadcast register R, the control
       pipe from M to P2, forwarding select, write controls, and at 8 lanes the
       half of each beat
   * - ``sae_lane`` (x LANES)
     - One FP32 element through M, A1, A2, A3, W, P1 and P2
   * - ``sae_bank`` (x 2)
     - Eight fakeregfile_128x64, ZERO flags, read arbitration, bank state, flit
       count and per-epoch counts
   * - ``sae_drain``
     - Drain sequencer, skid buffer and output register, drain address,
       completion record
   * - ``sae_regs``
     - Register port front end on ``reg_clk``, the handshake crossing, the
       register map in the core domain, and from revision 1 the parking peak
   * - ``sae_icg``, ``sae_sync``, ``sae_reset_sync``, ``sae_ram_*``
     - Wrappers for the clock gate, synchronizer, reset synchronizer and each
       SRAM kind

The signals between units are listed in the unit boundaries document.

Flits and lines
===============

A bank holds one tile of 32 rows by 64 FP32 columns in 128 lines of 16
elements. The flit fields, the opcodes and the line walk are defined in the
interface. Inside the block a line update is one bank bit, a 7-bit line, the
6-bit sequence number, a store bit, a 16-bit lane mask and 512 bits of FP32
lane data. BF16 elements are widened in X2, so everything after the expander
is FP32.

Macro k of a bank holds lanes 2k (bits 31:0) and 2k+1 (bits 63:32) of every
line, with a write mask per bit. The staging macros are 1R1W, and a read and a
write of one address at one edge return X.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I0
     - Input register, FIFO write
   * - X1
     - FIFO head, header decode, line walk, bank acceptance checks
   * - X2
     - Crossbar and BF16 widening. Expected-number lookup, bypassed from the
       updates in S and R
   * - S
     - Issue, park or discard. Replay select. The stall for the next cycle is
       computed here
   * - R
     - Broadcast register of line, bank, opcode, ZERO and data. The staging read
       address goes to the eight macros of the bank, and the read happens at
       the edge that ends R
   * - M
     - Read data settles and is registered in each lane
   * - A1
     - Operand select (+0, forwarded value or read data), exponent compare and
       alignment
   * - A2
     - Significand add and leading-zero count
   * - A3
     - Normalize, round to nearest even, special values
   * - W
     - Staging write at the edge that ends W. The W register is also the first
       forwarding source
   * - P1, P2
     - The W result held one and two more cycles, for forwarding only

The adder loop is A1 to A3. A dependent update to the same line enters R three
cycles after its predecessor and takes the predecessor's W register at its A1
input, so the add, its rounding and the forwarding select share three cycles
however the rest is pipelined.

The registered stall
--------------------

The stall is one register, set by a same-line hazard or by a full parking
buffer. It holds every register from the FIFO read to S, blocks the issue from
S into R in every lane (the broadcast load and the staging read request) and
blocks the park write, so S sends a bubble into R. The stages from R to W keep
moving on their own valid bits. That is how a hazard clears, because the
distance between the two updates grows by one each stalled cycle. For the same
reason the staging read enable is the valid bit of R and the parking read
enable comes from the replay scheduler alone, never from the stall.

Because the stall is a register, its next value is computed from the update
that will be in S in the next cycle (the held one while stalled, else the one
in X2), compared with those that will be in R and M. The stream L, L, M shows
why. Below, t is the cycle in which the first L is in R.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - Cycle
     - X2
     - S
     - R
     - M
     - Stall for the next cycle
   * - t-1
     - L
     - L
     -
     -
     - 1, the next S (L) meets the next R (L)
   * - t
     - M
     - L held
     - L
     -
     - 1, the next S (L) meets the next M (L)
   * - t+1
     - M
     - L held
     - bubble
     - L
     - 0
   * - t+2
     - M
     - L issues
     - bubble
     - bubble
     -
   * - t+3
     -
     - M
     - L
     -
     - Three cycles after the first L

A check on X2 alone would have compared M in cycle t, found nothing and let
the second L into R at t+2. It would read the line before the first L writes
it, and its write would then overwrite the first add.

Forwarding
----------

Let update U enter R in cycle t and a later update V to the same bank and line
enter R in cycle t+d.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - d
     - V's operand
     - Why
   * - 1, 2
     - Not allowed
     - The hazard stall holds V
   * - 3
     - U's W register
     - U is in W when V is in A1
   * - 4
     - U's P1 register
     - U has been written, but V read before the write
   * - 5
     - U's P2 register
     - V's read and U's write fall on one edge, and the macro returns X
   * - 6 or more
     - SRAM read data
     - U's write is visible to V's read

Distance 5 is the case that is easy to miss. The write of U happens at the edge
that ends its W cycle, t+5, and the read of V at the edge that ends its R
cycle, which is the same edge.

The A1 operand select tries W, then P1, then P2, then the read data. Only one
of them can hold the same line, because updates to one line enter R at least
three cycles apart.

Eight lanes
-----------

With ``LANES`` = 8 each line update goes through the lanes in two beats, the
lower half of the line (lanes 0 to 7) first and the upper half (8 to 15) in the
next cycle. R holds the update for both beats, and every stage from R to P1
carries a bit that says which half its beat is. Lane j works on element j in
the lower beat and on element j+8 in the upper one, with the mask bit and the
read data of that element. Both beats read the whole line, W writes only the
half of its beat, and the results of the eight lanes go to both halves of the
write data.

The scoreboard sets the stall in the cycle after every issue and every replay,
so nothing leaves S while the second beat is in R. Independent lines therefore
enter R one every two cycles. The stall also holds the front for that cycle,
so a flit sent two idle cycles behind a flit to the same line enters R four
cycles after it rather than three.

The hazard check is the same as at 16 lanes, counted in beats. A dependent
update enters R at least three cycles after its predecessor, and each of its
beats follows the beat of the same half by the same distance, so the
forwarding table above holds for each half. The hot line stays at one update
every three cycles. Here U and V update the same line at distance 3.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Cycle
     - R
     - A1
     - W
     - Operand in A1
   * - t
     - U lower
     -
     -
     -
   * - t+1
     - U upper
     -
     -
     -
   * - t+2
     -
     - U lower
     -
     -
   * - t+3
     - V lower
     - U upper
     -
     -
   * - t+4
     - V upper
     -
     -
     -
   * - t+5
     -
     - V lower
     - U lower
     - U lower from W
   * - t+6
     -
     - V upper
     - U upper
     - U upper from W

The forwarding compare includes the half, because the other half of the
predecessor is always one stage off. At distance 4 the lower beat of V is in M
while the upper beat of U is in A3, and only U's lower beat, in W, may match.
At distance 6 the lower beat of V reads at the edge at which U's upper beat is
written, so the macros of the upper half return X. The lower beat never
selects that half.

The second beat keeps ``r_zero`` of the first, so a line that reads as zero is
not read in either beat, and each beat writes all lanes of its half. The banks
count every update twice in flight, once for each W beat, and a discard takes
away both counts.

Parking and replay
------------------

An update whose sequence number is not due parks. When an update issues, its
line's expected number advances, and the parked entry with the next number, if
there is one, is woken by the flop match. Let the predecessor be in R in cycle
t. The wake compares the update in R with the match flops (bank, line and the
number plus one) in cycle t, and the matched entry's valid bit clears at the
end of t. The parking macros are read in t+1, the entry is offered to the issue
in t+2 straight from the macro outputs, and it is in R in t+3. It therefore
takes the W forward like any dependent update, and a chain of parked updates to
one line replays at one update every three cycles.

A wake is treated as a same-line hazard, because the woken entry always depends
on the update that has just issued. The stall is set for t+1, so nothing parks
into the single-port parking macros during the read, and for t+2, the replay's
issue slot, so no new update is lost. The full-buffer stall is set only when
the update that will enter S must park and the buffer will be full. It does not
stop replay, and each replay frees an entry. A wake in the same cycle is left
out of the count, since it stalls the front anyway.

The due decision held in S
--------------------------

An update held in S re-evaluates its due or park decision in every held cycle.
It becomes due when the update entering R in that cycle has the same bank and
line and the number one below its own. While S is held, only a replay can enter
R, so the check is made against the replay. The hazard and full-buffer stalls
use the refreshed decision. Without it, an update can park on a decision that
went stale while it was held and then never be woken.

Take a line L whose update L#1 has already parked, followed on the link by L#0,
K#0 and L#2, one a cycle (K is another line). Here t is the cycle in which L#0
is in R.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Cycle
     - S
     - R
     - Event
   * - t-1
     - L#0 issues
     -
     -
   * - t
     - K#0 issues
     - L#0
     - The wake finds L#1. L#2 is looked up in X2 against the expected number
       1, bypassed from R, and its first decision is to park
   * - t+1
     - L#2 held
     - K#0
     - Parking read of L#1, so the front holds
   * - t+2
     - L#2 held
     -
     - L#1 takes the issue slot with number 1, so L#2 becomes due
   * - t+3
     - L#2 held
     - L#1
     - L#2 waits as a same-line hazard
   * - t+4
     - L#2 held
     -
     - L#1 is in M
   * - t+5
     - L#2 issues
     -
     -
   * - t+6
     -
     - L#2
     - Three cycles after L#1

Had L#2 kept its first decision, the stall would have dropped in t+3 and L#2
would have parked at the end of that cycle. The wake made while L#1 is in R,
also in t+3, sees only the entries parked before it, so it would have missed
L#2 and nothing would ever wake it.

ZERO flags
----------

Each bank keeps one ZERO flag per line, 256 flops in all. A set flag means the
line reads as +0 in all 16 lanes, whatever the SRAM holds. Flags are set by a
core reset and by the drain's read of the line, and cleared when an update to
the line enters R. We need them for three reasons. A reset leaves the SRAMs
with arbitrary contents, and clearing 256 lines through the write port would
take 128 cycles per bank. With the flags, the drain never writes, so it uses
only the read port. And a new epoch can start on a bank while its drain is
still running, because the new epoch's first update of each line sees +0 no
matter how far the drain has got.

An update whose line has ZERO set does not read the SRAM. Its operand is +0 in
every lane, and it writes all 16 lanes, masked lanes with the result of the
operation on +0 and the others with +0. An update whose flag is clear reads
the SRAM (or takes a forward) and writes only its masked lanes.

The flag is read in S for the update that issues, carried in R as ``r_zero``,
and cleared at the edge that ends R. It needs no bypass. The previous update of
the same line was in R at least two cycles before the one in S issues, so its
clear has already landed. A replay always finds the flag clear, because its
predecessor cleared it three cycles earlier.

Banks, drain and completion
===========================

A bank goes through ACCUM, CLOSING and DRAINING as the interface describes. It
closes when its epoch has FLITS flits and no update of it is in flight (X2
onward, parked, or R to W). At the close it clears its expected table, and it
keeps its flushed mark and discard count for the record. Its flit count
restarts when its drain starts, and that is also when the drain takes the
record's counts and the drain base for the bank.

A flit waits at the FIFO head while its bank has counted every flit of the
epoch it is taking. That holds from the F-th flit of an epoch until the drain
of that epoch starts, so it covers a flit for a closing bank. It also covers a
bank that has counted all flits of its next epoch while it still drains, and
the first flit of its third epoch then waits until the next epoch's drain
starts.

The drain reads one bank at a time, lines 0 to 127, whenever the bank's read
port is free and fewer than four beats are held between the read and the port.
It sets each line's ZERO flag at its read, registers the data with the flag
applied, and passes the beat through a two-entry skid buffer to the output
register. Every beat carries its bank, its line and the drain base, so
``drain_addr`` comes straight from the output register with no select behind
it.

Drain overlap
-------------

Two overlaps keep back-to-back epochs close to the full line rate. The first
lets a bank take its next epoch while it drains. Flits of the bank's next epoch
may follow the last flit of the current one at once, because the engine tells
the epochs apart by the flit count. While the bank drains, each line update of
the next epoch waits at the expander only until the drain has read its line.
The two can never meet in the SRAM, since such an update reaches R at least
three cycles after the read, finds its ZERO flag set and does not read at all.

The second lets the drain of the other bank start while the last beats are still
on their way. A bank leaves DRAINING as soon as its last line is read, and the
drain can start the other bank in the next cycle, which leaves one idle cycle at
the port between the two drains. The completion record waits in a pending slot
until the bank's last beat has been taken and the record register is free. One
record register serves both banks, so the last read of the next drain waits
while the previous record is in the pending slot, and a bank's own next drain
waits until its previous record has been taken. The first wait never comes into
play. A drain starts only when neither the slot nor the register holds a record
of its own bank, and with at most four beats held the previous drain's last beat
has been taken long before the next drain's last read, so a whole drain can go
out while the previous record is on offer and untaken. Records therefore leave
in the order of the drains, and the beats and records of one bank never overtake
each other. When both banks have closed and may start, the one that did not
drain last goes first.

Take epochs of 128 one-line flits each, alternating banks. Epoch e finishes
its flits at the start of epoch e+1, and its last write lands about 10 cycles
later, so the drain of e reads line k about 10+k cycles into epoch e+1. Epoch
e+2 uses the same bank but only reaches line k at 128+k cycles, so none of its
updates waits. If e+2 had to wait for the whole drain of e, about 140 cycles,
each epoch would take 140 cycles for 128 lines, which is 91% of the line rate
(estimate). With only the first overlap, the drain of one bank waited for its
record before it read the other, and each epoch took 135 cycles (94.8%). With
both, the workload run measures 99.2% of the lanes' peak line rate.

Read port arbitration
---------------------

The update in R reads its bank when it is valid and its ZERO flag is clear.
Otherwise the drain may read that bank. The update always wins and the drain
retries in the next cycle. Writes come only from W. Since the other bank takes
the new traffic during most of a drain, the drain usually has the port to
itself.

Rules settled by the models
===========================

Several points of the ordering and replay protocol were open when the pipeline
was first laid out. The two protocol models take them as below, and the RTL does
the same. The wake timing, the refreshed decision in S, the ZERO flag timing,
the forward priority, the flit wait and the choice between two closed banks,
given in the sections above, were settled the same way.

#. The expected table is written at the edge that ends R. X2 looks it up in
   every cycle, also while it is held, with a bypass from R, and from S when
   S issues in that cycle. The parking side needs no bypass, because a
   replay's issue slot is stalled, so X2 never moves into S in that cycle.
#. The hazard stall is set only for an update that will issue. An update that
   will park never waits for a hazard. The full-buffer stall is set when the
   update that will be in S must park and the count after this edge, with
   this cycle's park, equals 64.
#. The full-buffer stall never asserts while the sender keeps the global rule.
   The rule's count is never below the number of updates that are parked or
   found not due in X2 or S, and an update that must park into a full buffer
   would be the 65th of these, because a parked entry that turns due is freed
   by its wake in that same cycle. An uncounted update never parks. New
   updates reach S in link order, so when it is looked up in X2 its
   predecessor has issued, or issues from S just ahead of it, which the
   bypasses of rule 1 see. A counted update parks or waits only until its
   predecessor issues, and that happens within 208 cycles of the credit of the
   last flit that carries one of its predecessors. The credit leaves at least
   two cycles after that flit's last line update has left X1. From then on the
   predecessors still to issue, at most 63 by the 6-bit numbers, replay three
   cycles apart, and another line's wake holds an update in S for two cycles
   at 16 lanes and three at 8, with at most 68 of the two together, since the
   buffer has 64 entries and at most four updates are on their way to it.
   That gives at most 200 cycles at 16 lanes and 206 at 8. A chain that a
   flush walk cuts stays parked until the walk reaches it, possibly after its
   count has ended, but the buffer still cannot fill. Updates of a marked
   epoch are discarded instead of parked, and an epoch left unmarked has its
   flits waiting at the FIFO head, so j cycles after the flush at most 64 - j
   of the entries parked before it are left and fewer than j have parked
   since. The stall only guards against a broken rule. It then clears when a
   wake frees an entry, or ends in STATUS.stuck, from which FLUSH recovers.
#. The global rule counts only what the sender sees. An update whose
   predecessors (the updates of its line with lower numbers in the epoch)
   were all sent before it, none of them still counted, is not counted. Any
   other update counts from the cycle its flit is sent until the 208th cycle
   after the credit of the last flit that carries one of its predecessors.
#. STATUS.stuck means that the update in S must park, its epoch is not
   flushed, the buffer is full and no parked entry is due.
#. The drains of the two banks overlap only as far as the record allows. A
   bank's drain starts only after the record of its previous drain has been
   taken, and the last read of a drain waits while the previous record is in
   the pending slot, until the previous drain's last beat has been taken and
   the record register is free. Without the first wait the beats of a bank's
   next drain can reach the port before the record of its previous one.
#. A line's start value comes from its ZERO flag alone. The drain read and a
   core reset set the flag, the drain never writes, and no update or drain
   read ever sees a value that its own epoch did not write.
#. FLUSH marks the epoch that each bank is accumulating, which for a draining
   bank is its next epoch. The record's flushed bit says that its epoch was
   marked. A bank that has closed and waits for the drain port is not marked
   at all. Its next epoch has not begun, because its flits wait at the FIFO
   head, and marking it would discard the early updates of an epoch whose
   sender kept every rule.
#. The flush walk discards only the entries that were parked when FLUSH was
   written. A marked entry that is woken before the walk reaches it is
   replayed and is not counted as discarded.
#. The staging data of a flushed epoch is undefined, and only its record's
   counts and flags are meaningful. A line that lost an update to the flush
   keeps its due number, so in a long epoch an update numbered 64 later would
   match it and be applied.
#. Completion records of the two banks can leave out of epoch order, since
   bank 1 can close and drain epoch 1 before bank 0 has received the last
   update of epoch 0. The records of one bank stay in epoch order, and the bank
   field tells the epochs apart.
#. An overrun halts the ingress until a core reset. The flit that found the
   FIFO full is dropped, and so is every later flit, counted in no epoch and
   not in DROPPED, and with no credit returned. The flits already in the FIFO
   are finished and counted as usual, STATUS.overrun stays set, and the epoch
   that lost the flit does not close. Were the ingress to go on after the
   drop, the flits of epoch e+2, which may follow the last flit of epoch e at
   once, would be counted into the short epoch e.
#. A core reset drops the flits in the FIFO with the rest of the reset
   epoch's traffic. After the release the engine grants the full 8 credits.

The models found no fault in the design at their sizes, and every fault
variant stopped on the error expected.

What the models leave out
-------------------------

The models are small, so some of the design is checked only by the bench.

* Values in the models are counts of adds. Lane masks, stores, BF16 widening
  and the FP32 arithmetic do not change which operand A1 selects.
* The pipeline model has one bank, one epoch and no drain. The message model
  has no cycle timing, so the drain's use of the staging read port, the
  drain backpressure and the limit of four beats held are not in either. Nor
  is the claim that two closed banks drain in the order they closed, since
  the message model closes a bank and starts a drain in separate steps and
  cannot tell banks that close at one edge from banks that close in turn.
* The message model puts a flit straight into the FIFO and returns each
  credit at once. With the credit rule kept, a flit on the link acts as one
  at the FIFO tail and a credit on its way only delays the sender, but a flit
  on the link at a core reset is not modelled. Of each drain the model
  follows the reads and the last beat, not the beats before it.
* The sender that breaks the credit rule sends its first flit without a
  credit only while the FIFO is full, and its second only after the overrun.
  A flit without a credit that finds room, and more than one overrun, are
  not modelled.
* Sequence wrap is checked only in the pipeline model, because two flits per
  epoch never wrap modulo 4 in the message model.
* A bank's third epoch is reached only in the five-epoch run, which has one
  flit per epoch, so nothing parks while that epoch waits. The runs with
  FLUSH, core reset or overrun have three epochs, and no run has two of them.
* The pipeline's liveness properties are checked with five updates, and the
  six-update run checks safety and covers only.
* Eight lanes, the register port, its clock crossing and its reset are in
  neither model.
* Both models bound the number of updates ahead of their due number, in-order
  updates in the FIFO included, and the message model returns each credit at
  once. So neither sends the in-order traffic that the global rule leaves
  uncounted, nor checks the end of the count at 208 cycles after a credit,
  which rests on the derivation under rule 3.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget
   * - Ingress link and credits
     - 340 ps input and output delay. About 460 ps remain inside once setup
       uncertainty and setup are counted, and the clock insertion delay with
       its OCV takes more of it on outputs, so every port is registered at
       the pin
   * - Drain and completion outputs
     - 425 ps output delay, registered at the pin
   * - ``drain_ready``, ``cpl_ready``
     - 851 - 425 - 25 - setup, about 370 ps from pin to the hold enables
   * - Register port
     - 2 ns on ``reg_clk``
   * - Scan ports
     - 2 ns on the 10 ns shift clock
   * - SRAM read
     - 240 ps clock to output (218 ps in the typical view plus 10%), estimate

The ready inputs cannot be registered. Under valid/ready the output register
must know at the same edge whether its word was taken, or it would load the
next line before knowing and lose or repeat one. Each ready therefore drives
the hold of its output register and skid buffer directly. The drain's output
register and its two skid entries are built behind clock gates of 64 bits, so
``drain_ready`` reaches 27 gate enables and a few control flops rather than
some 1,600 flops. ``cpl_ready`` reaches control flops only, because the record
register loads only while ``cpl_valid`` is low.

With the read in A1, the 240 ps clock to output plus operand select, exponent
difference and alignment come to 770 to 860 ps against 851, so the read data
gets its own stage, M.

Risks
=====

The stall enable and the broadcast are the nets we expect to close last. The
stall register is in the scoreboard in the west zone, and it gates the front of
the pipe and the issue enable of the R registers in every lane. The broadcast
register's line index, bank and opcode fan out to all lanes and to all sixteen
staging macros. At 66% with nineteen macros placed, both cross the block, and
both must close in one cycle with no timing exception. The flow may clone
either register by location, and the timing reports cover every copy. Sign-off
must report the worst slack on both. The first sign-off run (r1) did not, so
no figure is given here yet.

The adder loop is the other tight path, since the add, the rounding and the
forwarding select must fit in three cycles with no slack to borrow from the
rest of the pipe.

Sizing
======

``LANES`` is 16, and the RTL is built, laid out and signed off at that size.
The planned size at 16 lanes, the top of the range, is about 73,000 placed
cells (59,500 synthesized) plus the 19 macros. That is what the design came to
in its first layouts, and it replaces the first estimate of 82,000 placed
cells below, which counted more flops and logic outside the lanes than were
built. The size limit of sign-off is a ceiling at twice the planned size,
because synthesis settings alone can move the count by about half.

The RTL also builds at the bottom of the range, ``LANES`` = 8, where every line
takes two beats through the lanes (Pipeline, section Eight lanes). No other
value is accepted. Counts between 8 and 16 would need beats of unequal width,
so they are not built, and any of them stops elaboration at a missing module
named ``sae_lanes_must_be_8_or_16``. The synthesis, the simulator and the
equivalence reference all stop there. The ID register reports the lane count.

.. list-table:: Built size and rates by lane count
   :header-rows: 1
   :widths: 10 16 12 12 18 18 14

   * - ``LANES``
     - Synthesized cells
     - Flops
     - Clock gates
     - Cell and macro area
     - Independent lines
     - Hot line
   * - 16
     - 59,505
     - 17,489
     - 567
     - 17,107 um2
     - one per cycle
     - one update in 3 cycles
   * - 8
     - 47,508
     - 15,120
     - 511
     - 15,511 um2
     - one in 2 cycles
     - one update in 3 cycles

Eight lanes take away 11,997 cells (20%) and 2,369 flops, about 1,500 cells
per lane, rather than the third of the logic first estimated.
The rest of the block still moves 512-bit lines. The FIFO, the expander's
crossbar, S, the R data register, the parking macros and the drain keep their
width, and the expected tables and ZERO flags do not depend on the lanes. The
8-lane counts come from synthesis alone. No layout has been made at 8 lanes,
and the floorplan below, with a lane pair in each macro column, assumes 16.

At 16 lanes the 8-lane logic sits in generate branches that are not built, and
the synthesized netlist of the commit that added them (fe47e29) is byte for
byte the one of the RTL at the freeze. The equivalence check also proves that
commit's RTL equal to the netlist of the freeze commit (Tools, section
Equivalence with the frozen RTL). The register port's hold through a core
reset and the overrun halt came after it and change the 16-lane design on
purpose. With them, synthesis gives 59,177 cells and 17,490 flops at 16 lanes
(run r5).

.. list-table:: First estimate at 16 lanes
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - Flops
     - About 15,500
   * - of which FIFO (8 x 535 bits)
     - 4,300
   * - of which sequence tables (2 x 128 x 6)
     - 1,540
   * - of which lanes
     - 4,800
   * - Other cells
     - About 66,000
   * - Cell area after scan
     - 10,500 to 11,500 um2
   * - Macro area
     - 7,694 um2

The macro area is 16 x 280.9 um2 for the staging macros, 2 x 1,556 um2 for the
parking data and 87.8 um2 for the tags. The remaining flops are in the
expander, issue, parking match, drain and registers.

Results of the first layout
---------------------------

The first layout of the full-size RTL went through the whole flow to GDS and
was signed off as a saved snapshot in run r1, in both modes at SS, TT and FF.
Timing closed at every corner. The static IR drop is more than three times the
limit and is open, and the electrical check found ports with no buffer between
the pin and the logic. The run record (r1, first full sign-off of the routed
block) lists every item that failed.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Plan or limit
     - r1
   * - Synthesized cells
     -
     - 59,052
   * - Placed cells, without taps and fill
     - About 82,000 (estimate)
     - 71,616
   * - Cell area
     - 10,500 to 11,500 um2 (estimate)
     - 12,143 um2
   * - Core
     - 204 x 136 um (estimate)
     - 205.0 x 136.6 um
   * - Utilization
     - 66% at the floorplan
     - 71.5% placed
   * - Setup slack, SS, func
     - 0 or more
     - +20.4 ps
   * - Hold slack, FF, func
     - 0 or more
     - +9.3 ps
   * - Power, sustained workload at TT
     -
     - 206.9 mW
   * - Static IR drop
     - 3% per rail
     - 9.2%, open

Floorplan
=========

The outline is a rectangle of about 3:2 at a starting utilization of 66%, fixed
at RTL freeze. With the lower cell estimate, cells and macros come to about
18,200 um2, so the core is about 27,600 um2. At 3:2 that gives 204 x 136 um as
the first cut (27,744 um2). The frozen netlist came to 18,563 um2 of cells (at
the size of their scan twins) and macros, and 66% of that in a 3:2 core gave
507 rows by 3,804 sites, a core of 205.4 x 136.9 um and a die of 207.6 x
139.1 um (28,863 um2). The layout settings hold those rows and sites, so a
later netlist runs in the same outline and only its utilization moves. The
cells added in placement and repair then raise the utilization, as the results
above show.

Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Zone
     - Contents
   * - West, x 0 to 90 um
     - Ingress register and FIFO along the west pins, expander, scoreboard and
       issue. The two parking data macros sit on the south edge, both mirrored
       (MY) so that their pin edges face east (33.25 + 10 + 33.25 = 76.5 um).
       The first faces a 10 um channel that opens to the north, and the second
       faces the rows before the first bank, where the issue's data register
       takes its read data. The tag macro sits next to the scoreboard
   * - North of the west zone
     - Register block, scan and clock pins
   * - East, x 90 to 204 um
     - Bank 0 as a row of eight macros along the north edge, bank 1 along the
       south edge, at a pitch of about 14.3 um. Lane pair k sits in the column
       between macro k of each bank. The drain register and completion logic
       sit at the east edge of the middle band

.. figure:: ../runs/sae_units.png
   :width: 640px
   :alt: Placed cells of sae coloured by unit

   The placed design, each cell in the colour of its unit and each SRAM macro in a light tint
   of its unit's colour (``make unit-picture``). Flits enter at the ingress on the west edge,
   pass through the expander, scoreboard and issue to the lanes between the two bank rows, and
   leave through the drain on the east edge.

The staging macros are 8.36 x 33.6 um. Eight at a pitch of 14.25 um fill the
114 um of the east zone and leave 5.9 um beside each macro. The middle band
between the rows is 136 - 2 x 33.6 = 68.8 um high, so a lane in its middle is
within 35 um of both its macros.

Every macro has its pins on its left edge (M4). Each pin edge faces a channel
of at least 5 um, which also takes the hold buffers on the macro inputs.
Macros are placed on the manufacturing grid by a script that finds them by
query, and the channels carry soft blockages.

The parking data macros' 1,040 signal wires leave the rows in front of their
pins and turn east just above the macros, towards the scoreboard's data
register and the issue. Over a macro only M5 to M7 are free, so a wire that
crosses one runs on M6 alone. The placer is kept out of the 6 um of rows along
the top of both macros (a soft blockage from the channel to 6 um past the
second macro's pin edge), so that those wires fan out there. With both
macros facing east and this band, global routing overflows by 55 tracks instead
of 163, and no longer at the parking macros (run record "gr-overflow").

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 20 40 14 26

   * - Edge
     - Ports
     - Pins
     - Length used
   * - West
     - Ingress link and credit
     - 537
     - 103 of 136 um
   * - East
     - Drain and completion
     - 620
     - 119 of 136 um
   * - North
     - Register port (75), scan (33), clocks and resets (4)
     - 112
     - 22 of 204 um

The last column assumes one pin layer at every fourth track of 48 nm, which
shows that even the east edge has room to spare. There are 1,269 signal pins in
all. The scan ports exist in the RTL, with the outputs tied low, and the flow
wires them.

Clocking
========

The core tree is built for low skew at the port registers, so that the port
budgets hold at every pin. The SRAM clock pins join the register tree rather
than a tree of their own. Clock gates are the kit's ICG cells behind
``sae_icg``, one per group of up to 64 flops that share a load enable (FIFO
entries, lane stage registers, parking and issue data, drain data), placed
with their flops, so that the enable path is timed against a clock arrival
close to the flops'. Control flops are not gated. The test enable of every gate
is ``scan_en``.

Port registers
--------------

A port register is a flop whose data pin an input port reaches, or which
launches a path to an output port. Every port but the two readies is
registered at the pin, so these are the ingress, drain and completion
registers on ``clk`` (1,173 flops) and the register port's on ``reg_clk``
(73). We aim to clock every port register within 30 ps of the mean arrival of
the port registers of its clock, at SS and at FF. Three figures are quoted
around this aim, and they count different things.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Figure
     - What it counts
     - Limit
   * - Port register spread (``check-clock``)
     - The latest rising arrival at each port register's clock pin,
       propagated through the routed tree with the final parasitics and the
       constraints' 5% late derate, at SS and at FF, against the mean of the
       port registers of the same clock. The aim is written in this figure
     - 30 ps
   * - Port skew (sign-off)
     - The registers on port paths at each corner, with each arrival taken
       midway between early and late under the 5% OCV derate, against the
       mean arrival of all the registers of the clock, which is where the
       port budgets count from
     - sign-off's own
   * - Clock gate lead (``check-clock``)
     - How far ahead of the port registers' mean the clock gates on port
       paths are clocked, counted as the spread
     - recorded

The 27 clock gates of the drain's output register and skid buffer take
``drain_ready`` on their enables, so that port reaches them too. A gate is
clocked ahead of its flops by its own delay and the branch behind it, up to
69 ps ahead of the port registers' mean at SS and 40 ps at FF in the layout of
the run record "gr-overflow". The ``drain_ready`` paths are timed against that
earlier edge, so they have about 300 ps rather than the 370 ps of the budget
table. The gates are not held to the aim, because a gate clocked at the mean
would clock its 64 output flops late by the same amount, and ``drain_data``
would pay for it. Counted with the gates, as ``check-clock`` did up to the r3
layout, the spread read 73 ps. The port registers alone lie within 15 ps of
their mean at SS and 8 ps at FF, and sign-off reads 14 ps of port skew at SS
and 8 ps at FF on the same layout (21 ps on r3), within its limit of 5% of the
period.

Power grid
==========

The grid uses M1 and M2 rails, straps on M5 and M6, and a mesh on M8 and M9.
The block's supply pins are on M9. The macros' supply pins are M4 stripes, which
the M5 straps cross. Static IR drop must stay within the specification's 3%
per rail at the sustained workload's power, counting 2.5 mW per SRAM macro
(47.5 mW for the nineteen). Signals use M1 to M7.

The macros draw most of the power (161 of about 207 mW at TT), so the grid is
built around their supply bars. M7 and M9 straps stand four to a bank pitch with
the two nets alternating, every M9 strap lies over an M7 strap, M8 lies over every
M6 strap, and every M6 to M7 crossing has a full via stack up to a block pin. The
block has 29 VDD and 28 VSS pins on M9. The parking tag macro is only 6 um tall,
so it has its own grid of four M6 straps per net. The first grid dropped 9.2% at
that macro in r1, because its current ran along a single M6 strap. The grid as
built drops 1.0% on VDD and 1.2% on VSS (run record "ir-grid").

Scan
====

The design is full scan with 16 chains. Flops are swapped to the kit's scan
flops (SDFH) after the floorplan and stitched by location after the first
global placement. No chain mixes ``clk`` and ``reg_clk``, and no chain ends on
the first stage of a synchronizer. The six reset synchronizer flops stay off
the chains, because the kit has no scan flop with an asynchronous clear. At
about 15,500 flops a chain holds roughly 1,000 flops (estimate), about 10 us
per load at the 100 MHz shift clock. ``scan_en`` gets a buffer tree of its own.

Revision 1
==========

Revision 1 of the interface adds the PARK_PEAK register at 0x20 and sets
ID[15:8] to 1. It is built as an ECO on the routed layout of release 1.0, so
the outline, the pins, the placement of every 1.0 cell and the clock tree stay
as signed off, and the 1.0 sources still build the 1.0 layout unchanged. The
change to the sources is a patch that the build applies to a copy.

The peak is a 7-bit register in ``sae_regs`` beside the sticky bits. Its next
value is the parking count when CLEAR takes effect, else the larger of the
count and itself, and a core reset clears it. The count is the
``parked_count`` register of ``sae_parking``, the same value that STATUS.parked
reads, so the peak lags STATUS.parked by one cycle and needs no other timing.
The compare and the select are a short path between two registers, and the
peak reaches the read data through the existing read select,
which now also decodes index 8 (0x20). ID[8] is set by the same decode for
index 0. Under a core reset, CLEAR and FLUSH the register behaves as the
interface states (Parking peak).

The seven new flops are scan flops. They are spliced into chain 11 between two
``clk`` flops of ``sae_regs`` (``core_rdata`` bits 4 and 27), which share a
clock leaf with them and lie away from the chain's ends, so that chain grows
from 1,158 to 1,165 flops and every other chain keeps its length. Nothing
else in the pipeline changes, so the throughput, the hot line and the risk
paths are those of release 1.0 apart from the timing that the new cells' loads
add to the nets they tap.

The patched testbench checks revision 1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - Every run
     - ID reads 0x5AE10110, or 0x5AE10108 at 8 lanes, at the start
   * - ``+test=park,parkpeak``
     - PARK_PEAK is 0 after the core reset and in the first access after it,
       follows the buffer in steps up to 64 entries, holds while the count
       falls, restarts at the count on CLEAR (40, not 0 and not 64), is 0
       after a CLEAR with nothing parked and keeps its value through a FLUSH.
       A sweep of 40 rounds moves the CLEAR across a one-entry peak. Every
       read is held between the bounds of the interface (Parking peak)
   * - ``make eco-regs``
     - The register block alone at 16 and 8 lanes, with ``parked_count`` and
       CLEAR driven directly and the peak checked at every ``clk`` edge. A
       sweep over 48 offsets puts the CLEAR on the edge of a new peak
   * - ``make eco-bench eco-bench-lanes8``
     - The whole patched bench at both lane counts, with the random-start
       reset runs at 16 lanes

The ECO has its own sign-off configuration with the same locked limits. Its
``[frozen]`` table holds the ports, pins, pin order, outline and placement of
the 1.0 layout, and its clock tree except for the seven new flops, and its
goals bound the cells added, removed and moved and the nets routed again by the
estimate in the ECO's run record.

Compact derivative (release 2.0)
================================

Release 2.0 is the compact derivative ``sae_compact``. It lays out the
revision 1 design of release 1.1.1 again, in a die of at most 26,560 um2 (the
derivative's die limit), about 3:2, and with no global-route overflow. The chip
places the engine sixteen times, and every square micron saved here is saved
sixteen times. The derivative is a new layout and not an ECO. It takes the
revision 1 sources and bench as make builds them for release 1.1.1, with no
RTL change. The function, ports, clocks, modes and port budgets are those of
release 1.1.1.

Outline
-------

Rows are 0.270 um high and sites 0.054 um wide, and the core stands 1.08 um
inside the die on each side. A die of exactly 3:2 at the limit would be
199.6 x 133.1 um. Its core would be 130.9 um high, which rounds down to 484
rows (130.68 um, a die 132.84 um high). At that height the die may be up to
199.94 um wide, so the core takes 3,662 whole sites (197.748 um), and one more
site would pass the limit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Rows and sites
     - 507 x 3,804
     - 484 x 3,662
   * - Core
     - 205.416 x 136.89 um (28,119 um2)
     - 197.748 x 130.68 um (25,842 um2)
   * - Die
     - 207.576 x 139.05 um (28,863 um2)
     - 199.908 x 132.84 um (26,556 um2)
   * - Die aspect
     - 1.49
     - 1.505

Area budget
-----------

The budget starts from release 1.0's synthesis, its floorplan log and its
final stage report. Synthesized cells are counted at the area of their scan
twins, since the flops are swapped after the floorplan (every DFFHQNx1 to x3
at the SDFH cell of the same drive and Vt). The revision 1 netlist has 59,352
cells with the macros, against 59,196 in release 1.0, and comes to 10,868.0 um2
at scan size by the kit's LEF, against 10,854.4 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0
     - Release 2.0
   * - Synthesized cells at scan size
     - 10,854.4 um2
     - 10,868.0 um2
   * - Macros (16 fakeregfile_128x64, 2 fakeram7_64x256, 1 fakeram7_64x28)
     - 7,694.3 um2
     - 7,694.3 um2
   * - Tap cells
     - 177.9 um2 (6,101)
     - about 170 um2 (fewer rows)
   * - At the floorplan
     - 18,727 um2, 66.6%
     - 18,732 um2, 72.5%
   * - Added after synthesis
     - 1,326 um2
     - 1,000 um2 at most
   * - Routed
     - 20,053 um2, 71.3%
     - 19,732 um2 at most, 76.4% (estimate)

Every percentage counts the tap cells with the cells and macros, against the
core (release 1.0 reads 66.0% at the floorplan without them). The cells added
after synthesis in release 1.0 are these, as its final report counts them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells added in release 1.0
     - Count
     - Area
     - Share
   * - Timing repair buffers
     - 9,798
     - 880.7 um2
     - 66%
   * - Clock buffers
     - 923
     - 164.4 um2
     - 12%
   * - Timing repair inverters
     - 2,805
     - 164.2 um2
     - 12%
   * - Tie cells
     - 16
     - 0.7 um2
     - under 1%
   * - Growth of the synthesized cells in the layout (the rest)
     -
     - 116.5 um2
     - 9%

The repair buffers hold the port buffers (596 input and 662 output BUFx3) and
about 7,300 hold buffers. Hold repair put in 48 at placement, 256 and 5,454
after the clock tree, 29 and 1,326 at global route and 215 in the routed ECO
stage, so hold buffers are the largest share. If nothing of it is recovered,
the derivative ends at 20,059 um2, 77.6% routed. We hold the added cells to
1,000 um2 at most, which ends the derivative at 76.4% routed or less. Hold on
the macro inputs rests on the SRAMs' typical-only view, so the added-cell
figures are estimates. The run record of the derivative gives the breakdown as
measured, before and after.

Floorplan of the derivative
---------------------------

The data flow of release 1.0 stays, and so do its zones.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Zone
     - Contents
   * - West, x 0 to about 90.6 um
     - Ingress, FIFO, expander, scoreboard and issue. The two parking data
       macros sit on the south edge, both mirrored (MY) so that their pin
       edges face east, with the 10 um parking channel and the 6 um mouth band
       above them as in release 1.0. The tag macro sits above the first,
       mirrored. The parking match, the tag compare and the stall logic are
       placed next to the tag macro
   * - East, eight bank pitches from the core's east edge
     - Bank 0 along the north edge and bank 1 along the south edge, lane pair
       k between macro k of each bank, drain and completion at the east edge
       of the middle band

The bank pitch is the macro's width and the least bank channel (8.36 + 5.0 um),
rounded up to the 0.432 um macro grid, which gives 13.392 um. The script finds
the macros and the core by query and takes the east zone as eight such pitches
from the core's east edge (107.1 um), and the west zone keeps what remains
(90.6 um). The parking macros, their channel and the mouth band take 82.5 um
of it. In release 1.0 the west zone was set at 90 um and the banks were spread
over the rest at 14.256 um, which left 5.9 um channels. The middle band
between the banks shrinks from 69.7 to 63.5 um.

The channel and the mouth band are kept because the parking data wires fan out
through them (run record "gr-overflow"). In release 1.0 the parking match, tag
compare and stall logic ended at the top centre of the core, far from the tag
macro, and the derivative places them in a region in front of the tag macro's
pins. The 512-bit data registers stay where the mouth band steers them.
The lower core also shrinks the crossbar's cut above the macros and the mouth
band from 84.1 to 77.9 um (7.4%), and the grid gives those tracks back, as the
next section describes.

Every pin keeps its edge and its order on that edge, and the pins are spread
over the shorter spans. Pins alternate between the two layers of their edge.

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - Edge
     - Ports and span
     - Release 1.0
     - Release 2.0
     - Pitch on a layer
   * - West
     - Ingress link and credit (537), above the tag macro, M4 and M6
     - 79.1 um
     - 72.9 um
     - 0.27 um
   * - East
     - Drain and completion (620), between the banks, M4 and M6
     - 65.7 um
     - 59.5 um
     - 0.19 um
   * - North
     - Register port, scan, clocks and resets (112), M5 and M7
     - 201.4 um
     - 193.7 um
     - 3.5 um

On the east edge a pin comes every four M4 tracks or three M6 tracks. Macros
are placed on the manufacturing grid, and the channels carry soft blockages. As
built, the parking channel and the mouth band stay blocked whole, and each bank
channel only in a 2 um strip in front of the pins, since with the delay cells
for hold the bank channels were left almost empty. The rest of each bank channel
takes rows of logic.

Power grid of the derivative
----------------------------

The grid keeps the structure of release 1.0, with M1 and M2 rails, straps on M5
and M6, M7 and M9 straps four to a bank pitch, M8 over every M6 strap and the
block's pins on M9. In release 1.0 an M5 strap pair stood every 5.4 um, and
the via stacks of each pair took M4 tracks where the expander's crossbar runs
east, which is where the last global-route overflow of release 1.0 sat. The
derivative places or spaces the M5 pairs so that the crossbar gets those M4
tracks back. The pitch is set by the layout runs and recorded with them.

As built, the pairs keep the 5.4 um pitch over the bank rows, the column in front
of the parking macros and the match region, where the cells' current needs them.
Over the middle band every other pair is left out (10.8 um), and over the crossbar,
the west zone above the mouth band east of the match region, only every fourth
pair stays (21.6 um, from the pair at 55.4 um). Pairs 10.8 um apart over the whole core had
put the drop at 2.1% (run record "compact-closure").

The drops of the block and the chip grid add, so the 3% per rail is shared.
The block takes 1.5% per rail, which is the derivative's IR limit in its
locked limits, and its integration notes give the chip grid the other 1.5%.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Release 1.0, measured
     - Derivative, limit
     - Chip grid
   * - VDD
     - 1.00%
     - 1.5%
     - 1.5%
   * - VSS
     - 1.19%
     - 1.5%
     - 1.5%

The drops count 2.5 mW per SRAM macro and are estimates.

Sign-off of the derivative
--------------------------

``signoff/sae_compact.toml`` names ``eco/design.json``, which holds the
revision 1 sources and the revision 1 bench with its run list, and it includes
the locked limits of the derivative (every limit of release 1.0, IR at 1.5% per
rail and the die limit). The RTL does not change. If a report shows that the
outline cannot be reached without an RTL change, the die target is listed in
``signoff/pending`` as missed, with that report, and the RTL stays as released.
Setup at SS and hold at SS and FF close with no new timing exception, and the
worst slack on the stall enable and on the broadcast is reported again. Global
route ends with no track over capacity before detailed routing. The floorplan
check of the derivative has its own utilization band around 72.5%, with the die
limit as its reason. Releases 1.0 and 1.1.1 stay buildable bit for bit, and
their final DEFs keep their recorded checksums.

Speed grade (release 3.0)
=========================

Release 3.0 is the speed grade ``sae_fast``, the revision 1 design of release
2.0 closed at 800 ps (1.25 GHz) for the chip's faster grade. It replaces
``sae_compact`` in the same sixteen slots, so the outline (484 rows by 3,662
sites, die 199.908 x 132.84 um), the pin places and the macro places are those
of release 2.0, and only cells, tree, grid and wires change. It is a new layout
by the same flow scripts, with the derivative's settings and its own
(``flow/fast.tcl``), and it has its own synthesis at 800 ps. The RTL, the
bench and the patches do not change. If a report shows that 800 ps needs an
RTL change, the period is listed as missed with that report and its best
figure, and the RTL change would be a revision of its own.

Budgets at 800 ps
-----------------

The constraints keep one source. ``constraints/sae_period.sdc`` gives the core
clock's period, 851 ps unless ``CLK_PERIOD_PS`` is set, and the speed grade's
build and sign-off set it to 800. The crossings' one-cycle bounds follow it.
Uncertainty stays at 25 ps for setup and 8 ps for hold, with the project's
OCV (5% on cells and nets, 10% on the SRAMs), setup at SS and hold at SS and
FF. ``reg_clk`` stays at 5 ns and shift at 10 ns. The port budgets keep their
picoseconds, since the receive layer and the NoC stop keep their delays.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Outside
     - Inside at 851 ps
     - Inside at 800 ps
   * - ``rx_*`` to a register
     - 340 ps
     - 486 ps
     - 435 ps
   * - ``drain_*``, ``cpl_*`` to a register
     - 425 ps
     - 401 ps
     - 350 ps
   * - ``drain_ready`` into a clock gate
     - 425 ps
     - about 241 ps
     - about 190 ps
   * - ``cfg_*``, scan in shift
     - 2 ns
     - as before
     - as before

A port budget counts from the mean clock arrival at the registers, while a
clock gate checks its enable against its own clock pin, which the tree puts
ahead of its flops. For a path from ``drain_ready`` or ``cpl_ready`` into a
gate's enable the budget is therefore

  800 - 425 - 25 - lead - enable setup

where the lead is the gate's clock arrival ahead of the port registers' mean
and the enable setup is the gate's own (ICGx* at SS with the early derate).
On release 2.0's layout at 800 ps the drain's gates lead by 66 to 75 ps and
their enable setup reads 87 to 96 ps, which leaves about 190 ps, against the
350 ps of a path into a flop. The gates that ``drain_ready`` and
``cpl_ready`` enable therefore drive their flops directly and take their
clock from a later branch, so that the lead falls to the gate's own delay, and
the ready logic, ``beats_held``, the completion counter and those gates stand
in one region by the east pins. No port register moves in the tree, port
skew stays within sign-off's limit (40 ps at 800 ps, the project's own check
keeps 30 ps), and no other useful skew is planned.

Release 2.0 at 800 ps
---------------------

Release 2.0's routed layout, timed at SS at 800 ps with sign-off's own
parasitics and no re-optimization, misses on 588 of 38,403 endpoints, worst
-33.1 ps, 8.3 ns in all (sign-off's slack check, ``--only timing,power,ir``).
The project's path report (``make report-speed-paths``), with the router's timer,
reads 612 endpoints and -36.7 ps and sorts them by unit and kind.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Failing
     - Within 60 ps
     - Worst
   * - Lanes (16)
     - 577
     - 772
     - -36.7 ps
   * - Drain
     - 16
     - 14
     - -19.5 ps
   * - Parking
     - 8
     - 34
     - -14.7 ps
   * - Ingress
     - 7
     - 65
     - -25.7 ps
   * - Register port (core side)
     - 2
     - 12
     - -24.0 ps
   * - Banks and expander
     - 2
     - 42
     - -2.5 ps

In the lanes the failing endpoints are ``a2_small`` (351), ``w_register``
(138), ``a3_zeros`` (50) and ``a2_exponent`` (35). Most ``a2_small`` misses
start at the issue unit's operand selects (``u_issue.a1_forward``,
``u_issue.a1_zero``), which reach every lane, and the ``a3_zeros`` misses are
the leading-zero count of A2's sum. In the drain, 15 of the 16 misses are the
skid gates' enables on ``drain_ready`` (worst -19.5 ps) and one is
``beats_held`` (-1.1 ps). ``cpl_ready`` keeps +34.1 ps into the completion
counter. Stall keeps +10.3 ps and broadcast +41.5 ps.

Adder loop
----------

In each lane ``w_register`` feeds the operand select of A1, A2's alignment and
A3's normalization, and A3 writes ``w_register`` again. Skew moves slack round
that ring but not its sum, so each lane's loop sum (the worst slack of A1
forward, A2 and A3 at SS with OCV) is closed by sizing and Vt alone. The table
gives each lane on release 2.0's layout at 800 ps, from the path report with
the stock timer on sign-off's SPEF, which reproduces sign-off's slack. Lane 7
is below zero (-22.5 ps), and lane 10 too by the router's timer (-4.5 ps). A2
into ``a2_small`` and A3 into ``a3_zeros`` are the worst stages, and they are
the same in all sixteen lanes, so sizing that closes one lane closes all. The
path report gives the per-lane table after synthesis and on each layout, and a
sum below zero after the third attempt is the report that an RTL change would
need.

.. list-table:: Loop on release 2.0's layout at 800 ps, SS (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Lane
     - A1 forward
     - A2
     - A3
     - Sum
   * - 0
     - +79.5
     - -31.8
     - +5.0
     - +52.6
   * - 1
     - +92.2
     - -32.0
     - +36.5
     - +96.7
   * - 2
     - +36.0
     - -20.4
     - +11.9
     - +27.5
   * - 3
     - +58.6
     - -30.8
     - -1.7
     - +26.1
   * - 4
     - +70.7
     - -26.3
     - -12.6
     - +31.8
   * - 5
     - +74.6
     - -31.1
     - +42.9
     - +86.4
   * - 6
     - +50.7
     - -32.2
     - +8.0
     - +26.5
   * - 7
     - -17.4
     - -26.6
     - +21.5
     - -22.5
   * - 8
     - +62.1
     - -22.2
     - -11.8
     - +28.1
   * - 9
     - +44.8
     - -33.1
     - -4.4
     - +7.4
   * - 10
     - +58.4
     - -26.8
     - -23.9
     - +7.7
   * - 11
     - +80.5
     - -13.8
     - -4.0
     - +62.8
   * - 12
     - +59.7
     - -30.4
     - +6.6
     - +35.9
   * - 13
     - +47.0
     - -1.3
     - +13.0
     - +58.7
   * - 14
     - +91.7
     - -30.8
     - -10.0
     - +50.9
   * - 15
     - +82.9
     - -22.7
     - -5.7
     - +54.4

Vt policy
---------

Synthesis maps with LVT and SLVT combinational cells, LVT flops and the RVT
clock gates that the RTL instantiates, as in release 2.0. Timing repair may
swap a combinational cell to SLVT only on a path that misses after sizing.
Flops and clock gates stay LVT unless a report shows the need. The share of
SLVT is measured after synthesis and at each stage against 35% of the cells.
At 800 ps synthesis gives 10.7% (6,474 of 60,561 cells), against 7.3% at
851 ps, and release 2.0 ended at 2.4% routed.

Power and IR
------------

Dynamic power scales with the clock. The design file runs its bench at 851 ps,
and sign-off's power check needs the constraints' period, so the speed
grade's configuration gives its workload ``+period_ns=0.800``, which comes
ahead of the period that the run adds last. Release 2.0's layout with the
workload at 800 ps reads 213.7 mW at TT (204.2 mW at 851 ps), and its static
drop rises from 1.41% to 1.49% on VDD and from 1.30% to 1.39% on VSS, against
the 1.5% share. With the workload at 851 ps the power check fails on the
period (``tests/cases/fast/sae_fast_workload_851.toml``).

The worst VDD point lies in the crossbar's densest column (x = 56 to 76 um),
midway between the M5 pairs at 55.4 and 77.0 um that the crossbar window
keeps. A pair with its via stacks in that column is the routing wall that
release 2.0 took out to reach 25 tracks of overflow. The grid gets its margin
there without via stacks in the column. The first layout works to 1.45% per
rail, the locked drop limit ranks above the overflow goal, and each layout is
judged by ``--only power,ir`` with its overflow and congestion map beside it.
The attempts and the means used are in the run record "fast-closure".

The chip grid keeps its 1.5% per rail, at release 3.0's current. The
integration notes give the block's current per slot, and a chip grid checked
only at release 2.0's power must be checked again, with the two drops summed
per rail.

As built, the speed grade closes at 800 ps with +16.1 ps of setup slack at SS and +3.5 ps of
hold at FF. The crossbar window starts 8 um above the mouth band, and the pair at 66.2 um keeps
its stacks over the window's first 18 um (y = 62 to 80 um), which holds the drop to 1.05% on
VDD and 1.26% on VSS. The drain's ready registers and its skid and output gates stand in a
column 20 um wide by the east pins, and the skid gates take their clock one buffer below their
leaf, which cuts their lead to 38 to 43 ps. The gates keep the tree's buffers under them,
since one gate driving its 64 flops gave 155 ps of clock slew and moved the port registers
under the output gates. Global route ends 44 tracks over capacity, which misses the goal of
release 2.0's 25. The run record "fast-closure" gives the attempts.

Sign-off of the speed grade
---------------------------

``signoff/sae_fast.toml`` includes the locked limits of the speed grade
(release 2.0's with ``clk`` at 0.800 ns) and ``signoff/revision1.toml``, which
the ECO and the derivative share, and names ``eco/design.json``. Its modes set
``CLK_PERIOD_PS`` to 800. The project's own checks run on the speed grade as
on release 2.0, with stall and broadcast slack reported at 800 ps, and
``check-fast-abstract`` holds its abstract to release 2.0's in outline and
pins. Releases 1.0, 1.1.1 and 2.0 stay buildable, and their final DEFs keep
their recorded checksums.

Verification
============

The reference model works at the level of flits, line updates, records and
registers, and applies the rules of the interface bit for bit. The
self-checking testbench drives the ports from protocol models of the receive
layer, the NoC stop and the register requester, and compares every drain beat,
record and register read with the model. It has fifteen runs, each chosen with
``+test=NAME`` and described in the testbench notes (Testbench, section Runs),
and all fifteen pass. Sign-off takes at most twelve entries, so the three
newest runs each share an entry with an older one. Two runs measure the
throughput targets.

.. list-table::
   :header-rows: 1
   :widths: 34 26 18 22

   * - Figure
     - Target
     - Measured
     - Run
   * - Line rate of back-to-back single-pass epochs, share of the lanes' peak
     - 95% or more
     - 99.2%
     - ``+test=workload``
   * - Hot line, cycles per update
     - 3
     - 3.00
     - ``+test=hotline``

The workload run also gives the activity for the power figure.

The bench does not keep two rules of the interface. Its reordered traffic
keeps at most 48 updates sent ahead of a predecessor, which keeps the parking
buffer from filling, but sender rule 2 counts such an update until the 208th
cycle after its predecessors' last credit. A count of rule 2 over the park
run's sends and credits, made with a scratch probe of the RTL and not kept as
a test, peaked at 102 updates at 16 lanes and 74 at 8, and no run sends
traffic that counts exactly up to the rule's limit. The bench's register
requester lowers ``cfg_req`` at the first ``reg_clk`` edge at which it sees
``reg_rst_n`` low, up to one ``reg_clk`` cycle into the reset, where the
interface has it low from the fall. The engine clears its request flop at
every ``reg_clk`` edge while that reset is held, so no run depends on it.

At 8 lanes the whole bench runs through ``make bench-lanes8``, and the bench
takes the lanes' peak from the ID register. All twelve entries pass there, the
workload run at 100.0% of the 8-lane peak and the hot-line run at 3.00 cycles
per update, held to the same bound as at 16 lanes. The target takes about 10 s
and runs in CI. A directed test of the two-beat issue
(``tests/two_beat``) builds the top at 8 and at 16 lanes. It drains a stride-1
flit of 0.0 to 15.0, dependent pairs at R distances 3 to 6, a chain of three,
half lines and a burst of independent lines, and it checks that a build at 12
lanes stops. It failed on the RTL before the two-beat path, where line 0
drained 0.0 to 7.0 twice.

The ordering and replay rules were checked in two Murphi models before the
scoreboard's RTL was written (Protocol models). The message model follows
flits, credits and line updates as messages from the sender through both
drains to the completion records, and a message that its receiver's state
does not expect is an error. It has the overlapping drains, the ZERO flags,
FLUSH in every bank state and the overrun halt. The pipeline model follows
one bank cycle by cycle from X2 to P2, with the expected table, the ZERO
flags, the parking match, the staging macro and the stall, and only the
stalls, bypasses and forwards stated here. They run at the smallest size at
which requests collide, with two or three lines, two parking entries, two
FIFO entries and sequence numbers modulo 4, and the message model with three
epochs of two flits or five epochs of one.

``make model`` runs them outside CI. On two threads all 25 runs meet their
expected outcome in 3 min 59 s, about 60 s of it for compiling the
verifiers. The largest design runs are the message model with one FLUSH
(1,979,402 states, 6,172,199 rules fired, 30 s), the message model with a
sender beyond its credits and a core reset (1,656,391 states, 5,255,543
rules fired, 31 s) and the pipeline model (820,095 states, 1,692,003 rules
fired, 28 s, with its liveness checked at five updates in 29 s). The
three-epoch message run takes 205,721 states, 585,805 rules fired and 4 s.
The models README lists every run. Ten fault variants each stop on their
own error, among them a drain that starts before its bank's previous record
is taken, a drain read that leaves the ZERO flag clear, a FLUSH that marks
the next epoch of a closed bank and an ingress that goes on after an
overrun. The design gave no counterexample. The counterexamples of the
pipeline model's three fault variants, of the message model's first three
and of a sender that breaks the global rule are kept as test cases with
their streams and expected outcomes, and the bench sends each of those
streams in ``+test=park``,
``+test=hotline``, ``+test=flush``, ``+test=reset_core`` or ``+test=epochs``.

The block's own checks cover what sign-off does not measure: a scan shift
through every chain, a four-state reset run in which no control output is
unknown, the SLVT share, the clock-tree slew and the floorplan targets
(Checks). The synthesized and routed netlists are proved equal to the RTL
(Equivalence checks).
