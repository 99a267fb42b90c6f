compact-closure: laying out the compact derivative
====================================================

The derivative ``sae_compact`` lays out the revision 1 netlist (59,352 cells at synthesis,
10,868 um2 of cells at scan size) in the planned outline of 484 rows by 3,662 sites, a die of
199.908 x 132.84 um (26,556 um2). With the 1.0 floorplan scaled into it, the first layout
routed clean in detail but its global route ended 257 tracks over capacity, and 1.0's cells
added after synthesis took it to 78% of the core. This record follows the attempts from there
to the layout that was signed off. Each idea was judged at global route with the flow's own
reports (``groute/overflow.txt``, the count of the congestion report after the incremental
reroute that follows repair, and ``groute/timing_summary.txt``), eight threads unless noted.
The IR figures come from sign-off's ``power`` and ``ir`` checks on the final layout of the
same settings (``--only power,ir``).

Map and cause
-------------

The first layout (commit 2945de1) put 219 gcell edges over capacity, nearly all horizontal,
in three places: the crossbar between the expander's data registers (top left) and the
scoreboard's data register (centre, above the parking mouth), the column between the second
parking macro's pins and the first bank, and the middle band. The unit picture showed why the
crossbar was worse than in 1.0. The parking match registers (1,152 flops) had been meant to
stand beside the tag macro, but the region that held them was lost when the scan swap made
the flops anew, so the placer put them in the top left among the ingress FIFO and pushed the
scoreboard into the middle of the west zone, across the crossbar's way.

Most of the overflow that was left after each fix sat on gcell edges beside an M5 strap pair.
Each pair's via stacks down to the rails take an M4 track in every row, and the crossbar's
512 bits run east on M4 across them. The router's own count (GRT-9010) gave every remaining
edge free tracks: only the layer adjustments are exceeded.

Attempts
--------

1. **Match region and sparser M5** (commit e6000fb). Cause: the lost region above, and the M5
   strap walls. Change: a swapped scan flop keeps its floorplan group, so the region beside
   the tag macro holds the match fields, parking read registers and stall register; M5 pairs
   10.8 um apart. Overflow 257 to 14 tracks (the M5 change alone gave 164, an exclusive
   fence 68). But sign-off's drop rose to 1.70% on VDD and 2.10% on VSS against the 1.5%
   share, at a leaf clock buffer in front of the second parking macro, in the bank rows and
   in the match region: the rails there reach a strap 10.8 um away.

2. **Hold cells and sparse windows** (commit 1417971). Cause: 1.0's hold repair padded every
   endpoint within 10 ps of the margin, 2,715 of them, where only 767 missed (the hold study
   below), and the grid needs dense straps only where the current is. Change: hold repair
   before routing buffers only the endpoints that miss, to 5 ps, with the kit's HB delay
   cells; the routed stage pads to 2 ps. M5 pairs stay 5.4 um apart except in two windows,
   the middle band and the west zone above the mouth band east of the match region, which
   keep every other pair. Cells and macros at global route 20,087 to 19,777 um2; drop 1.22%
   VSS and 0.97% VDD; overflow 30 tracks. Uniform placement density (commit 440cf9d), since
   the cells fill about 77% of the free rows, gave 24.

3. **Bank channels, clock tree and crossbar walls** (commit 192daa6). Cause: the bank
   channels, 13% of the core under soft blockage, ended 97% empty, since the delay cells need
   little room on the SRAM inputs; and the wall left in the crossbar stood on the kept pair
   nearest its densest column (x = 60 to 72 um), which moved with the pair kept. Change: only
   a 2 um strip in front of each bank's pins stays blocked; the crossbar window keeps every
   fourth pair (55.4 and 77.0 um); the derivative's hold repair is used at global route too
   (it had been left plain there, and padded 1,673 buffers for 152 endpoints 0.06 ps short).
   The first whole sign-off of attempt 2's layout had also failed port skew (47.6 ps against
   42.6 ps, the drain's record registers 48 ps late) and found ``rst_n`` with no buffer, so the
   tree is evened out again after the SRAM clock buffers are hung on it, and a port keeps a
   buffer that the placer's own repair put on it. Overflow 25 tracks on 28 edges; drop 1.26%
   VSS and 1.34% VDD at the bottom of the crossbar window.

Not kept, each measured at global route: 100 rounds of congestion removal (no change), the
router without timing weights (30 tracks), a larger match region (101), a partial placement
blockage over the crossbar (the legalizer treats it as hard and moves cells 16 um), the
placer's routability mode with the router's adjustments (67 and 146), a full reroute after
repair (61), rail straps on M3 that climb to M6 only at M6 straps (622), M5 straps spread
evenly instead of in pairs (11 tracks, but 2.70% drop on VDD at a macro clock buffer in a bank
channel with no VDD strap), and empty incremental reroutes (no change).

.. list-table:: Attempts at global route (flow's own reports)
   :header-rows: 1

   * - Layout
     - Overflow, tracks on edges
     - Setup, SS
     - Hold, FF
     - Cells and macros
     - Static drop (sign-off)
   * - First layout, 2945de1
     - 257 on 219
     - +10.2 ps
     - +10.0 ps
     - 20,222 um2
     - not run
   * - 1, e6000fb
     - 14 on 14
     - +11.0 ps
     - +10.1 ps
     - 20,087 um2
     - 2.10% VSS, 1.70% VDD
   * - 2, 1417971
     - 30 on 37
     - +8.4 ps
     - +5.1 ps
     - 19,777 um2
     - 1.22% VSS, 0.97% VDD
   * - 3, 192daa6
     - 25 on 28
     - +8.9 ps
     - +5.1 ps
     - 19,751 um2
     - 1.26% VSS, 1.34% VDD

The overflow moves by 10 or more tracks between settings that change little, because each
change moves the crossbar's cells. Zero was not reached. It stays open as
``compact-flow-groute-overflow`` in ``signoff/pending``.

Hold and the cells added after synthesis
----------------------------------------

Release 1.0 added 1,337 um2 of cells after synthesis, 613.8 um2 of it in 7,328 hold buffers.
Timing the 1.0 placement after its clock tree, before hold repair, at FF: 767 endpoints
missed hold (worst -34.0 ps) and 2,715 were within the 10 ps margin that the flow repaired
to, so 72% of the repaired endpoints met hold and were only padded. The one real deficit was
the ingress port: all 512 ``rx_data`` paths into ``u_ingress.input_data`` missed by 31 to 44
ps, because the input delay counts from the mean arrival at the port registers while those
flops sit on a deeper branch (13 ps later nominally) and take the OCV of the whole latency.
They had 2,495 buffers, 4.3 a bit. The rest went to the SRAM write pins (1,884, against the
fake macros' 50 ps library hold), the lanes' pipeline (1,474) and scan (1,088). Without the 8
ps uncertainty, 930 endpoints were within 10 ps; without the derates as well, 527.

The derivative repairs only the endpoints that miss, to 5 ps, with the kit's HB delay cells
(one cell gives a port path its 30 to 45 ps), and pads the routed design to 2 ps. Sign-off
reads 0.7 ps less hold slack than the flow on 1.0, and this run's margin is in the table at
the end.

.. list-table:: Cells by kind in the final layout (area in um2, count)
   :header-rows: 1

   * - Kind
     - Release 1.0 (r6 layout)
     - Derivative
   * - Synthesized cells, as sized in the layout
     - 10,843.6 (57,584)
     - 10,875.5 (57,651)
   * - Tap cells
     - 177.9 (6,101)
     - 170.9 (5,861)
   * - Clock buffers
     - 167.7 (942)
     - 216.0 (1,504)
   * - Hold cells
     - 613.8 (7,328)
     - 304.2 (4,241)
   * - Port buffers
     - 96.4 (1,258)
     - 91.7 (1,258)
   * - Setup and slew repair
     - 459.4 (5,096)
     - 467.3 (5,188)
   * - Added after synthesis (the four rows above)
     - 1,337.3
     - 1,079.2
   * - Cells and taps
     - 12,358.9
     - 12,125.7

The hold cells halved. The clock buffers grew by 48 um2, mostly from evening out the tree
after the SRAM clock buffers (attempt 3), and the plan's budget of 1,000 um2 for the added
cells was missed by 79 um2. The count comes from the final DEFs by instance name
(``hold*``, ``input*``/``output*``, ``clkbuf*``, ``rebuffer*``/``split*``/``remap*``/
``load_slew*``) with the cells' LEF sizes.

Sign-off
--------

The whole sign-off of the working build of commit 192daa6 (``signoff run
signoff/sae_compact.toml -j 8 --record``, 1,155 s) passed, and wrote the derivative's row of
``runs/signoff.csv``. The project's own checks passed on the same layout::

   SIGNOFF PASS sae_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS check-floorplan: utilization 72.5% at the floorplan, 74.2% placed, aspect 1.50, 19 macros, 16 of 16 chains stitched (15 items)
   PASS check-clock: slow clk insertion 294 ps, port skew 13.4 ps, ... fast clk insertion 177 ps, port skew 9.7 ps
   PASS check-scan: 16 chains, 1536 bits through chains of up to 1159 flops
   PASS check-flow: 11 items on eco, 3 open (pending)
   PASS check-risk-paths: stall worst +26 ps, broadcast worst +10 ps
   PASS check-views: ... margin 2 ps (11 items)
   equivalence in build/compact/equiv/final/proof: exit 0 after 14 s

The first whole sign-off (attempt 2's layout) had failed three items, which attempt 3 answered::

   fail port_skew/func/SS/clk: 0.047642 ns (at most 0.04255), u_drain.record[17]$_DFFE_PP_/CLK at 0.3085, mean 0.2608
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   error run: runs/signoff.csv has no row for sae_compact

Its setup slack was +3.3 ps, on ``drain_ready`` into the drain's skid counter. On the final
layout the worst setup path is the same kind, at +17.9 ps.

.. list-table:: The derivative against release 1.0 (sign-off figures unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.0 (r6)
     - Derivative
   * - Die
     - 207.576 x 139.05 um, 28,863 um2
     - 199.908 x 132.84 um, 26,556 um2
   * - Core
     - 205.416 x 136.89 um, 28,119 um2
     - 197.748 x 130.68 um, 25,842 um2
   * - Utilization at the floorplan, routed (with taps and macros)
     - 66.6%, 71.3%
     - 72.5%, 76.7%
   * - Cells without fill and taps, area
     - 12,181 um2
     - 11,955 um2
   * - Placed cells
     - 72,208
     - 69,842
   * - Signal wire
     - 634,188 um
     - 660,746 um
   * - Global-route overflow (congestion report)
     - 21 tracks on 18 edges
     - 25 tracks on 28 edges, all with free tracks
   * - Setup slack, SS
     - +16.1 ps
     - +17.9 ps
   * - Hold slack, FF and SS
     - +9.7 ps, +27.9 ps
     - +2.7 ps, +20.0 ps
   * - Stall register, setup at SS and hold at FF (``check-risk-paths``)
     - +62 ps, +24 ps
     - +65 ps, +26 ps
   * - Broadcast register, setup at SS and hold at FF
     - +92 ps, +12 ps
     - +113 ps, +10 ps
   * - Static drop, VDD and VSS
     - 1.00%, 1.19%
     - 1.41%, 1.30%
   * - Power at TT, sustained workload
     - 205.6 mW
     - 204.2 mW
   * - Port skew at SS, clock skew
     - 20.5 ps, 32.3 ps
     - 15.2 ps, 32.5 ps

The worst drop now lies in the crossbar window, at the scoreboard's data registers near (66,
55) um, where the M5 pairs stand 21.6 um apart; 1.0's worst was at the tag macro. The SRAM
figures rest on their typical-only views and are estimates.

Not run on this layout: the view check's sixteen bad inputs (run by hand for 1.0), and the
routed flow on other placement draws. A probe of the view check found that nothing ties the
port-timing tables to the database that the views were written from, so a layout run between
the two steps can make them disagree. One failure of 2.1 ps on ``drain_ready`` was seen so,
on a layout rebuilt while the views were made, and did not recur; this weakness is left open.
