==========================
Bluetail-SAE release notes
==========================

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
