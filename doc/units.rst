Unit boundaries
===============

The core is one pipeline from the link to the staging banks. A flit enters the
input register (I0) and the FIFO in ``sae_ingress``, is decoded and walked line by
line in X1 and spread over the lanes in X2 (``sae_expander``), is checked for its
sequence number in S (``sae_scoreboard``), parks in ``sae_parking`` when it is early,
and is issued into R by ``sae_issue``. From R the lanes run M, A1, A2, A3 and W and
write the bank. ``sae_drain`` reads closed banks out to the drain port, and
``sae_regs`` holds the register map and the crossing from ``reg_clk``.

The tables below give every signal between two units. "reg" means the signal is
driven straight from a flop of the driving unit, "comb" means it is combinational
in the same cycle from flops. A pulse is high for exactly one cycle. Single bits that
exist once per bank are vectors ``[1:0]`` indexed by bank, and wide per-bank buses
carry the bank number as a suffix (``zero_flags0``, ``zero_flags1``). Where a
signal runs against the direction of its section, its meaning names the driver. A cycle is named after
the stage that holds the update, and "t" is the cycle in which an update is in R.

Common inputs
-------------

Every core unit takes ``clk`` and ``reset_n``, and every unit with a clock gate also
takes ``scan_en``. ``reset_n`` is the output of the core ``sae_reset_sync``, active
low, and is used as a synchronous reset by control flops only. ``scan_en`` goes to
the test enable of every ``sae_icg``. The banks have no clock gate.
``sae_regs`` also takes ``reg_clk``, ``reg_reset_n`` from the second reset
synchronizer, and ``reg_core_reset_n``, the core reset synchronized to ``reg_clk``
by the third.

Ingress to expander
-------------------

The head's control fields come from a head register that the FIFO preloads with
the next flit, and the head data is read combinationally from the entry at the
read pointer. The pop removes the head at the end of the cycle and returns one
credit. The last line and the drop count are worked out between I0 and the FIFO
write, so that X1 only compares lines.

=============  =====  ======  ==========================================================
signal         width  timing  meaning
=============  =====  ======  ==========================================================
head_valid     1      reg     the FIFO is not empty
head_data      512    comb    flit payload, element layout as on ``rx_data``
head_op        2      reg     ``rx_op`` of the head flit
head_row       5      reg     tile row
head_col       6      reg     tile column
head_stride    3      reg     stride exponent, stride = 1 << head_stride
head_seq       6      reg     sequence number of every line of the flit
head_epoch     1      reg     bank of the flit
head_end_line  7      reg     line of the flit's last in-range element, where the walk
                              ends
head_dropped   5      reg     elements of the flit beyond position 2047
pop            1      comb    from the expander, the last line update of the head flit
                              enters X2 this cycle
=============  =====  ======  ==========================================================

Expander to scoreboard (X2)
---------------------------

The X2 register holds one line update and the flit data. The lane data is the X2
crossbar output, so it is combinational from X2 flops.

=============  =====  ======  ==========================================================
signal         width  timing  meaning
=============  =====  ======  ==========================================================
x2_valid       1      reg     a line update is in X2
x2_bank        1      reg     bank (the flit's epoch bit)
x2_line        7      reg     staging line
x2_seq         6      reg     sequence number
x2_store       1      reg     store (1) or FP32 add (0)
x2_mask        16     reg     lanes that carry an element
x2_data        512    comb    lane j at [32j+31:32j], FP32 (BF16 already widened), zero
                              where the mask bit is 0
stall          1      reg     from the scoreboard, X1 and X2 hold and nothing pops
=============  =====  ======  ==========================================================

While ``stall`` is high the X2 register keeps its update and ``x2_valid`` stays
high, so the scoreboard sees the same update again.

Expander to banks and drain (acceptance and in-flight)
------------------------------------------------------

A flit is accepted when its first line update enters X2. It leaves the FIFO when
its last line update enters X2 and is counted for its bank at the next edge,
with the ``flit_done`` pulse. A bank takes F from ``flits`` at that edge for the
first flit of an epoch, so F is taken at the ``clk`` edge after the one at which
the epoch's first flit leaves the FIFO. The expander holds the head flit while
its bank is not open, and it holds a line update of a draining bank until the
drain has read that line.

===================  =====  ======  ======================================================
signal               width  timing  meaning
===================  =====  ======  ======================================================
update_emitted       [1:0]  reg     pulse after a line update of this bank entered X2
                                    (in-flight count up)
flit_done            [1:0]  reg     pulse after the last line update of a flit of this
                                    bank entered X2 (flit count up)
flit_dropped         5      reg     elements of that flit beyond position 2047, valid
                                    with ``flit_done``
bank_open            [1:0]  reg     from the bank, a new flit of this bank may start (the
                                    epoch being counted has fewer than F flits)
bank_last            [1:0]  comb    from the bank, the next counted flit is the F-th
bank_draining        [1:0]  reg     from the bank, the bank is in DRAINING, so its line
                                    updates wait for the drain
drain_lines          8      reg     from the drain, lines read so far by the drain in
                                    progress (0 to 128)
===================  =====  ======  ======================================================

The counting lags the pop by one cycle, so the expander covers the gap itself. A
flit of bank b may start in X1 when ``bank_open[b]`` is high and not
(``flit_done[b]`` and ``bank_last[b]``). A line update of bank b passes X1 when
``bank_draining[b]`` is low or its line is below ``drain_lines``.

Scoreboard, parking and issue
-----------------------------

S holds one update. In each cycle it issues into R, parks, discards, or holds
under the stall. The S outputs are shared by the issue and the parking buffer.

=============  =====  ======  ==========================================================
signal         width  timing  meaning
=============  =====  ======  ==========================================================
s_issue        1      comb    the update in S enters R at the end of this cycle
s_park         1      comb    the update in S is written into the parking buffer at the
                              end of this cycle
s_bank         1      reg     bank of the update in S
s_line         7      reg     line
s_seq          6      reg     sequence number (parking only)
s_store        1      reg     store
s_zero         1      comb    the line reads as zero (ZERO flag, no bypass needed)
s_mask         16     reg     lane mask
s_data         512    reg     lane data
discard_valid  1      comb    pulse when the update in S is discarded (flushed epoch,
                              not due)
discard_bank   1      comb    its bank
stuck          1      reg     full-buffer stall asserted with no replay in progress
=============  =====  ======  ==========================================================

The wake is made while the update is in R (cycle t), for a new update from S as
well as for a replay, from the scoreboard's own copy of R. The parking buffer
answers in the same cycle and clears the woken entry's valid bit at its end,
reads the entry in cycle t+1 and presents it to the issue in cycle t+2, so that
it is in R in cycle t+3. The parking macros are single port, so the scoreboard
must keep ``s_park`` low in cycle t+1. It must also keep ``s_issue`` low in cycle
t+2, because the replay takes that issue slot. The stall that does this is the
scoreboard's.

===================  =====  ======  ======================================================
signal               width  timing  meaning
===================  =====  ======  ======================================================
wake_valid           1      reg     an update to (``wake_bank``, ``wake_line``) is in R
                                    this cycle (cycle t)
wake_bank            1      reg     its bank
wake_line            7      reg     its line
wake_seq             6      reg     the sequence number to wake (its number + 1)
wake_hit             1      comb    from the parking buffer, a parked entry matches
replay_valid         1      reg     from the parking buffer, the woken entry enters R at
                                    the end of this cycle (cycle t+2)
replay_bank          1      reg     its bank
replay_line          7      reg     its line
replay_seq           6      reg     its sequence number (to the scoreboard, which
                                    advances the expected number and sends the next wake)
replay_store         1      comb    from the tag macro
replay_mask          16     comb    from the tag macro
replay_data          512    comb    from the two data macros
parked_count         7      reg     from the parking buffer, valid entries (0 to 64)
flush_discard_valid  1      reg     from the parking buffer, pulse for each parked entry
                                    that the flush walk discards
flush_discard_bank   1      reg     its bank
===================  =====  ======  ======================================================

A replay always has ``r_zero`` = 0 in R, because its predecessor cleared the line's
ZERO flag three cycles earlier. The issue takes the replay when ``replay_valid`` and
``s_issue`` are both high, but the scoreboard never lets that happen.

Issue to lanes and banks
------------------------

These are the stage registers of the issue. Lane j takes bits [32j+31:32j] of a
512-bit bus and bit j of a mask.

=============  =====  ======  ==========================================================
signal         width  timing  meaning
=============  =====  ======  ==========================================================
r_valid        1      reg     an update is in R
r_bank         1      reg     its bank
r_line         7      reg     its line (staging read address)
r_zero         1      reg     the line reads as zero, so the bank does not read it
r_data         512    reg     lane elements
m_valid        1      reg     an update is in M
m_bank         1      reg     bank whose read data the lanes register
m_line         7      reg     line (to the scoreboard for the hazard check)
a1_valid       1      reg     an update is in A1
a1_zero        1      reg     operand is +0 in every lane
a1_forward     2      reg     operand source (0 read data, 1 W at distance 3, 2 P1 at
                              4, 3 P2 at 5)
a1_store       1      reg     store
a1_mask        16     reg     lane mask
a2_valid       1      reg     an update is in A2
a3_valid       1      reg     an update is in A3
w_valid        1      reg     an update is in W and is written at the end of the cycle
w_bank         1      reg     its bank
w_line         7      reg     its line
w_mask         16     reg     lanes written, already ORed with the line's zero
p1_valid       1      reg     the W result moves to P1
w_result       512    reg     from the lanes, the W register of every lane
=============  =====  ======  ==========================================================

The scoreboard takes ``r_valid``, ``r_bank``, ``r_line``, ``m_valid``, ``m_bank`` and
``m_line`` on its port list but does not use them. It keeps its own copy of R,
loaded from ``s_issue`` and ``replay_valid``, for the table write, the wake and
the hazard check, and what will be in M is what is in that copy now.

Banks to scoreboard and lanes
-----------------------------

=============  =====  ======  ==========================================================
signal         width  timing  meaning
=============  =====  ======  ==========================================================
zero_flags0    128    reg     ZERO flag per line of bank 0 (set reads as +0.0)
zero_flags1    128    reg     the same for bank 1
seq_clear      [1:0]  reg     pulse at the bank's close, at the end of which the
                              scoreboard clears the bank's expected table to 0
flushed        [1:0]  reg     the epoch that is open in the bank is marked flushed
                              (a closed bank is never marked)
read_data0     512    macro   bank 0 read data, valid in the cycle after the read
read_data1     512    macro   the same for bank 1
=============  =====  ======  ==========================================================

A bank reads for the update in R when ``r_valid``, ``r_bank`` = b and not
``r_zero``. It clears the ZERO flag of ``r_line`` at the end of every R cycle with
``r_valid`` and ``r_bank`` = b. An update of the same line never issues from S in
that cycle or the next, because of the three-cycle spacing, so ``s_zero`` needs no
bypass. The bank writes ``w_result`` at the end of a W cycle with ``w_valid`` and
``w_bank`` = b, under ``w_mask``. Every W write and every discard (``discard_*`` and
``flush_discard_*``) counts its bank's in-flight number down.

Banks and drain
---------------

A bank closes when its epoch has F flits and nothing of it is in flight. The drain
unit reads one closed bank at a time. It reads line 0 to 127 whenever the bank's
read port is free, and the bank leaves DRAINING once its last line is read, so the
other bank's drain can start while the last beats are still on their way. The
completion record follows after the last beat has been accepted. The record's
counts are taken from the bank when the drain starts.

================  =====  ======  =====================================================
signal            width  timing  meaning
================  =====  ======  =====================================================
bank_closed       [1:0]  reg     the bank has closed and waits for the drain
drain_start       [1:0]  comb    from the drain, pulse in the cycle at whose end the
                                 drain of this bank starts (the bank goes DRAINING,
                                 and its flit and epoch counts restart)
drain_done        [1:0]  reg     from the drain, pulse after the last line of the bank
                                 has been read (the bank leaves DRAINING)
drain_read        1      comb    from the drain, read request for ``drain_line``
drain_bank        1      reg     from the drain, bank being drained
drain_line        7      reg     from the drain, line to read
drain_grant       [1:0]  comb    the read port takes the request this cycle (no update
                                 reads the same bank)
drain_zero        [1:0]  comb    ZERO flag of ``drain_line`` before the read sets it
epoch_flits0      16     reg     bank 0 flits of the epoch (F)
epoch_dropped0    16     reg     bank 0 elements dropped in the epoch, saturating
epoch_discarded0  16     reg     bank 0 updates discarded in the epoch, saturating
epoch_flushed0    1      reg     bank 0 epoch marked flushed
epoch_flits1      16     reg     the same for bank 1
epoch_dropped1    16     reg
epoch_discarded1  16     reg
epoch_flushed1    1      reg
================  =====  ======  =====================================================

The drain sets the ZERO flag of ``drain_line`` at the end of a granted cycle.

Registers and the core
----------------------

================  =====  ======  =====================================================
signal            width  timing  meaning
================  =====  ======  =====================================================
flits             16     reg     FLITS register (1 to 65535), to the banks
drain_base        26     reg     drain address bits 39:14, to the drain
flush             1      reg     pulse after CTRL.FLUSH is written with 1, to the banks
                                 and the parking buffer
bank_state0       2      reg     from bank 0, state (0 ACCUM, 1 CLOSING, 2 DRAINING)
bank_state1       2      reg     from bank 1, the same
overrun           1      reg     from the ingress, a flit was dropped with the FIFO
                                 full and the ingress is halted, held until the core
                                 reset
record_done       1      reg     from the drain, pulse after a completion record was
                                 accepted
================  =====  ======  =====================================================

The registers also take ``flit_done``, ``flit_dropped``, ``parked_count`` and ``stuck``
from the tables above. A bank in CLOSING that has closed and waits for the drain
still reads as CLOSING.

Port lists
----------

The top connects the three units below by these port names, in this order, with
the widths of the tables above. Each also takes ``clk``, ``reset_n`` and ``scan_en``
first.

============== ======================================================================
module         ports after the common inputs
============== ======================================================================
sae_scoreboard ``x2_valid``, ``x2_bank``, ``x2_line``, ``x2_seq``, ``x2_store``, ``x2_mask``,
               ``x2_data``, ``stall``, ``zero_flags0``, ``zero_flags1``, ``seq_clear``,
               ``flushed``, ``r_valid``, ``r_bank``, ``r_line``, ``m_valid``, ``m_bank``,
               ``m_line``, ``replay_valid``, ``replay_bank``, ``replay_line``,
               ``replay_seq``, ``wake_valid``, ``wake_bank``, ``wake_line``, ``wake_seq``,
               ``wake_hit``, ``parked_count``, ``s_issue``, ``s_park``, ``s_bank``,
               ``s_line``, ``s_seq``, ``s_store``, ``s_zero``, ``s_mask``, ``s_data``,
               ``discard_valid``, ``discard_bank``, ``stuck``
sae_parking    ``s_park``, ``s_bank``, ``s_line``, ``s_seq``, ``s_store``, ``s_mask``,
               ``s_data``, ``wake_valid``, ``wake_bank``, ``wake_line``, ``wake_seq``,
               ``wake_hit``, ``replay_valid``, ``replay_bank``, ``replay_line``,
               ``replay_seq``, ``replay_store``, ``replay_mask``, ``replay_data``,
               ``flush``, ``flush_discard_valid``, ``flush_discard_bank``,
               ``parked_count``
sae_issue      ``s_issue``, ``s_bank``, ``s_line``, ``s_store``, ``s_zero``, ``s_mask``,
               ``s_data``, ``replay_valid``, ``replay_bank``, ``replay_line``,
               ``replay_store``, ``replay_mask``, ``replay_data``, ``r_valid``,
               ``r_bank``, ``r_line``, ``r_zero``, ``r_data``, ``m_valid``, ``m_bank``,
               ``m_line``, ``a1_valid``, ``a1_zero``, ``a1_forward``, ``a1_store``,
               ``a1_mask``, ``a2_valid``, ``a3_valid``, ``w_valid``, ``w_bank``,
               ``w_line``, ``w_mask``, ``p1_valid``, ``r_upper``, ``m_upper``,
               ``a1_upper``
============== ======================================================================

The scoreboard has no flush input. It discards in S by ``flushed``, and the
parking buffer runs the flush walk itself from ``flush``.

Eight lanes
-----------

With ``LANES`` = 8 a line update takes two cycles through the lanes, lower half
first. ``sae_issue``, ``sae_scoreboard`` and ``sae_bank`` take ``LANES`` and
change in generate branches, and so does the top's lane array. At 16 lanes the
three signals below are 0 and nothing reads them.

=============  =====  ======  ==========================================================
signal         width  timing  meaning
=============  =====  ======  ==========================================================
r_upper        1      reg     from the issue, the beat in R is the upper half (lanes 8
                              to 15 of the line), the second beat of its update
m_upper        1      reg     the same for the beat in M
a1_upper       1      reg     the same for the beat in A1
=============  =====  ======  ==========================================================

R keeps ``r_bank``, ``r_line``, ``r_zero`` and ``r_data`` for the second beat,
and ``r_valid`` stays high for both. Lane j takes bits [32j+31:32j] of
``r_data`` in a lower beat and [32j+287:32j+256] in an upper one, by
``r_upper``, the read data of the same element by ``m_upper`` and mask bit j or
j+8 by ``a1_upper``. The eight lane results go to both halves of ``w_result``,
and ``w_mask`` holds only the lanes of the half in W. Every stage valid bit is
high once per beat, so the bank reads the line in both beats, unless it reads
as zero, and writes each half once.

The scoreboard sets ``stall`` for the cycle after every cycle with ``s_issue``
or ``replay_valid``, so neither is ever high while the second beat is in R. Its
copy of R, the wake and the table write see the first beat only. Each bank
counts an update as two in flight, adding two at ``update_emitted`` and taking
two away at a discard, and one at each W beat.
