======================
Bluetail-SAE interface
======================

The scatter-add engine (``sae``) takes strided tile writes from the scale-up
link and adds or stores them into a staging tile. A tile is 32 rows by 64 FP32
columns, which is 2,048 elements in 128 lines of 16. There are two staging
banks, and the link's epoch bit says which one a flit goes to. Updates to one
line are applied in the order of their sequence numbers, whatever order they
arrive in. When a bank has taken its programmed number of flits, it is sent out
line by line on the drain port as FP32, followed by one record on the completion
port. Software sets the flit count and the drain address, and reads status,
through a register port on its own clock.

This page is what the testbench and the reference model are written from. The
pipeline behind it is described in the Bluetail-SAE specification.

This is revision 1 of the interface, built by release 1.1. It adds the
PARK_PEAK register and a revision field in ID to revision 0 (release 1.0), and
CLEAR also restarts PARK_PEAK. Nothing else changes. Software tells the two
revisions apart by ID[15:8].

Ports
=====

Every input is sampled by a flop at the pin and every output is driven by a
flop. The one exception is ``drain_ready`` and ``cpl_ready``, each of which
steers its output register in the cycle it is sampled.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 9 65

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.175 GHz (851 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - A flit is present in this cycle
   * - ``rx_data``
     - in
     - 512
     - ``clk``
     - Elements. FP32 element i is at [32i+31:32i], BF16 element i at [16i+15:16i]
   * - ``rx_op``
     - in
     - 2
     - ``clk``
     - Opcode (see `Opcodes`_)
   * - ``rx_row``
     - in
     - 5
     - ``clk``
     - Tile row of element 0
   * - ``rx_col``
     - in
     - 6
     - ``clk``
     - Tile column of element 0
   * - ``rx_stride``
     - in
     - 3
     - ``clk``
     - Element stride is 1 << ``rx_stride`` (1 to 128)
   * - ``rx_seq``
     - in
     - 6
     - ``clk``
     - Sequence number, taken by every line that the flit touches
   * - ``rx_epoch``
     - in
     - 1
     - ``clk``
     - Bank of the flit's epoch
   * - ``rx_credit``
     - out
     - 1
     - ``clk``
     - One credit is returned in each cycle it is high
   * - ``drain_valid``
     - out
     - 1
     - ``clk``
     - A drain beat is offered
   * - ``drain_addr``
     - out
     - 40
     - ``clk``
     - Byte address of the drained line
   * - ``drain_data``
     - out
     - 512
     - ``clk``
     - 16 FP32 values, lane j at [32j+31:32j]
   * - ``drain_ready``
     - in
     - 1
     - ``clk``
     - The NoC stop takes the beat at this edge
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - A completion record is offered
   * - ``cpl_data``
     - out
     - 64
     - ``clk``
     - Completion record (see `Completion port`_)
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - The NoC stop takes the record at this edge
   * - ``cfg_req``
     - in
     - 1
     - ``reg_clk``
     - Request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address, bits [1:0] are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied low in the RTL and wired by the flow

Ingress link
============

A flit is taken at every rising edge of ``clk`` at which ``rx_valid`` is high.
There is no other handshake. The sender may send a flit only while it holds a
credit, and at most one flit per cycle.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - ``rx_op``
     - Name
     - Elements
     - Effect on each element's staging value
   * - 0
     - FP32 add
     - 16
     - The staging value becomes staging + element
   * - 1
     - BF16 add
     - 32
     - The staging value becomes staging + widened element
   * - 2
     - FP32 store
     - 16
     - The element replaces the staging value
   * - 3
     - BF16 store
     - 32
     - The widened element replaces the staging value

A BF16 element is widened exactly to FP32 by appending 16 zero bits
({bf16, 16'h0000}). Bit 1 of ``rx_op`` selects store and bit 0 selects BF16.

Element positions and the line walk
-----------------------------------

Element i of a flit lands at tile position

   p = 64 * ``rx_row`` + ``rx_col`` + i * (1 << ``rx_stride``)

for i from 0 to 15 (FP32) or 0 to 31 (BF16). The element goes to line p / 16
(0 to 127) and lane p mod 16. Stride 1 runs along a row, and stride 64 walks down
a column. A position beyond 2,047 is out of range. Its element is dropped,
counted in the epoch's completion record and in DROPPED, and STATUS.range_error
is set. Element 0 always lies in the tile, so every flit touches at least one
line.

The engine makes one line update for each line that holds at least one in-range
element of the flit, in increasing line order. A line update carries the flit's
bank, ``rx_seq`` and opcode, a 16-bit lane mask of the lanes that received an
element, and the elements themselves. Since p grows with i, no lane receives
two elements of one flit.

.. list-table:: Worked examples
   :header-rows: 1
   :widths: 30 30 12 28

   * - Flit
     - Positions
     - Lines
     - Placement
   * - FP32 add, row 3, col 16, ``rx_stride`` 0
     - 208 to 223
     - 1
     - Line 13, lanes 0 to 15
   * - BF16 add, row 2, col 32, ``rx_stride`` 0
     - 160 to 191
     - 2
     - Line 10 takes elements 0 to 15, line 11 takes 16 to 31
   * - FP32 add, row 0, col 8, ``rx_stride`` 0
     - 8 to 23
     - 2
     - Line 0 lanes 8 to 15 (elements 0 to 7), line 1 lanes 0 to 7 (elements
       8 to 15)
   * - FP32 store, row 0, col 0, ``rx_stride`` 1
     - 0, 2, ... 30
     - 2
     - Lines 0 and 1, mask 0x5555 in each
   * - BF16 add, row 0, col 5, ``rx_stride`` 6
     - 5, 69, ... 1989
     - 32
     - Lines 0, 4, 8 ... 124, lane 5 in each
   * - FP32 add, row 28, col 3, ``rx_stride`` 6
     - 1795, 1859, 1923, 1987, then 2051 and beyond
     - 4
     - Lines 112, 116, 120, 124, lane 3. Elements 4 to 15 are dropped and
       counted (12)

Sequence numbers
----------------

The sender numbers the updates of each line in an epoch 0, 1, 2 and onwards,
modulo 64, and every line that a flit touches takes the flit's ``rx_seq``. A
line's due number is the count of updates applied to it in the current epoch,
modulo 64. An update whose number is due is applied at once. One that arrives
early waits in the 64-entry parking buffer until its predecessor has been
applied. Updates to different lines are independent.

The order matters because FP32 addition is not associative. Take three updates
to one lane, numbered 0, 1 and 2, that add 2^24, 1.0 and -2^24. In sequence
order the lane goes 2^24, then 2^24 (the tie rounds to even), then +0. If they
were applied as 1.0, -2^24, 2^24 the lane would end at 1.0. The engine always
gives +0 here, in whatever order the three flits arrive.

Credits
-------

After a core reset the engine grants 8 credits, which is the depth of its input
FIFO. The first credit comes CREDIT_DELAY (16) cycles after the engine's reset
synchronizer releases, and the other seven follow in the next seven cycles. Seen
at the pins, ``rx_credit`` first goes high at the 17th to 20th ``clk`` edge after
``rst_n`` rises, because the synchronizer and the output register add up to four
cycles to CREDIT_DELAY.

From then on one credit is returned for each flit that leaves the FIFO. A flit
leaves the FIFO when its last line update has been made, so a flit that waits at
the expander keeps its credit. Only one credit can be returned per cycle, and a
credit that falls due while another is being returned goes out in a later cycle.
Credits granted since reset never exceed 8 plus the flits that have left the
FIFO.

Overrun
-------

A flit that arrives while the FIFO is full is an overrun. The flit is dropped,
and the ingress then halts until the next core reset. While it is halted it
takes no flit and returns no credit. Every later flit is dropped, is counted in
no epoch and not in DROPPED, is applied nowhere and does not count as a further
overrun. The flits that were already in the FIFO at the overrun are processed
and counted as normal, so an epoch that they complete still drains with its
record. STATUS.overrun is set and stays set until the core reset, and CLEAR does
not clear it. The epoch that lost the flit does not close before the core reset.

Take the ``clk`` edge that samples the overrun flit (``rx_valid`` high) as edge
0. The engine drives ``rx_credit`` low from edge 1 on and keeps it low until the
core reset. A credit can therefore still be sampled at edge 1, where it was
sent before the overrun was seen, but never at edge 2 or later.

The engine halts because its banks tell epochs apart by the flit count alone
(sender rule 4). Had it dropped only the one flit, the bank would count the
first flit of its next epoch into the short one. Take FLITS = 128 and a lost
first flit of epoch 0. Bank 0 would count 127 flits of epoch 0, take the first
flit of epoch 2 as the 128th and drain it under a normal record, and every
later epoch of bank 0 would take the first flit of the one after it.

Note that the engine only sees an overrun when the FIFO is full. A flit sent
without a credit that finds room is taken as normal.

Line rate
---------

The engine is built with 16 or 8 adder lanes, and ID[7:0] says which. With 16
it applies one line update per cycle to independent lines, and with 8 one every
two cycles, since each line then takes two passes through the lanes. Updates to
one line are applied at most one every three cycles at either size. The flit
FIFO and the credits slow to the rate at which lines are applied. The lane
numbers on this page are positions in a line, and a line holds 16 FP32 values
at either size.

Sender rules
------------

The engine relies on the following rules, which the sender (the receive layer
and the peers behind it) must keep.

1. Every line that one flit touches must be due the same next number, because
   the flit carries one ``rx_seq`` for all of them. In the reduce-scatter case,
   where each peer uses one number, this holds as long as each peer touches
   each line at most once per epoch. An unaligned stride-1 stream from one
   peer must therefore be split or aligned.
2. At any time at most 64 line updates that count may be in the engine,
   summed over all lines of both banks, and a flit counts once for every line
   it touches. The predecessors of an update are the updates of its line that
   come before it in the epoch's numbering. An update does not count if all its
   predecessors were sent before it and none of them still counted when it was
   sent. Any other update counts from the cycle its flit is sent until the
   208th ``clk`` cycle after the credit of the last flit that carries one of
   its predecessors. Credits come back in the order of the flits, so the ninth
   credit after a core reset is the one for the first flit. For example, eight
   flits numbered 0 to 7 that touch the same 16 lines and are sent in that
   order count nothing, while a flit numbered 1 that is sent ahead of number 0
   counts 16 until the 208th cycle after the credit of number 0. The parking
   buffer is shared, so a bound per line would not prevent a deadlock.
3. No update may reach the engine 64 or more ahead of its own line's due
   number, because the 6-bit numbers would alias.
4. Each epoch carries exactly FLITS flits. Epoch e uses bank e mod 2, and the
   flits of epoch e+2 may follow the last flit of epoch e at once, but never
   precede it. The engine tells the two epochs of one bank apart only by the
   flit count.
5. A flit is sent only against a credit. The core reset ``rst_n`` also resets
   the receive layer's credit counter, and that counter must leave reset within
   16 ``clk`` cycles of ``rst_n`` rising.

.. list-table:: Outcome of a broken rule
   :header-rows: 1
   :widths: 8 46 46

   * - Rule
     - What the engine does
     - What software sees
   * - 1
     - The line receives one number twice. The second copy parks as if it were
       63 ahead and is normally never due, so the epoch cannot close.
     - The bank stays in CLOSING with a parked entry. FLUSH discards the entry
       and the epoch completes with its flushed bit set. Its drained data is
       undefined.
   * - 2
     - The buffer fills with no entry due while the next update must park. The
       engine stalls with the link held (no credits return).
     - STATUS.stuck is 1. FLUSH clears the stall as described under
       `Flushing an epoch`_.
   * - 3
     - The number aliases to a nearer one, so the update is applied out of
       order or parks under the wrong number.
     - Not detected. The line's values in that epoch are undefined, and the
       epoch may fail to close, which FLUSH recovers.
   * - 4
     - Flits are counted into the wrong epoch.
     - Not detected. The records still report FLITS flits each.
   * - 5
     - An overrun flit is dropped and the ingress halts until the core reset
       (see `Overrun`_). After a reset of the core alone, a credit counter that
       was not reset strands or over-grants credits.
     - STATUS.overrun, set until the core reset. The link stops with no
       credit returned, and the epoch that lost the flit does not close. A
       core reset is the way back.

Arithmetic
==========

FP32 add
--------

Every add is IEEE binary32 with round to nearest even, with these rules, and
the reference model must match it bit for bit.

* A subnormal input is replaced by a zero of the same sign before the add.
* If the exact sum is not zero but its magnitude is below 2^-126, the result is
  a zero with the sign of the exact sum. For normal inputs such a sum is exact,
  so tininess before and after rounding agree.
* An exact zero sum of operands with opposite signs is +0, and (-0) + (-0) is
  -0.
* An overflow rounds to the infinity of the sum's sign.
* Any NaN input, and +inf + -inf, give the canonical quiet NaN 0x7FC00000.
* An infinity plus a finite value is that infinity.

.. list-table:: Examples
   :header-rows: 1
   :widths: 22 22 20 36

   * - Staging value
     - Element
     - Result
     - Reason
   * - 0x3F800000
     - 0x40000000
     - 0x40400000
     - 1.0 + 2.0
   * - 0x4B800000
     - 0x3F800000
     - 0x4B800000
     - 2^24 + 1.0 is a tie and rounds to even
   * - 0x3F800000
     - 0xBF800000
     - 0x00000000
     - Exact zero from opposite signs
   * - 0x80000000
     - 0x80000000
     - 0x80000000
     - (-0) + (-0)
   * - 0x00800000
     - 0x00000001
     - 0x00800000
     - Subnormal input flushed
   * - 0x00000001
     - 0x80000000
     - 0x00000000
     - Flushed to +0, then +0 + -0
   * - 0x00800001
     - 0x80800000
     - 0x00000000
     - Exact sum 2^-149 is tiny and positive
   * - 0x80800001
     - 0x00800000
     - 0x80000000
     - Exact sum -2^-149 is tiny and negative
   * - 0x7F7FFFFF
     - 0x7F7FFFFF
     - 0x7F800000
     - Overflow
   * - 0x7F800000
     - 0x3F800000
     - 0x7F800000
     - Infinity plus finite
   * - 0x7F800000
     - 0xFF800000
     - 0x7FC00000
     - +inf + -inf
   * - 0x7F800001
     - 0x3F800000
     - 0x7FC00000
     - Signalling NaN input
   * - 0xFFC00000
     - 0x7F800000
     - 0x7FC00000
     - A NaN wins over an infinity

Store
-----

A store writes the element's bits into the staging value unchanged. An FP32
store keeps a subnormal or a NaN as it is, and a BF16 store writes the widened
bits. Only a later add flushes or canonicalizes such a value, as one of its
inputs. A lane outside the update's mask keeps its staging value for adds and
stores alike.

Start value of a line
---------------------

Every line of a bank starts each epoch at +0 in all 16 lanes, whatever the
staging memory held before, both after a core reset and after the bank's
drain. The first add of x to a lane therefore gives 0 + x. That is x itself,
except that -0 and any subnormal give +0 and any NaN gives 0x7FC00000. A lane
that no update touches in an epoch drains as 0x00000000.

Epochs and banks
================

Each bank counts the flits of its epoch against the FLITS register. The value is
taken at the ``clk`` edge after the one at which the epoch's first flit leaves
the FIFO (see `Credits`_), so a later write applies to later epochs. A flit is
counted when its last line update has been made.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bank state
     - Meaning
   * - ACCUM
     - The bank takes the flits and updates of its epoch.
   * - CLOSING
     - FLITS flits have been counted, and the bank waits until every update of
       the epoch has been written or discarded. It then closes, its sequence
       numbers restart at 0, and it waits for the drain port.
   * - DRAINING
     - The bank is read out to the drain port. It leaves DRAINING once the
       drain has read its last line, for ACCUM, or for CLOSING when every flit
       of its next epoch has already been counted. Its completion record
       follows after the last beat has been taken.

A flit whose bank is in CLOSING waits at the head of the FIFO, and the flits
behind it wait too, including those of the other bank. While a bank is in
DRAINING, flits of its next epoch are accepted and counted, and each of their
line updates waits only until the drain has read that line. Take epoch e+2
writing line 5 while epoch e drains. The update goes ahead once the drain has
read line 5, and it adds to +0. Line 5 of epoch e is drained with its own
values only. If all FLITS flits of epoch e+2 are counted while epoch e still
drains, a flit of epoch e+4 waits at the head of the FIFO as it would for a
bank in CLOSING, until the drain of e+2 starts.

Banks drain one at a time. A bank's drain does not start before the record of
its previous drain has been taken. When both banks have closed and may start,
the bank that did not drain last goes first. That is the order in which they
closed, except when a bank closes again while the record of its previous drain
is still waiting. The other bank, closing later, may then drain first.

Drain port
==========

A drain sends the 128 lines of a bank in order, from line 0 to line 127. Each
beat carries one line as 16 FP32 values, and its address is

   ``drain_addr`` = {DRAIN_BASE[39:14], bank, line, 6'b000000}

so a bank occupies 8 KiB and the base is aligned to 16 KiB. For example, with
DRAIN_BASE_HI = 0x12 and DRAIN_BASE_LO = 0x3456C000, line 5 of bank 1 goes to
0x123456E140. The base is taken when the bank's drain starts, and every beat
of that drain carries it.

A beat is taken at a rising edge of ``clk`` at which ``drain_valid`` and
``drain_ready`` are both high. Once ``drain_valid`` is high it stays high, with
``drain_addr`` and ``drain_data`` unchanged, until the beat is taken. The engine
never waits for ``drain_ready`` before it raises ``drain_valid``, and the NoC
stop may change ``drain_ready`` in any cycle. With ``drain_ready`` held high the
port sends one beat per cycle, except for a cycle lost each time an update of
the draining bank takes its read port (see `Where requests meet`_), and leaves
at least one idle cycle between two drains. The one exception to these rules is
a core reset, which withdraws a beat (see `Resets`_).

Completion port
===============

After the 128th beat of a bank has been taken, the engine offers one 64-bit
completion record under the same valid/ready rules, with ``cpl_valid``,
``cpl_data`` and ``cpl_ready``.

The drains themselves never interleave at the drain port, and the records
leave in the order of the drains. The drain of the other bank may start as
soon as the last line of this one has been read, so the record of a drain may
be taken before, during or after the beats of the next drain, which belongs to
the other bank. It is always taken before that drain's own record. A bank's
own next drain starts only after its previous record has been taken, so the
beats and records of one bank never overtake each other.

Across banks the records need not follow epoch order. Bank 1 can close and
drain epoch 1 before bank 0 has received the last update of epoch 0, and its
record then comes first. The bank field says which epoch a record belongs to,
since the records of one bank always come in epoch order.

.. list-table:: Completion record
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [15:0]
     - Flits counted in the epoch (FLITS, low 16 bits)
   * - [31:16]
     - Elements dropped as out of range in the epoch, saturating at 0xFFFF
   * - [47:32]
     - Updates discarded by a flush in the epoch, saturating at 0xFFFF
   * - [48]
     - Bank
   * - [49]
     - Flushed, a flush hit this epoch
   * - [63:50]
     - Serial number, counting records taken since the core reset modulo 2^14,
       starting at 0

Register port
=============

An access is a four-phase handshake on ``reg_clk``.

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` set, and holds them all until ``cfg_ack`` is high.
2. The engine performs the access in the core domain and raises ``cfg_ack``. After
   a read, ``cfg_rdata`` holds the data while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The engine lowers ``cfg_ack``, and the requester may start the next access
   once ``cfg_ack`` is low.

``cfg_ack`` falls only after ``cfg_req`` is low, even across a core reset. The
registers live in the core domain, so an access takes a few cycles of both
clocks, and the requester must not assume any fixed latency.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5AE10110
     - [31:16] 0x5AE1, [15:8] interface revision, 1 (0 in release 1.0),
       [7:0] adder lanes, 16 (0x10) or 8 (0x08), which makes the value
       0x5AE10108 at 8 lanes
   * - 0x04
     - CTRL
     - WO
     - 0
     - [0] FLUSH, [1] CLEAR. Writing 1 starts the action, and reads return 0
   * - 0x08
     - FLITS
     - RW
     - 128
     - [15:0] flits per epoch. A write of 0 to [15:0] stores 1
   * - 0x0C
     - DRAIN_BASE_LO
     - RW
     - 0
     - [31:14] drain address bits 31:14, [13:0] read 0
   * - 0x10
     - DRAIN_BASE_HI
     - RW
     - 0
     - [7:0] drain address bits 39:32
   * - 0x14
     - STATUS
     - RO
     - 0
     - See below
   * - 0x18
     - DROPPED
     - RO
     - 0
     - [31:0] elements dropped as out of range since the core reset, saturating
   * - 0x1C
     - EPOCHS
     - RO
     - 0
     - [31:0] completion records taken since the core reset
   * - 0x20
     - PARK_PEAK
     - RO
     - 0
     - [6:0] largest value of STATUS.parked since the core reset or the last
       CLEAR (see `Parking peak`_). Revision 1 only, reads 0 in revision 0

Every other address reads 0 and ignores writes, as does a write to a read-only
register. Bits not listed read 0.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - [1:0]
     - bank0
     - Bank 0 state, 0 ACCUM, 1 CLOSING, 2 DRAINING. A bank that has closed and
       waits for the drain port reads CLOSING
   * - [3:2]
     - bank1
     - Bank 1 state, same coding
   * - [10:4]
     - parked
     - Entries in the parking buffer, 0 to 64
   * - [16]
     - stuck
     - The full-buffer stall is asserted with no replay in progress. Under the
       sender rules this never happens
   * - [17]
     - overrun
     - A flit was dropped with the FIFO full and the ingress is halted. Set
       until the core reset
   * - [18]
     - range_error
     - Sticky. An element was dropped as out of range
   * - [19]
     - flushed
     - Sticky. Set at the edge at which a FLUSH write takes effect

CLEAR clears the two sticky bits, range_error and flushed, and restarts
PARK_PEAK. STATUS.overrun, DROPPED and EPOCHS are cleared only by a core reset.

Parking peak
------------

PARK_PEAK shows how full the parking buffer has been. It follows the count
that STATUS.parked reads, the entries parked at a ``clk`` edge, and takes the
larger of its own value and that count at every edge, so it reaches a new peak
one cycle after STATUS.parked does. Here the count at an edge is the value held
just before it, which is what a read sampled at that edge returns. A FLUSH
discards parked entries but leaves PARK_PEAK as it is, and a core reset sets it
to 0.

An update enters the count at the edge at which it parks and leaves it at the
edge at which it is woken, which is when its predecessor enters the lanes and
three cycles before it is applied itself. A chain of k parked updates to one
line therefore empties one entry every three cycles, over 3k cycles, and the
entries of other lines stay parked meanwhile.

CLEAR does not set PARK_PEAK to 0. It loads the count at the edge at which CLEAR
takes effect, so a peak that is still parked at that edge is kept, and from
then on PARK_PEAK is the largest count at that edge or any later one. Take a
buffer that has peaked at 57 and holds 40 entries when a CLEAR takes effect,
and then rises to 41 and falls again. PARK_PEAK reads 40 after the CLEAR, and
41 from one cycle after the count reaches 41, never 0 and never 57. A CLEAR with nothing parked restarts it at 0. A
peak that comes between a read of PARK_PEAK and a later CLEAR is seen in
neither, unless it is still parked when CLEAR takes effect.

PARK_PEAK counts parked entries only. Sender rule 2 counts an update that may
park from the time its flit is sent, while it is still in the FIFO and the
pipeline, and until well after it could have been woken, so PARK_PEAK never
exceeds that count and can be far below it. A value below 64 means that the
buffer never filled, so STATUS.stuck cannot have been set since the CLEAR. A
value of 64 means that the buffer was full at some edge, which the rules allow,
and does not tell whether the engine stalled.

The value is exact while nothing is parked or on its way to the engine from
before the CLEAR until the read. With traffic in flight the read returns the
value at one ``clk`` edge between the rise of ``cfg_req`` and the rise of
``cfg_ack``, and the edge at which CLEAR takes effect lies in the same window
of its own access. A testbench that cannot predict the count cycle by cycle
can check that a read is at least every STATUS.parked value read since the
CLEAR's ``cfg_ack``, and at most the largest count that can occur from the
CLEAR's ``cfg_req`` on.

Flushing an epoch
-----------------

Writing 1 to CTRL.FLUSH marks the epoch that each bank is accumulating as
flushed. For a bank in DRAINING that is its next epoch. A bank that has closed
and waits for the drain port has no such epoch, so nothing of that bank is
marked, neither the epoch that waits nor the next one. The waiting epoch's
record has no flushed bit. Its next epoch is not marked because its flits wait
at the head of the FIFO until the drain starts (see `Epochs and banks`_), so
none of its updates can have parked and there is nothing of it to discard.
The flush also discards the entries that are parked at that moment, walking
the 64 entries in 64 cycles, and each discarded entry counts as a discarded
update of its epoch. While an epoch is marked, an update of it that is not due
is discarded instead of parked, and counted the same way. Due updates are still
applied. The record of a marked epoch has bit 49 set.

A flush is how software leaves a stall caused by a broken sender rule. The
update that waited to park is discarded once the flush has marked its epoch,
within three ``clk`` cycles of the edge at which the write takes effect, so the
stall clears and the link moves again while the walk goes on.

The drained data of a flushed epoch is undefined, and only the counts and
flags of its record are meaningful. A line that lost an update to the flush
keeps its due number, so a later update of that line in the same epoch can be
applied under a number that was meant for another.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in its own domain. Both clocks must run during any reset, and
both resets must be applied after power-up. The core ignores ``cfg_req`` until
it has seen the register port's reset released, so that a request flop that
has not yet been reset cannot start an access.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - 
     - Core reset (``rst_n``)
     - Register port reset (``reg_rst_n``)
   * - Minimum length
     - 8 ``clk`` cycles low
     - 8 ``reg_clk`` cycles low
   * - Clears
     - FIFO, the overrun halt, expander, scoreboard, parking entries, pipeline,
       bank states, flit counters, sequence numbers, ZERO flags (set), counters
       and every register of the map (reset values)
     - The ``reg_clk`` front end of the register port
   * - Keeps
     - The register port front end, and the staging memory contents, which are
       never read again because every line starts at +0
     - Every register of the map and all core state. Traffic goes on
   * - Access or transfer in progress
     - Flits in the FIFO and in the pipeline are lost, with no credit returned.
       A drain beat or record on offer is withdrawn. A pending register access
       completes after the release (see below)
     - The register access is abandoned, and a write may or may not have been
       performed. The requester is reset with the port, so ``cfg_req`` is low
       from the fall of ``reg_rst_n``, and it repeats the access after the
       release
   * - First access after release
     - The first flit can only follow the first new credit and is handled
       normally. The first record has serial number 0. Registers read their
       reset values
     - Completes normally. The port starts no new core request until the
       acknowledge of an abandoned one has dropped

.. list-table:: Outputs during reset
   :header-rows: 1
   :widths: 26 37 37

   * - Output
     - Core reset
     - Register port reset
   * - ``rx_credit``
     - Low from the first ``clk`` edge after ``rst_n`` falls until the grant
       after release
     - Unaffected
   * - ``drain_valid``, ``cpl_valid``
     - Low from the first ``clk`` edge after ``rst_n`` falls
     - Unaffected
   * - ``drain_addr``, ``drain_data``, ``cpl_data``
     - Undefined, as at every time their valid is low
     - Unaffected
   * - ``cfg_ack``
     - Does not rise from the first ``reg_clk`` edge after ``rst_n`` falls
       until the core has left reset and performed the pending access. Stays
       high if it was high, until ``cfg_req`` is low
     - Low from the first ``reg_clk`` edge after ``reg_rst_n`` falls
   * - ``cfg_rdata``
     - Holds
     - 0
   * - ``scan_out``
     - Low in the RTL
     - Low in the RTL

No port accepts a transfer while the logic behind it is in reset. A flit with
``rx_valid`` high in reset is ignored and does not count as an overrun.
``drain_ready`` and ``cpl_ready`` have no effect while their valid is low, and a
``cfg_req`` is not acknowledged before both domains are out of reset.

A register access whose ``cfg_ack`` has not risen when ``rst_n`` falls waits for
the core to leave reset and is then performed, so ``cfg_ack`` rises exactly once
for it, after the release. That holds wherever ``rst_n`` falls in the access,
also after the core has performed it and while its acknowledge is on its way to
``cfg_ack``. A write may already have been performed before the reset and is then
performed again, so the register holds the written value when ``cfg_ack`` rises.
An access whose ``cfg_ack`` rose at a ``reg_clk`` edge before ``rst_n`` fell is
complete, and the reset then clears what it wrote.
The read data of such an access is undefined, although ``cfg_rdata`` holds it
through the reset, so a requester must not use it. A write issued while the core
is in reset is performed after the release, on top of the reset values. A FLUSH
among them marks the first epoch of each bank after the release.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two updates to one line
     - Applied in sequence order, whatever their arrival order.
   * - Updates to different lines
     - Independent. Their relative order is free and cannot be seen.
   * - Two updates to one line in one flit
     - Cannot occur, because a flit gives each line one update.
   * - A drain and an update of the bank's next epoch on one line
     - The update waits until the drain has read the line, then adds to +0.
       The drained line holds only the old epoch's values.
   * - A drain and an update on one bank's read port in one cycle
     - The update reads first and the drain retries in the next cycle. Drain
       beats may then come with gaps.
   * - A flit for a bank in CLOSING
     - Waits at the FIFO head, holding the flits behind it, until the drain
       of that bank starts.
   * - FLITS written while an epoch's first flit leaves the FIFO
     - The write takes effect at one ``clk`` edge. An epoch whose first flit
       leaves the FIFO before that edge keeps the old value, and one whose
       first flit leaves at or after it takes the new value. Software cannot
       tell which edge it is, so it should write FLITS only while no epoch is
       about to start.
   * - CLEAR at the same edge as a sticky event
     - The event wins and the bit stays set.
   * - CLEAR at the edge at which the count reaches a new peak
     - CLEAR loads the count held before that edge, and the next edge takes
       the new count, so the new peak is kept.
   * - CLEAR at the edge after a new peak
     - CLEAR loads the count held before that edge, which is the peak, so it
       is kept even if the count falls at that edge.
   * - FLUSH after a peak
     - PARK_PEAK keeps its value while the walk discards the entries.
   * - FLUSH and CLEAR in one write (CTRL = 3), or CLEAR during the walk
     - CLEAR takes effect before the walk has discarded the entries that it
       will, so PARK_PEAK restarts at the count left at that edge (64 after a
       stall). A second CLEAR after the walk restarts it at what is left.
   * - A flit while the FIFO is full
     - An overrun. The flit is dropped and the ingress halts until the core
       reset. The flits already in the FIFO are processed as normal, and every
       later flit is dropped with no count and no credit (see `Overrun`_).
   * - CLEAR after an overrun
     - STATUS.overrun stays set until the core reset.
   * - FLUSH while updates park
     - An update of a marked epoch that parks at or before the flush edge is
       discarded by the walk, and none parks after it. Whether a parked entry
       that falls due during the walk is applied or discarded is free, and it
       counts as a discarded update only if it is discarded.
   * - FLUSH during a stall on a full buffer
     - The waiting update is discarded and the stall clears once the flush has
       marked its epoch, before the walk ends. An entry that falls due
       meanwhile is handled as under FLUSH while updates park.
   * - FLUSH with nothing parked
     - The epoch that each bank accumulates is still marked, and its record
       carries the flushed bit with a discard count of 0.
   * - FLUSH while a bank drains or waits for the drain port
     - The epoch being drained, or waiting, is not marked by it. A draining
       bank's next epoch is marked. A waiting bank's next epoch is not, since
       its flits wait at the FIFO head and none of its updates can have parked
       (see `Flushing an epoch`_).
   * - A register read while the value changes
     - Returns the value at one ``clk`` edge between the rise of ``cfg_req``
       and the rise of ``cfg_ack``, old or new.
   * - A register access and a core reset
     - An access whose ``cfg_ack`` rose before ``rst_n`` fell is complete, and
       the reset clears a register that it wrote. Any other access, including
       one issued during the reset, is performed after the release, once, and
       ``cfg_ack`` rises for it only then.
   * - A register access during a register port reset
     - Abandoned, and must be repeated.
   * - FLUSH written while the core is in reset, or caught by it
     - Performed after the release, so it marks epochs 0 and 1. Their
       updates that are not due on arrival are discarded, and their records
       carry the flushed bit.
   * - Both banks close at the same edge
     - They drain one after the other, in either order. The records say which
       bank they belong to.
   * - A completion record and the next drain, of the other bank
     - The record may be taken before, during or after that drain's beats, and
       always before that drain's own record (see `Completion port`_).
   * - DRAIN_BASE written around the start of a drain
     - A drain keeps the base that it started with, and a drain that starts
       after the write has taken effect uses the new one. A drain that starts
       between the writes of DRAIN_BASE_LO and DRAIN_BASE_HI uses the new half
       with the old, so software should change the base only while no bank can
       close.
