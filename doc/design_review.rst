==========================
Bluetail-SAE design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it step by step and reported only faults they could show, each with its
failing case. The plan was then fixed, and a second review of the fixed plan
found six more cases (S1 to S6). The table keeps every finding with its fix and
the run that covers it. A run marked planned has not landed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The hazard check looked only at X2. In the stream L, L, M the second L
       was released after one bubble, entered R two cycles after the first and
       overwrote its add.
     - high
     - The next stall is computed from the update that will be in S (held, else
       X2) against the next R and M.
     - ``+test=hazard`` with L, L, M and L, M, L and an assertion on the R
       spacing, pipeline model (planned)
   * - 2
     - The stall gated the staging and parking read enables. An update in R
       lost its read in the first stall cycle, and with a full buffer a woken
       entry could never be read, so the stall never cleared.
     - high
     - The stall holds the FIFO read to S, the issue into R and the park write
       only. The staging read enable is R's valid bit and the parking read comes
       from the replay scheduler.
     - ``+test=hazard``, ``+test=park`` with a full buffer and a wake, pipeline
       model (planned)
   * - 3
     - A replay had no issue slot and no hazard check. It could enter R one or
       two cycles after its predecessor, take the slot of a new update, or meet
       a park on the single-port parking macros.
     - high
     - A wake is a same-line hazard. The woken entry enters R exactly three
       cycles after its predecessor, and the stall covers its parking read and
       issue slot.
     - ``+test=park`` with chains of parked updates amid new traffic, pipeline
       model (planned)
   * - 4
     - A bound on early updates per line does not protect the shared buffer.
       With a second peer 65 lines ahead of the first, 64 entries park, the
       65th must park with none due, and everything stops. The full-buffer
       stall also could not tell a due update from an early one.
     - high
     - A global limit of 64 early updates in the engine. The due lookup moves to
       X2 with bypass, and the full-buffer stall is set only when the next
       update must park. A broken limit stalls, shows in STATUS and is
       flushed by a register command.
     - Message model, ``+test=park`` with 64 early updates then the due one,
       ``+test=flush`` (planned)
   * - 5
     - One ``rx_seq`` per flit cannot number an unaligned stride-1 stream from
       one peer. Two flits touch one line under the same number, and the epoch
       never closes.
     - medium
     - Sender rule that every line of a flit is due the same next number.
     - Interface and integration notes, ``+test=flush`` shows the outcome
       (planned)
   * - 6
     - A core reset alone emptied the FIFO while the sender kept its credit
       count. Credits were stranded, or over-granted, and a ninth flit
       overran the FIFO.
     - medium
     - ``rst_n`` also resets the receive layer's credit counter, and the engine
       grants 8 credits after its release.
     - ``+test=reset`` with the core reset alone in mid-traffic, ``+test=credit``
       (planned)
   * - 7
     - With ``drain_ready`` and ``cpl_ready`` registered, the output register
       loaded the next line before it knew whether the current one was taken,
       and the line had already been cleared.
     - high
     - Each ready drives the hold enable of its output register and skid buffer
       directly, in about 370 ps.
     - ``+test=backpressure``, the timing run's report of these paths (planned)
   * - 8
     - One epoch bit cannot tell epoch e from e+2, so a fast peer's flits of
       e+2 were counted into e.
     - medium
     - At first a sender rule that e+2 waits for e's completion record. That
       rule is replaced under S4.
     - ``+test=epoch`` with three and more back-to-back epochs (planned)
   * - 9
     - Back-to-back single-pass tiles ran at about 93%, because each epoch
       waited for the whole drain of its bank.
     - high
     - An update to a draining bank waits only until its own line has been
       read. Completed under S4.
     - ``+test=workload`` (FIGURE line_rate_pct) (planned)
   * - 10
     - With the SRAM read in A1, 240 ps of clock to output plus operand select,
       exponent difference and alignment came to 770 to 860 ps against 851.
     - high
     - The read data is registered in its own stage, M.
     - Placed timing at the slow corner (planned)
   * - 11
     - The two parking data macros (33.25 x 46.8 um, pins on the left edge)
       could not both face the expander side by side in the 90 um west zone.
     - medium
     - One is mirrored, so both pin edges share one 10 um channel that opens
       north (76.5 um in all).
     - The floorplan run and the floorplan check in CI (planned)
   * - S1
     - An update held in S kept a stale park decision. With L#1 parked, the
       stream L#0, K#0, L#2 made L#2 park after L#1 had replayed, and nothing
       ever woke it.
     - high
     - S re-evaluates its due or park decision in every held cycle, against the
       expected number as updated by the issue in that cycle.
     - ``+test=park`` directed stream, pipeline model (planned)
   * - S2
     - The sender rules allowed an update 64 ahead of its line, whose 6-bit
       number equals the due one, so it was applied early.
     - medium
     - Sender rule that no update is 64 or more ahead of its own line's due
       number. The global limit stays.
     - Interface and integration notes, ``+test=flush`` shows the broken
       case's outcome (planned)
   * - S3
     - The staging banks were not cleared by a core reset, so the first
       epochs after it added to old data.
     - high
     - A ZERO flag per line, set by reset and by the drain's read. The first
       update of a line in an epoch adds to +0.
     - ``+test=reset`` from a random start state with arbitrary SRAM contents
       (planned)
   * - S4
     - The rule that e+2 waits for e's record held back-to-back single-pass
       epochs to 91% of the line rate. Allowing the overlap instead clashed
       on the 1R1W ports, since the drain wrote zeros behind its read.
     - high
     - Epochs are told apart by the programmed flit count, so e+2 may follow
       e's last flit at once. A new-epoch update waits only until its line is
       drained, the drain never writes (ZERO flags), and the read port goes to
       the update first.
     - ``+test=workload`` with back-to-back single-pass epochs (FIGURE
       line_rate_pct) (planned)
   * - S5
     - Initial credits were lost when the receive layer left reset after the
       engine.
     - high
     - The first credit comes 16 cycles after the engine's release, and the
       receive layer must leave reset within 16 cycles of ``rst_n`` rising.
     - ``+test=reset`` with a sender model whose reset release is delayed
       (planned)
   * - S6
     - A store flit did not say whether its data was FP32 or BF16.
     - medium
     - Four opcodes, FP32 add, BF16 add, FP32 store and BF16 store.
     - ``+test=opcode`` (planned)

The first review also recomputed and found sound the pin counts against the
edges, the macro area, the east zone's macro rows and lane columns, the room
for hold buffers in the channels, the port paths inside the 340 and 425 ps
budgets, the forwarding distances against the read-during-write hazard of the
1R1W macros, the credit loop (about 5 cycles against 8 entries), the wrap of
the 6-bit sequence numbers and the cell estimate against the sign-off limit.
