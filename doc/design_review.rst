==========================
Bluetail-SAE design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it step by step and reported only faults they could show, each with its
failing case. The plan was then fixed, and a second review of the fixed plan
found six more cases (S1 to S6). Rows L1 to L3 are faults found later by the
bench, the four-state runs and sign-off, in the same form, and the rows from L4
on were found by a review of the RTL as built. Rows R1 to R11 come from the
same kind of review of revision 1 (the parking peak and the ID revision, built
as an ECO), made on its specification before the patch was written. The table keeps
every finding with its fix and the run that covers it. Bench runs are named by
their ``+test`` option, model runs by their ``make`` target, and r1 is the
first full sign-off of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 20 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - 1
     - The hazard check looked only at X2. In the stream L, L, M the second L
       was released after one bubble, entered R two cycles after the first and
       overwrote its add.
     - high
     - The next stall is computed from the update that will be in S (held, else
       X2) against the next R and M.
     - ``+test=hotline`` (L, L, M, L, M, L and every distance up to 7). Model
       runs ``pipeline_x2_hazard``, ``pipeline_review_llm`` and
       ``pipeline_review_llm_fault``
     - Met. ``hotline`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``) at 3 cycles per update
       (``runs/signoff.csv``). The three model runs end as expected, the fault
       variants on updates less than three cycles apart
       (``models/README.rst``).
   * - 2
     - The stall gated the staging and parking read enables. An update in R
       lost its read in the first stall cycle, and with a full buffer a woken
       entry could never be read, so the stall never cleared.
     - high
     - The stall holds the FIFO read to S, the issue into R and the park write
       only. The staging read enable is R's valid bit and the parking read comes
       from the replay scheduler.
     - ``+test=hotline``, ``+test=park`` (64 early updates fill the buffer
       before the due ones wake them). Model runs ``pipeline`` and
       ``pipeline_broken_rule``
     - Met. ``hotline`` and ``park`` pass in the bench check of r10
       (``runs/r10-release-2-0.rst``), and ``pipeline`` and
       ``pipeline_broken_rule`` pass (``models/README.rst``).
   * - 3
     - A replay had no issue slot and no hazard check. It could enter R one or
       two cycles after its predecessor, take the slot of a new update, or meet
       a park on the single-port parking macros.
     - high
     - A wake is a same-line hazard. The woken entry enters R exactly three
       cycles after its predecessor, and the stall covers its parking read and
       issue slot.
     - ``+test=park`` (a chain of six parked updates woken amid new traffic).
       Model run ``pipeline``
     - Met. ``park`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``), and ``pipeline`` passes
       (``models/README.rst``).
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
     - ``+test=park``, ``+test=flush`` (the limit broken over both banks,
       stuck, FLUSH). Model runs ``messages``, ``messages_broken_rule``,
       ``messages_broken_rule_no_flush`` and ``pipeline_broken_rule``
     - Met. ``park`` and ``flush,overrun`` pass in the bench check of r10
       (``runs/r10-release-2-0.rst``). The model runs end as expected,
       ``messages_broken_rule_no_flush`` with the engine stuck
       (``models/README.rst``).
   * - 5
     - One ``rx_seq`` per flit cannot number an unaligned stride-1 stream from
       one peer. Two flits touch one line under the same number, and the epoch
       never closes.
     - medium
     - Sender rule that every line of a flit is due the same next number.
     - ``+test=flush`` (the bank stays in CLOSING with one parked entry until
       FLUSH)
     - Met. ``flush,overrun`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``).
   * - 6
     - A core reset alone emptied the FIFO while the sender kept its credit
       count. Credits were stranded, or over-granted, and a ninth flit
       overran the FIFO.
     - medium
     - ``rst_n`` also resets the receive layer's credit counter, and the engine
       grants 8 credits after its release.
     - ``+test=reset_core`` (the core reset in mid-traffic, first accesses
       after it). Model runs ``messages_reset`` and ``messages_credit_reset``
     - Met. ``reset_core,reset_regack`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``). ``messages_reset`` passes and
       ``messages_credit_reset`` stops on credits not conserved, as expected
       (``models/README.rst``).
   * - 7
     - With ``drain_ready`` and ``cpl_ready`` registered, the output register
       loaded the next line before it knew whether the current one was taken,
       and the line had already been cleared.
     - high
     - Each ready drives the hold enable of its output register and skid buffer
       directly, in about 370 ps.
     - ``+test=backpressure``. Timing of these paths in r1, which closed at
       every corner
     - Met. ``backpressure`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``). r1 closed at every corner
       (``runs/r1-first-signoff.rst``), and release 1.0's worst paths start at
       ``drain_ready`` with +16.1 ps at SS (``runs/r5-closure-signoff.rst``).
   * - 8
     - One epoch bit cannot tell epoch e from e+2, so a fast peer's flits of
       e+2 were counted into e.
     - medium
     - At first a sender rule that e+2 waits for e's completion record. That
       rule is replaced under S4.
     - ``+test=epochs`` (three overlapping epochs). Model run
       ``messages_five_epochs``
     - Met. ``epochs`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``), and ``messages_five_epochs`` passes
       (``models/README.rst``).
   * - 9
     - Back-to-back single-pass tiles ran at about 93%, because each epoch
       waited for the whole drain of its bank.
     - high
     - An update to a draining bank waits only until its own line has been
       read. Completed under S4.
     - ``+test=workload``, 99.2%. Model run ``messages_drain_overlap``
     - Met. ``workload`` gives 99.2% for ``sae``, ``sae_eco`` and
       ``sae_compact`` (``runs/signoff.csv``). ``messages_drain_overlap`` stops
       on a line owned by another epoch, as expected (``models/README.rst``).
   * - 10
     - With the SRAM read in A1, 240 ps of clock to output plus operand select,
       exponent difference and alignment came to 770 to 860 ps against 851.
     - high
     - The read data is registered in its own stage, M.
     - r1, setup slack +20.4 ps at SS with 10% OCV on the SRAM views
     - Met. r1 closed setup at +20.4 ps at SS (``runs/r1-first-signoff.rst``),
       and the released layouts at +16.1 ps in r6 and +17.9 ps in r10
       (``runs/README.rst``).
   * - 11
     - The two parking data macros (33.25 x 46.8 um, pins on the left edge)
       could not both face the expander side by side in the 90 um west zone.
     - medium
     - One is mirrored, so both pin edges share one 10 um channel that opens
       north (76.5 um in all). The run gr-overflow turned the second one too:
       it now faces the rows east of it, where its read data goes, and the
       channel carries the first macro's wires alone.
     - ``check-floorplan`` in CI, and the placement and routing of r1 and of
       gr-overflow
     - Met. ``check-floorplan`` passes with 19 macros in r6 and r10
       (``runs/r6-release.rst``, ``runs/r10-release-2-0.rst``). The gr-overflow
       layout routed with no router violation and no overflow at the parking
       macros (``runs/gr-overflow.rst``).
   * - S1
     - An update held in S kept a stale park decision. With L#1 parked, the
       stream L#0, K#0, L#2 made L#2 park after L#1 had replayed, and nothing
       ever woke it.
     - high
     - Fixed. S re-evaluates its due or park decision in every held cycle,
       against the replay that enters R in that cycle.
     - ``+test=park`` carries the stream, back to back and with an idle cycle.
       Model run ``pipeline_review_stale`` and its fault variant
       ``pipeline_review_stale_fault``
     - Met. ``park`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``). ``pipeline_review_stale`` passes and its
       fault variant strands a parked update, as expected
       (``models/README.rst``).
   * - S2
     - The sender rules allowed an update 64 ahead of its line, whose 6-bit
       number equals the due one, so it was applied early.
     - medium
     - Fixed in the specification. No update may be 64 or more ahead of its
       own line's due number. The global limit stays.
     - ``+test=flush`` sends the broken case, an update 64 ahead of its line,
       and recovers with FLUSH when the epoch does not close
     - Met. ``flush,overrun`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``).
   * - S3
     - The staging banks were not cleared by a core reset, so the first
       epochs after it added to old data.
     - high
     - Fixed. A ZERO flag per line, set by reset and by the drain's read. The
       first update of a line in an epoch adds to +0.
     - ``+test=reset_core`` (sparse epochs after a core reset drain +0 where
       nothing was written). The reset runs also pass from a random start
       state. Model runs ``messages_reset`` and ``messages_zero_flag``
     - Met. ``reset_core`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``) and from a random start
       (``tb/README.rst``). ``messages_reset`` passes and
       ``messages_zero_flag`` stops on its expected error
       (``models/README.rst``).
   * - S4
     - The rule that e+2 waits for e's record held back-to-back single-pass
       epochs to 91% of the line rate. Allowing the overlap instead clashed
       on the 1R1W ports, since the drain wrote zeros behind its read.
     - high
     - Fixed. Epochs are told apart by the programmed flit count, so e+2 may
       follow e's last flit at once. A new-epoch update waits only until its
       line is drained, the drain never writes (ZERO flags), and the read port
       goes to the update first.
     - ``+test=workload``, 99.2%. ``+test=epochs``. Model runs
       ``messages``, ``messages_drain_overlap`` and ``messages_zero_flag``
     - Met. ``workload`` gives 99.2% (``runs/signoff.csv``) and ``epochs``
       passes in the bench check of r10 (``runs/r10-release-2-0.rst``). The
       three model runs end as expected (``models/README.rst``).
   * - S5
     - Initial credits were lost when the receive layer left reset after the
       engine.
     - high
     - Fixed. The first credit comes 16 cycles after the engine's release, and
       the receive layer must leave reset within 16 cycles of ``rst_n`` rising.
     - ``+test=reset_core`` with the sender released 16 cycles late
     - Met. ``reset_core`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``).
   * - S6
     - A store flit did not say whether its data was FP32 or BF16.
     - medium
     - Fixed. Four opcodes, FP32 add, BF16 add, FP32 store and BF16 store.
     - ``+test=opcodes``
     - Met. ``opcodes`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``).
   * - L1
     - The drain waited for each completion record before it read the other
       bank, so each back-to-back single-pass epoch took 135 cycles, 94.8% of
       the line rate.
     - high
     - A bank leaves DRAINING at its last read and the other bank's drain
       starts at once. The record waits for its bank's last beat in a pending
       slot, and a bank's next drain waits for its previous record (commit
       7289eb2).
     - ``+test=workload``, 99.2%. ``+test=epochs`` and
       ``+test=backpressure``, with the order of beats and records checked
       in every run. Model runs ``messages`` and ``messages_record_wait``
     - Met. ``workload`` gives 99.2% (``runs/signoff.csv``), and ``epochs`` and
       ``backpressure`` pass in the bench check of r10
       (``runs/r10-release-2-0.rst``). ``messages`` passes and
       ``messages_record_wait`` stops on a beat that overtakes its record
       (``models/README.rst``).
   * - L2
     - After power-up the core could leave reset before the register port's
       request flop had seen a clock edge in reset, so an unknown request
       could start a spurious core access. Four-state runs showed
       STATUS.flushed unknown.
     - medium
     - The core ignores the request until it has seen the port's synchronized
       reset released (commit fe5823d).
     - ``check-reset-x``, the four-state reset check, which fails on unknown
       read data after a reset
     - Met. ``check-reset-x`` passed among the own checks on the gr-overflow
       layout (``runs/gr-overflow.rst``).
   * - L3
     - The drain address was selected by the output beat's bank after the
       output register, so ``drain_addr`` had logic between its flops and the
       pins. The sign-off electrical check in r1 listed it among 33 ports with
       no buffer.
     - medium
     - Each beat carries the drain base in the output register (commit
       05c9537), and the flow buffers every port (commit 0a09541).
     - The sign-off electrical check, which passed in r2
     - Met. The electrical check passed 13 of 13 items in r2
       (``runs/r2-second-signoff.rst``). The derivative's first whole sign-off
       failed it on an unbuffered ``rst_n``, and attempt 3 passed
       (``runs/compact-closure.rst``).
   * - L4
     - The core performed a write of DRAIN_BASE_LO and raised its
       acknowledge, the register port's synchronizer took it, and ``rst_n``
       fell before ``cfg_ack`` rose. The reset cleared the register, but
       ``cfg_ack`` still rose during the reset and the request dropped, so the
       write was lost.
     - medium
     - The core reset reaches the register port through its own synchronizer
       on ``reg_clk``. While it is asserted the port ignores the acknowledge
       and holds the request, and the core performs the access again after
       its release.
     - ``+test=reset_regack``. The register block's unit test drops
       ``rst_n`` at every 170 ps step of a write, for 8 ``clk`` cycles and
       for 40 ns, with 214 failures before the fix and none after
     - ``reset_core,reset_regack`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``), and ``reset_regack`` failed on the RTL
       before the fix (``tb/README.rst``). The unit test's failure counts are
       not recorded.
   * - L5
     - With FLITS = 128, a ninth flit sent without a credit found the FIFO
       full and dropped line 0 of epoch 0. Bank 0 counted 127 flits, counted
       the first flit of epoch 2 as the 128th of epoch 0 and drained it under
       a normal record, and every later epoch of bank 0 took the first flit of
       the next. Only STATUS.overrun showed it.
     - high
     - An overrun halts the ingress until the core reset. Every later flit is
       dropped uncounted, ``rx_credit`` is low from the edge after the one
       that samples the overrun flit, the epoch that lost the flit stays open,
       and STATUS.overrun stays set through CLEAR.
     - ``+test=overrun``. The front-end unit test drops the first flit of
       epoch 2 behind eight queued flits while the first credits are still
       being granted, and checks that only those eight are counted, epoch 0
       alone drains, and no credit is sampled from two edges after the
       overrun flit. The old ingress failed it on every seed
     - ``flush,overrun`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``), and ``overrun`` failed on the ingress
       before the fix (``tb/README.rst``). The front-end unit test's result is
       not recorded.
   * - L6
     - A FLUSH while a bank had closed and waited for the drain port. The
       interface said that nothing of such a bank was marked, but not whether
       that held for its next epoch, which the message model does mark, nor
       why.
     - low
     - None in the RTL, which marks nothing of such a bank. The interface
       now says that its next epoch is not marked either, because its flits
       wait at the FIFO head and none of its updates can have parked.
     - ``+test=flush``. The front-end unit test sends FLUSH while epoch 2
       waits behind the held record of epoch 0 and checks that neither it
       nor epoch 4 is marked
     - ``flush,overrun`` passes in the bench check of r10
       (``runs/r10-release-2-0.rst``). The front-end unit test's result is not
       recorded.
   * - L7
     - ``LANES`` = 8, inside the specification's range, elaborated but had no
       two-beat path. The issue sent each update through the lanes once and
       the top repeated lanes 0 to 7 on lanes 8 to 15, so a stride-1 flit of
       0.0 to 15.0 drained as 0.0 to 7.0 twice while ID reported 8 lanes. Any
       other lane count elaborated too.
     - high
     - Each update takes two beats through R, lower half first, with the
       stall set in the second beat, forwarding and the write by half and
       two in-flight counts per update. Counts other than 8 and 16 stop
       elaboration. At 16 lanes the netlist is unchanged (commit 0938baf).
     - ``make bench-lanes8``, the whole bench at 8 lanes. The directed test
       in ``tests/two_beat``, and ``make equiv-frozen`` for 16 lanes
     - ``make bench-lanes8`` passes all twelve entries at 100.0% of the 8-lane
       peak (``tb/README.rst``), and ``make equiv-frozen`` proved the 16-lane
       netlist equal (``tools/README.rst``). The result of ``tests/two_beat``
       after the fix is not recorded.

   * - R1
     - A CLEAR during a chain of 63 parked updates to one line. The count
       falls by one every three cycles, so a CLEAR that takes effect 88
       cycles into the chain loads 33. A model that frees every entry when
       the chain's first update arrives expects 0, and one that frees each
       entry when it is applied expects 34.
     - medium
     - The interface says that an entry leaves the count when it is woken,
       three cycles before it is applied, that a read is exact only while
       nothing is in flight, and how a bench bounds it otherwise.
     - ``+test=park,parkpeak``, which holds every PARK_PEAK read between the
       bounds that the interface gives, and the register block test in
       ``make eco-regs``
     - Met. ``park,parkpeak`` passes in sign-off's bench check and at both lane
       counts, and the register block test passes 4,474 checks
       (``eco/README.rst``).
   * - R2
     - A CLEAR at the edge after a new peak (counts 56, 57, 56). The text
       said that CLEAR loads the count at its edge and took that as the
       value after the edge, which gives 56, where the register keeps 57.
     - low
     - The count at an edge is the value held before it, as a read sampled
       there returns. The example and the rows for a CLEAR at and after a
       new peak say so.
     - ``make eco-regs``, which sweeps the CLEAR over 48 offsets around a
       peak and checks every edge
     - Met. The register block test passes 4,474 checks at 16 and at 8 lanes,
       and fails on the bad block whose CLEAR loads 0 (``eco/README.rst``).
   * - R3
     - CLEAR restarts the peak and clears the sticky bits. A monitor that
       restarts the peak every second also clears a range_error that an
       error handler has not read yet, and a peak between a read and the
       next CLEAR is seen in neither interval.
     - medium
     - None in the register. CLEAR restarting the peak with the sticky
       bits is the behaviour asked for. The interface says that CLEAR now
       restarts the peak and states the gap between a read and a CLEAR.
     - ``+test=park,parkpeak`` (CLEAR restarts at 40, not 0 and not 64)
     - Met. ``park,parkpeak`` passes in sign-off's bench check and at both lane
       counts (``eco/README.rst``).
   * - R4
     - Eight FP32 flits at stride 6 with sequence numbers 0 to 7 touch the
       same 16 lines. Each update is due when it arrives, so nothing parks
       and PARK_PEAK reads 0, while sender rule 2 counts up to 112 updates
       ahead of their due number.
     - medium
     - The interface says that PARK_PEAK counts parked entries only, never
       exceeds the rule 2 count, and what a value below 64 and a value of
       64 tell.
     - Text only
     - None needed, the fix is text only.
   * - R5
     - The seven new flops must join a scan chain, which changes the
       scan-inserted netlist and one chain's length.
     - medium
     - The flops are spliced into chain 11 between two ``clk`` flops of
       ``sae_regs``, away from its ends, so ``scan_out`` keeps its driver.
       Chain 11 grows from 1,158 to 1,165 flops. The release notes say so.
     - ``check-scan`` on the ECO layout (every chain shifted), and shift
       timing in the ECO's whole sign-off
     - Met. The scan check shifts 1,536 bits through all 16 chains with chain
       11 at 1,165 flops, and shift setup at SS is +237.4 ps
       (``runs/eco-park-peak.rst``).
   * - R6
     - The frozen clock tree gains seven sinks, and fill must be taken out
       where the new cells go.
     - low
     - Frozen means that no clock cell is added, moved or resized. The new
       flops hang on an existing leaf net, and the sign-off configuration
       names them as the tree's only exception.
     - Sign-off's frozen check, and ``check-clock`` on the ECO layout
     - Met. The frozen check passed 7 of 7 items from the second run on, after
       126 rerouted nets in the first, and ``make eco-checks`` passed
       (``runs/eco-park-peak.rst``).
   * - R7
     - The new logic taps ``parked_count``, which also feeds the full-buffer
       term of the stall register, a risk path.
     - low
     - The stall and broadcast slack are reported again on the ECO layout.
     - ``check-risk-paths`` on the ECO's whole sign-off run
     - Met. The stall register has +62 ps setup and +24 ps hold, the broadcast
       +92 ps and +12 ps, as in release 1.0 (``runs/eco-park-peak.rst``).
   * - R8
     - Revision 1 named no run for PARK_PEAK or the ID revision, no 8-lane
       run and no sign-off configuration.
     - medium
     - The specification lists the runs and the ECO's sign-off
       configuration, with its frozen table and goals.
     - ``make eco-bench eco-bench-lanes8 eco-regs``, and the ECO's whole
       sign-off
     - Met. The three targets pass (``eco/README.rst``), and the ECO's whole
       sign-off gave SIGNOFF PASS in r9 and r10 (``runs/r9-release-1-1-1.rst``,
       ``runs/r10-release-2-0.rst``).
   * - R9
     - A read while the value changes could be taken at any edge, even
       after ``cfg_ack``.
     - low
     - The value is that of one edge between the rise of ``cfg_req`` and
       the rise of ``cfg_ack``.
     - Text only
     - None needed, the fix is text only.
   * - R10
     - The outputs table says ``cfg_rdata`` holds through a core reset, and
       the text says that the read data of an access completed just before
       it is undefined.
     - low
     - One sentence now says both, and that the requester must not use the
       data.
     - Text only
     - None needed, the fix is text only.
   * - R11
     - CTRL = 3 (FLUSH and CLEAR in one write). The flush walk starts after
       the CLEAR's edge, so PARK_PEAK restarts at the count before the walk
       (64 after a stall), not 0.
     - low
     - A row of the interface's table of where requests meet says so.
     - Not run. It follows from the CLEAR rule, which ``make eco-regs``
       checks
     - Not run. The register block test passes its 4,474 checks
       (``eco/README.rst``), and no result for this case is recorded.

The same review found one fault outside revision 1. A FLUSH written while the
core is in reset, or caught by the reset, is performed after the release and
marks epochs 0 and 1, so their early updates are discarded. The RTL is frozen
at release 1.0 and revision 1 does not change it, so the interface now states
the outcome in its table of where requests meet. No run covers it.

The first review also recomputed and found sound the pin counts against the
edges, the macro area, the east zone's macro rows and lane columns, the room
for hold buffers in the channels, the port paths inside the 340 and 425 ps
budgets, the forwarding distances against the read-during-write hazard of the
1R1W macros, the credit loop (about 5 cycles against 8 entries), the wrap of
the 6-bit sequence numbers and the cell estimate against the sign-off limit.

Review of the derivative plan
=============================

The plan of the compact derivative (release 2.0) was reviewed against the
requirements and the records of the released design, and fixed as the rows
below say. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 20 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - D1
     - The plan promised no global-route overflow while taking area from the
       10 um parking channel and the mouth band and moving the scoreboard
       next to the parking macros. That is the placement of r3, which packed
       the scoreboard's data register at 90 to 96% at the channel's mouth and
       ended 163 tracks over. The lower core also shrinks the crossbar's cut
       above the macros from 84.1 to 77.9 um (7.4%), where release 1.0
       already used 69 of about 70 M4 tracks and 57 of about 60 M6 tracks in
       every 5 um.
     - high
     - The channel and the mouth band stay. Only the parking match, the tag
       compare and the stall logic move next to the tag macro. The grid gives
       the crossbar its M4 tracks back by the pitch or the place of its M5
       strap pairs, within the block's 1.5% IR share.
     - Global route of the derivative at 0 tracks over capacity before
       detailed routing, with its congestion map kept in runs/
     - Open (``compact-flow-groute-overflow`` in ``signoff/pending``). The
       global route ends 25 tracks over capacity on 28 gcell edges, all with
       free tracks, and detailed routing is clean
       (``runs/r10-release-2-0.rst``, ``runs/compact-closure.rst``).
   * - D2
     - IR headroom was counted against the whole 3%, but the drops of the
       block and the chip grid add. The integration notes of release 1.0
       give the chip grid 2.0% on VDD and 1.8% on VSS, so a derivative at
       1.6% on VSS passes a 3% bar and the two come to 3.4%.
     - medium
     - The derivative's share is 1.5% per rail, locked as its IR limit, and
       its integration notes give the chip grid the other 1.5%.
     - Sign-off's IR check on the derivative against 1.5%
     - Met. The IR check in r10 gives 1.41% on VDD and 1.30% on VSS against
       1.5% (``runs/r10-release-2-0.rst``).
   * - D3
     - The plan gave 71.9% at the floorplan without the tap cells. With them
       it is about 72.5% (release 1.0 reads 66.0% without and 66.6% with),
       over the 72% ceiling of the release 1.0 floorplan check, so the first
       layout of the derivative would fail that check.
     - medium
     - Every figure counts the taps (72.5% at the floorplan, about 77.6%
       routed if nothing is recovered). The derivative's floorplan check has
       its own band, with the die limit as its reason.
     - ``check-floorplan`` on the derivative's floorplan, and once on a
       floorplan outside its band
     - Met. ``check-floorplan`` reads 72.5% at the floorplan in r10, inside the
       70 to 75% band. It failed on its bad input (release 1.0's floorplan,
       66.6%) on the working build of the same commit
       (``runs/r10-release-2-0.rst``, ``checks/README.rst``).
   * - D4
     - An RTL change for the derivative could only be a new patch in
       ``eco/patches/``, which make applies to the ECO's sources too. The
       netlist of release 1.1.1, its equivalence reference and its recorded
       figures would then change under it.
     - medium
     - The derivative makes no RTL change. A report that shows the outline
       needs one ends the attempt, and the die target is listed as missed.
     - ``make signoff`` after the derivative lands. The final DEFs of
       releases 1.0 and 1.1.1 equal their checksums, and ``sae_eco`` signs
       off with its record
     - Met. No RTL changed (``doc/release_notes.rst``). In r10 the final DEFs
       of 1.0, 1.1 and 1.1.1 kept their checksums and ``sae_eco`` gave SIGNOFF
       PASS (``runs/r10-release-2-0.rst``).
   * - D5
     - The testbench lock covered ``tb/`` and the bench patch, but the run
       list sits in the design file, so dropping ``+test=park,parkpeak``
       changed no locked file. A lock is also compared only where the locked
       copy sits beside the checkout.
     - medium
     - ``eco/design.json`` is locked too, and the derivative's sign-off
       configuration names it. The release check is made from a clone with
       the lock beside it.
     - ``signoff lock`` passes with the derivative's configuration in place,
       and the release run's log shows the lock compared
     - Met. r10 ran from a clone beside the lock, and every sign-off compared
       it, with ``lock`` at 3 of 3 items in the ``--release`` run
       (``runs/r10-release-2-0.rst``).

Review of the speed grade plan
==============================

The plan of the speed grade (release 3.0) was reviewed against the
requirements, the records of releases 1.0 and 2.0 and release 1.0's routed
layout timed at 800 ps, and fixed as the rows below say. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - S1
     - The ready paths into clock gates have about 225 ps, not 350 ps. The
       drain's skid and output gates are clocked about 70 ps ahead of the
       port registers' mean at SS and their enable setup is 40 to 55 ps
       (87 to 96 ps as measured on release 2.0), so release 2.0's worst path
       of this kind (+17.9 ps at 851 ps) reads about -33 ps at 800 ps.
     - high
     - The budget is written with the gate lead and the enable setup. The
       ready gates drive their flops directly and take their clock from a
       later branch, so that the lead falls to the gate's delay, and the
       ready logic, counters and gates stand in one region by the east
       pins. Port registers keep their place in the tree.
     - Every endpoint of ``drain_ready`` and ``cpl_ready`` at SS at 800 ps
       with the gate lead (``make report-speed-paths``), on the remeasured
       2.0 layout and each speed-grade layout; port skew in sign-off; the
       backpressure bench runs
     - Met in part. Every ``drain_ready`` endpoint passes (worst +18.7 ps,
       2.0 at 800 ps -19.5 ps) and ``cpl_ready`` keeps +38.9 ps; port skew
       25.4 ps. The skid gates lead by 38 to 43 ps (60 to 63 in group 0)
       from one buffer below their leaf. Driving the 64 flops of a gate
       directly gave 155 ps of clock slew and moved the port registers, so
       the gates keep the tree's buffers and the output gates keep their
       place. The ready column by the east pins holds the 55 cells in about
       1,200 um2 (run record "fast-closure")
   * - S2
     - The drop under the crossbar has no margin, and a strap there is the
       routing wall that release 2.0 removed. 1.41% x 851/800 is 1.50%
       against the locked 1.5% before any added cell, with the worst point
       near (66, 55) um between the kept pairs at 55.4 and 77.0 um.
     - high
     - Margin without via stacks in the crossbar's rows of that column. The
       locked drop limit ranks above the overflow goal, and the first layout
       works to 1.45%.
     - ``--only power,ir`` with the workload at 800 ps on the remeasured 2.0
       layout and on each layout, with the overflow and congestion map
       beside it
     - Met. 1.05% on VDD and 1.26% on VSS at 800 ps (2.0 at 800 ps: 1.49%
       and 1.39%). The pair at 66.2 um keeps its stacks only over y = 62 to
       80 um, below the crossbar's rows. The overflow goal is missed, 44
       tracks against 2.0's 25 (``fast-flow-groute-overflow``, open)
   * - S3
     - The power workload would run at 851 ps. The locked design file gives
       ``clk`` 0.851 ns, the bench adds that period, and sign-off's power
       check needs the constraints' period within 1%, so the check fails or
       reads about 6% low, and the drop with it.
     - medium
     - The speed grade's configuration gives its workload the 800 ps period
       as a plusarg. No locked file changes.
     - ``--only power,ir`` shows the workload at 800 ps and about 214 to
       217 mW, and once with release 2.0's workload line the check is seen to
       fail
     - Met. The workload runs 2,056 ns at 800 ps and reads 212.7 mW (2.0's
       layout at 800 ps: 213.7 mW). With release 2.0's line the check fails
       on the period (``tests/cases/fast/sae_fast_workload_851.toml``)
   * - S4
     - As a drop-in part the two drops sum to more than 3%. The chip grid was
       given 1.5% at release 2.0's current, at 851/800 of that current it
       drops about 1.60%, and with the block at 1.5% the rail sees about
       3.1%.
     - medium
     - The integration notes give the chip grid's 1.5% at release 3.0's
       current per slot, and say that a chip grid checked only at 2.0's power
       is checked again.
     - A table in the integration notes summing the block's sign-off drop
       and the chip grid's allowance at 3.0's current, at most 3% per rail
     - Met. The integration notes give the current per slot and the sum per
       rail at 3.0's current (section Release 3.0)
   * - S5
     - Skew cannot close the adder loop. In the lanes ``w_register`` feeds the
       operand select, A2 and A3 and back, so a delayed ``w_register`` clock
       passes A3 and takes the forward path down by as much.
     - low
     - Each lane's loop sum is reported after synthesis and on each layout
       and closed by sizing and Vt. No skew on the loop, and a loop sum below
       zero after the third attempt is the report for an RTL change.
     - A per-lane table of the three stages and their sum on each run, and
       sign-off's setup slack
     - Met. Every lane's loop sum is positive, worst +99.7 ps (lane 0), with
       no skew on the loop; on 2.0 at 800 ps lane 7 reads -22.5 ps (-26.0 ps,
       and lane 10 -4.5 ps, by the router's timer)
