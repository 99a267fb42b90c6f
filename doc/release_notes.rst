==========================
Bluetail-SAE release notes
==========================

Release 3.1.2
=============

Release 3.1.2 corrects the interface, the specification and the notes that repeat them where
they said something the design does not do or could be read two ways. No RTL, constraint,
flow setting, test or layout changed. The main changes a sender or a NoC stop will notice:

* Sender rule 2 counts what the sender sees. An update counts unless all updates of its line
  with lower numbers were sent before it and none of them still counted, and it counts until
  the 208th ``clk`` cycle after the credit of the last flit that carries one of them. The
  specification derives the bound (200 cycles at 16 lanes, 206 at 8) and shows why the
  parking buffer still cannot fill, also during a flush walk. In-order traffic, such as eight
  flits numbered 0 to 7 to the same lines, no longer counts.
* A FLUSH during a full-buffer stall discards the waiting update within three cycles and lets
  the link move while the walk goes on. An entry woken during the walk counts as discarded
  only if the walk discards it.
* FLITS is taken at the edge after the epoch's first flit leaves the FIFO, a write of 0 to
  [15:0] stores 1, STATUS.flushed is set at the FLUSH edge, ``rx_credit`` first goes high at
  the 17th to 20th edge after ``rst_n`` rises, and flits dropped after an overrun are not
  counted in DROPPED.
* With ``drain_ready`` held high the drain port sends one beat per cycle, except for a cycle
  lost each time an update of the draining bank takes its read port, and leaves at least one
  idle cycle between two drains. The last read of a drain waits only while the previous
  record is in the pending slot, which never holds it up in practice, so a whole drain can go
  out while the previous record is untaken.
* The register port's requester is reset with the port, so ``cfg_req`` is low from the fall
  of ``reg_rst_n``.

The specification also lists where the bench does not keep these rules: its park run counts
up to 102 updates by the new rule 2 (74 at 8 lanes), and its requester keeps ``cfg_req`` high
up to one ``reg_clk`` edge into a port reset.

Release 3.1.2 is commit 26cc73c. It changes only documents against 3.1.1, so the sign-offs of
run r13 stand for it, and run r14 ran ``signoff run signoff/sae_fast.toml --release`` on r13's
build with 26cc73c checked out, to SIGNOFF PASS (``runs/r14-release-3-1-2.rst``).

Known and open in release 3.1.2: the items of release 3.0 below, and the bench's two
differences from the interface above.

Release 3.1.1
=============

Release 3.1.1 restores two landing checks. No RTL, constraint, flow setting or layout
changed, and every sign-off reads as in release 3.1.

* The flow gate holds a failed item open only up to the figure and names of its row in
  ``signoff/pending``. Each row now starts with its count and unit (``44 tracks``, ``2
  unconstrained endpoints (cfg_addr[0], cfg_addr[1])``), and the gate fails a count above the
  row's figure, a name that the row does not list, a row without a figure and an item whose
  report is missing. A bad input with 41 unconstrained endpoints, 3 unclocked register pins, a
  combinational loop and 1,500 tracks of overflow, which the gate passed before, now fails it,
  and CI runs it after the gate of each layout.
* CI runs the sign-off command's early check on the speed grade's placed design at every
  landing, as it does for releases 1.0 and 2.0.

Release 3.1.1 is commit ed79521. Run r13 built it from a clean clone with ``make signoff``
(6,188 s), which signed off releases 1.0, 1.1.1, 2.0 and 3.0 again with SIGNOFF PASS, the
figures of release 3.1 and every released final DEF's checksum, and then ran ``signoff run
signoff/sae_fast.toml --release`` to SIGNOFF PASS (``runs/r13-release-3-1-1.rst``).

Known and open in release 3.1.1: the items of release 3.0 below stand.

Release 3.1
===========

Release 3.1 completes the hand-off of every released layout (1.0, 1.1.1, 2.0 and 3.0) for the
chip's scan test. Each layout's views gain timing models of the scan shift mode at SS, TT and
FF (``sae_shift_SS.lib`` and so on) and a description of its sixteen scan chains in shift order
(``sae_scan_chains.txt``), so the chip times shift and generates patterns from the views rather
than from the flat netlist (integration notes, sections Hand-off views, Scan chain description
and Release 3.1). The manifest gives every file's mode, corner and sha256. No RTL, constraint,
flow setting or layout changed: the final DEFs of 1.0, 1.1, 1.1.1, 2.0 and 3.0 rebuild byte for
byte, and the functional views, LEF, netlist, SPEF and SDC of each layout are the files of
release 3.0. The crossbar window's low band in the grid script is now written as plain
statements, with the same DEFs.

The view check now times every view in its own mode and corner and holds it to its library
name and operating point, since the kit's scan flops keep their input checks in both modes and
the two modes' views agree within 0.5 ps on every arc. A new check (``make check-chains``)
walks each chain in the netlist's text and compares it with the description cell by cell, and
shifts random bits through the netlist in the simulator, comparing every described cell's
state.

Release 3.1 is commit 20ad058. Run r12 built it from a clean clone with ``make signoff``
(6,647 s), which signed off releases 1.0, 1.1.1, 2.0 and 3.0 again with SIGNOFF PASS, kept
every released final DEF's checksum and passed the view and chain checks on all four layouts,
and then ran ``signoff run signoff/sae_fast.toml --release`` to SIGNOFF PASS
(``runs/r12-release-3-1.rst``). The sign-off figures of every layout are those of release 3.0
and the earlier releases.

Known and open in release 3.1: the items of release 3.0 below stand.

Release 3.0
===========

Release 3.0 is the speed grade ``sae_fast``, the revision 1 design of release 2.0 closed at
800 ps (1.25 GHz) for the chip's faster grade. It is a drop-in replacement for release 2.0:
the outline, pins and macro places are 2.0's, and its abstract equals 2.0's in outline and
pins. It has its own synthesis at 800 ps and a new layout by the same flow scripts. The chip
takes its new timing views, its clock arrivals and its current of about 304 mA per slot, and
checks its grid again at that current (integration notes, section Release 3.0). No RTL
changed, and the synthesized and routed netlists are proved equal to the revision 1 RTL.

The layout keeps release 2.0's settings with these changes, each found from a path report,
an IR map or a sign-off item (``runs/fast-closure.rst``): the crossbar window of the M5 grid
starts 8 um above the parking mouth band, the M5 pair at 66.2 um keeps its stacks over the
window's lowest 18 um, the drain's ready registers and gates stand in a column by the east
pins, its skid gates take their clock one buffer below their leaf, and the ECO stage repairs
the scan enable's tree with the enable free.

Release 3.0 is commit 4b75a72. Run r11 built it from a clean clone with ``make signoff``,
which rebuilt the 1.0, 1.1, 1.1.1 and 2.0 layouts with their release checksums and signed off
1.0, the ECO, the derivative and the speed grade with the project's own checks, and then ran
``signoff run signoff/sae_fast.toml --release``. The run record is
``runs/r11-release-3-0.rst``. The figures below come from r11.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or goal
     - Release 2.0 (r10)
     - Release 3.0 (r11)
   * - Core clock period
     -
     - 851 ps
     - 800 ps
   * - Die area
     - 26,560 um2 at most
     - 26,556 um2
     - 26,556 um2
   * - Setup slack at SS
     - 0 or more
     - +17.9 ps
     - +16.1 ps
   * - Hold slack at FF and SS
     - 0 or more
     - +2.7 ps, +20.0 ps
     - +3.5 ps, +20.7 ps
   * - Static IR drop, VDD and VSS
     - 1.5%
     - 1.41%, 1.30%
     - 1.05%, 1.26%
   * - Utilization at the floorplan and routed
     -
     - 72.5%, 76.7%
     - 72.8%, 76.9%
   * - Placed cells (without fill and taps)
     - about 73,000
     - 69,842
     - 70,970
   * - SLVT share
     - 35% at most
     - 2.4%
     - 2.3%
   * - Wire length
     -
     - 660,746 um
     - 648,310 um
   * - Global-route overflow
     - 2.0's 25 tracks at most, none the target
     - 25 tracks, open
     - 44 tracks, open
   * - Power at TT, sustained workload
     -
     - 204.2 mW at 851 ps
     - 212.7 mW at 800 ps

Known and open in release 3.0:

- Global-route overflow of 44 tracks on 44 gcell edges, each with free tracks, against 2.0's 25
  (``fast-flow-groute-overflow``). Most lie in the crossbar's densest column on the select
  nets of its multiplexers. Detailed routing is clean.
- The ready column by the east pins holds its 55 cells in about 1,200 um2 that the placer keeps
  other cells out of. A region sized to the cells routed worse (53 tracks).
- The drain's gates keep the tree's buffers under them, rather than driving their flops
  directly as planned, since one gate driving 64 flops gave 155 ps of clock slew.
- Hold at FF closes with 3.5 ps. The ECO stage pads the routed design with 2,002 hold cells to
  the 2 ps margin.
- The items of release 2.0 below stand.

Release 2.0
===========

Release 2.0 is the compact derivative ``sae_compact``. It has the function of release 1.1.1
(revision 1 of the interface, ID 0x5AE10110) and the same ports, pin edges and pin order, 19
macros, clocks, modes and port budgets, laid out again by the same flow scripts in a die of
199.908 x 132.84 um (26,556 um2), 8% below release 1.0's 28,863 um2. A chip with sixteen
copies saves about 36,900 um2. It needs a new abstract, new timing views and a chip grid that
leaves the block 1.5% of the supply per rail (integration notes, section Release 2.0). No RTL
changed, and its netlist is proved equal to the revision 1 RTL.

The layout keeps the 1.0 data flow and floorplan with these changes, each found from a
congestion map, a path report or an IR map (``runs/compact-closure.rst``): the parking match
and stall registers in a region beside the tag macro, M5 strap pairs thinned only over the
crossbar and the middle band, bank channels blocked only in a 2 um strip in front of the pins,
hold repair that buffers only the endpoints that miss, with the kit's delay cells, and the
clock tree evened out again after the SRAM clock buffers.

Release 2.0 is commit 7da14ba. Run r10 built it from a clean clone with ``make signoff``,
which rebuilt the 1.0, 1.1 and 1.1.1 layouts with their release checksums and signed off 1.0,
the ECO and the derivative with the project's own checks, and then ran ``signoff run
signoff/sae_compact.toml --release``. Every sign-off gave SIGNOFF PASS. The run record is
``runs/r10-release-2-0.rst``, and the derivative's closure is in ``runs/compact-closure.rst``.
The figures below come from r10.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or goal
     - Release 1.1.1 (r9)
     - Release 2.0 (r10)
   * - Die area
     - 26,560 um2 at most (2.0)
     - 28,863 um2
     - 26,556 um2
   * - Setup slack at SS, 851 ps
     - 0 or more
     - +16.1 ps
     - +17.9 ps
   * - Hold slack at FF and SS
     - 0 or more
     - +9.7 ps, +27.9 ps
     - +2.7 ps, +20.0 ps
   * - Static IR drop, VDD and VSS
     - 1.5% (2.0), 3% (1.x)
     - 1.00%, 1.19%
     - 1.41%, 1.30%
   * - Utilization at the floorplan and routed
     -
     - 66.6%, 71.3%
     - 72.5%, 76.7%
   * - Placed cells (without fill and taps)
     - about 73,000
     - 72,253
     - 69,842
   * - Wire length
     -
     - 635,094 um
     - 660,746 um
   * - Global-route overflow
     - none
     - 21 tracks (1.0 route)
     - 25 tracks, open
   * - Power at TT, sustained workload
     -
     - 204.9 mW
     - 204.2 mW

Known and open in release 2.0:

- Global-route overflow of 25 tracks on 28 gcell edges, each with free tracks
  (``compact-flow-groute-overflow``). Detailed routing is clean.
- Hold at FF closes with 2.7 ps, and the cells added after synthesis came to 1,079 um2
  against the plan's 1,000 um2.
- The open points of release 1.1.1 below stand for 2.0 as well.

Release 1.1.1
=============

Release 1.1.1 is release 1.1 with the abstract of release 1.0. It has the
function, netlist, placement, scan chains and clock tree of 1.1 (revision 1 of
the interface, ID 0x5AE10110), and only the route of the ECO's changed nets
differs: every changed 1.0 net that only gained pins keeps its 1.0 wire, and
the router adds only the branches to the new pins. The LEF abstract is the
release 1.0 file byte for byte, so the open item of release 1.1
(``eco-lef-obstructions``) is closed, and a chip that holds the 1.0 abstract
keeps it. The timing views, GDS and SPEF are written again from the 1.1.1
layout (integration notes, section Release 1.1.1).

Release 1.1.1 is commit 4b22b3f. Run r9 built it from a clean clone with ``make
signoff``, which rebuilt the 1.0 layout (its final DEF has the release's
checksum) and the release 1.1 layout under its own rule (its final DEF has the
1.1 checksum), ran the ECO on the 1.0 database, signed off both configurations
with the project's own checks, and then ran ``signoff run signoff/sae_eco.toml
--release``. Every sign-off gave SIGNOFF PASS. The run record is
``runs/r9-release-1-1-1.rst``, and the ECO's own record
``runs/eco-park-peak.rst`` (section Third run).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or goal
     - Release 1.1 (r8)
     - Release 1.1.1 (r9)
   * - Setup slack at SS, 851 ps
     - 0 or more
     - +16.1 ps
     - +16.1 ps
   * - Hold slack at FF and SS
     - 0 or more
     - +9.7 and +27.9 ps
     - +9.7 and +27.9 ps
   * - Scan shift setup at SS, 10 ns
     - 0 or more
     - +238 ps
     - +237 ps
   * - Stall register, worst setup and hold
     - reported
     - +62 and +24 ps
     - +62 and +24 ps
   * - Broadcast register, worst setup and hold
     - reported
     - +92 and +12 ps
     - +92 and +12 ps
   * - Static IR drop per rail
     - 3% at most
     - 1.00% VDD, 1.19% VSS
     - 1.00% VDD, 1.19% VSS
   * - Router DRC, KLayout DRC, LVS
     - clean
     - 0, 0, pass
     - 0, 0, pass
   * - Power, sustained workload at TT
     -
     - 204.9 mW
     - 204.9 mW
   * - Cells added, removed, moved; nets routed again
     - 45, 0, 0; 75 at most
     - 45, 0, 0; 75
     - 45, 0, 0; 75
   * - Abstract against release 1.0
     - equal
     - obstructions 3.7 um2 short
     - the same file

Known and open in release 1.1.1:

* A CLEAR that would load 0 instead of the count is caught only by the register
  block test, as in 1.1.
* The open points of release 1.0 below stand for release 1.1.1 as well.

Release 1.1
===========

Release 1.1 is revision 1 of the interface, built as an ECO on the routed
layout of release 1.0. It adds the read-only PARK_PEAK register at 0x20, the
largest parking count since the core reset or the last CLEAR, so that software
can see how close the traffic comes to the 64 entries of sender rule 2 while it
sets the peers' window. ID[15:8] becomes a revision field and reads 1, so ID
reads 0x5AE10110 (0x5AE10108 at 8 lanes). The outline, pins, pin order, the
placement of every 1.0 cell and the clock tree are those of 1.0.

Release 1.1 is commit 27a7e3f. Run r8 built it from a clean clone with ``make
signoff``, which rebuilt the 1.0 layout (its final DEF has the release's
checksum), signed off both configurations with the project's own checks and ran
the ECO on the 1.0 database, and then ran ``signoff run signoff/sae_eco.toml
--release``. Every sign-off gave SIGNOFF PASS. The run record is
``runs/r8-release-1-1.rst``, and the ECO's own record ``runs/eco-park-peak.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or goal
     - Release 1.0 (r6)
     - Release 1.1 (r8)
   * - Setup slack at SS, 851 ps
     - 0 or more
     - +16.1 ps
     - +16.1 ps
   * - Hold slack at FF and SS
     - 0 or more
     - +9.7 and +27.9 ps
     - +9.7 and +27.9 ps
   * - Scan shift setup at SS, 10 ns
     - 0 or more
     - +368 ps
     - +238 ps
   * - Stall register, worst setup and hold
     - reported
     - +62 and +24 ps
     - +62 and +24 ps
   * - Broadcast register, worst setup and hold
     - reported
     - +92 and +12 ps
     - +92 and +12 ps
   * - Static IR drop per rail
     - 3% at most
     - 1.00% VDD, 1.19% VSS
     - 1.00% VDD, 1.19% VSS
   * - Router DRC, KLayout DRC, LVS
     - clean
     - 0, 0, pass
     - 0, 0, pass
   * - Power, sustained workload at TT
     -
     - 205.6 mW
     - 204.9 mW
   * - Cells added, removed, moved
     - 45, 0, 0 at most
     -
     - 45, 0, 0
   * - Nets routed again
     - 75 at most
     -
     - 75
   * - Scan chain 11
     -
     - 1,158 flops
     - 1,165 flops

Sign-off counts cells without fill. Under the new cells 64 fillers and decaps
gave way to 34 smaller fillers. The whole patched bench passes at 16 and at 8
lanes, with a new run for PARK_PEAK (``+test=park,parkpeak``) and a test of the
register block alone (``make eco-regs``). The ECO netlist is proved equal to
the patched RTL.

Known and open in release 1.1:

* The abstract's outline and pins equal those of 1.0, but its obstructions miss
  3.7 um2 of 1.0 blockage on M3, M5 and M7 where the router reshaped 1.0 wire.
  They block no area that 1.0 leaves open, so the 1.0 abstract stays valid for
  the chip. The item was held open as ``eco-lef-obstructions``; release 1.1.1
  closes it.
* A CLEAR that would load 0 instead of the count is caught only by the register
  block test, since the ports cannot show at which edge the CLEAR took effect.
* The open points of release 1.0 below stand for release 1.1 as well. The
  ECO's own global route of its 75 nets has no overflow.

Release 1.0
===========

``sae`` is the remote tensor scatter-add engine of the scale-up port, one flat
ASAP7 hard macro at 1.175 GHz with 16 FP32 lanes and 19 SRAM macros. It takes
strided tile writes from the link as 512-bit flits, applies every staging
line's updates in sequence order, and drains finished tiles to the NoC. The
chip places it sixteen times.

Release 1.0 is commit 446572f. Run r6 built it from a clean clone with ``make
signoff`` and then ran ``signoff run signoff/sae.toml --release``, and both
gave SIGNOFF PASS. The project's own checks passed on the same layout. The
hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, the scan-inserted
netlist, SPEF and the SDC of each mode) are built by ``make views`` and held to
the layout by ``make check-views``, as the integration notes describe.

Targets and results
===================

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Specification
     - Release 1.0 (r6)
   * - Setup slack at SS, 851 ps, 5% OCV
     - 0 or more
     - +16.1 ps
   * - Hold slack at FF and SS
     - 0 or more
     - +9.7 and +27.9 ps
   * - Scan shift setup at SS, 10 ns
     - 0 or more
     - +368 ps
   * - Stall register, worst setup and hold
     - reported
     - +62 and +24 ps
   * - Broadcast register, worst setup and hold
     - reported
     - +92 and +12 ps
   * - Sustained line rate on independent lines
     - 95% of peak or more
     - 99.2%
   * - Hot line
     - one update in 3 cycles
     - 3.00 cycles per update
   * - SLVT share of cells
     - 35% at most
     - 2.0%
   * - Static IR drop per rail
     - 3% at most
     - 1.00% VDD, 1.19% VSS
   * - Die area, fixed at RTL freeze
     - 28,878 um2 at most
     - 28,863 um2 (207.6 x 139.1 um)
   * - Placed cells
     - about 73,000 plus 19 macros
     - 72,208 plus 19 macros
   * - Router DRC, KLayout DRC, LVS
     - clean
     - 0, 0, pass
   * - Power, sustained workload at TT
     -
     - 205.6 mW

The SRAMs have a typical-only timing view and no layout, so the slack on paths
through them, their power and the IR drop at their pins are estimates.

Changes since the sign-off of the frozen RTL
============================================

Each change has a row in the design review (L4 to L7) and a bench run.

* A register access whose acknowledge has not reached ``cfg_ack`` when
  ``rst_n`` falls is held and performed once after the core's release, and
  ``cfg_ack`` never rises while the core is in reset (``+test=reset_regack``).
* An overrun halts the ingress until the next core reset, so epochs can no
  longer take each other's flits. STATUS.overrun stays set until that reset
  (``+test=overrun``).
* A FLUSH marks nothing of a bank that has closed and waits for the drain
  port, including its next epoch. The RTL did this already, and the interface,
  the reference model and the message model now agree (``+test=flush``).
* ``LANES`` = 8 builds a two-beat path through the lanes. Other counts stop
  elaboration. The 16-lane netlist of that change is the frozen one
  (``make equiv-frozen``), and the whole bench passes at 8 lanes
  (``make bench-lanes8``).
* The second parking data macro faces east and a soft blockage band covers
  both parking macros, which took the global-route overflow from 163 tracks to
  21 (``runs/gr-overflow.rst``).
* The port registers' clock arrivals are held within 30 ps of their mean, and
  the project's clock check fails above that.

Known and open
==============

* Global routing ends with 21 tracks over capacity on 18 gcell edges in the
  expander's crossbar. Detailed routing is clean, and the flow gate holds the
  item open.
* The router's own timer reports the unused ``cfg_addr[1:0]`` inputs as
  unconstrained endpoints and the asynchronous resets without an input delay.
  Sign-off's constrained and sdc checks pass on them.
* The 8-lane build is not laid out.
* The Liberty views cover the functional mode only, and the view check
  compares ``rst_n`` on ``reg_clk`` alone.
* Three mutants survive that no port can show (testbench notes).
