r1: first full sign-off of the routed block
===========================================

The first layout of the full-size RTL (commit 917e80d, 16 lanes, 19 macros) went through the
whole flow to GDS and was signed off as a saved snapshot, in both modes at SS, TT and FF. It
was the first time every class of check ran on the real design, so most of its value is in
the list of what failed.

Timing closed at every corner on the first pass. Setup slack was +20.4 ps at SS and hold slack
+9.3 ps at FF, with 5% OCV and 10% on the SRAM views. Clock skew was 31.5 ps, port skew
21.4 ps, and the router left no violation. Equivalence with the synthesized netlist and the RTL,
gate-level simulation, DRC, LVS, routing and the grid all passed.

.. list-table:: Sign-off items that failed
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - ir
     - ``drop/VDD: 9.2091 % (at most 3), 64.5 mV at u_parking.u_tag.u_macro``
     - The parking tag macro sits in a corner that the M8 and M9 mesh reaches through few vias.
     - Grid change in the layout flow (open).
   * - electrical
     - ``port_buffers: 33 ports meet logic with no buffer or pad between: cfg_req, drain_addr[14] ...``
     - The drain address bits came through a mux after the output register, and the flow buffered
       only some ports.
     - The base now travels in each drain beat (commit 05c9537). Port buffers in the flow (open).
   * - sdc
     - ``input_delay/shift: cfg_addr[2] ... no [[timing.port]] gives input_ns``
     - The locked limits give budgets only for the specification's ports and modes.
     - Budgets and drivers for the other ports and modes in the sign-off configuration
       (commit 2570f50). The early check then passed its sdc item.
   * - crossings
     - ``unlisted/func: 629 crossings with no [[crossing]] entry``
     - No entries yet.
     - Reset, synchronizer and qualified entries for the register port (commit af0cad8).
   * - structure
     - ``constant_output: drain_addr[0] ...``, ``unread_input: cfg_addr[0], cfg_addr[1]``
     - Line-aligned drain addresses and word-aligned registers.
     - Listed under [[allow]] with their reasons (commit af0cad8).
   * - bench, coverage, goals
     - ``the bench does not build``
     - The bench was edited while the run read it.
     - None needed. The bench passes on its own run.
   * - record
     - no runs/signoff.csv
     - No recorded run yet.
     - Recorded from the next whole run.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - r1
   * - Setup slack, SS (func)
     - +20.4 ps
   * - Hold slack, FF (func)
     - +9.3 ps
   * - Placed cells (no taps or fill)
     - 71,616
   * - Synthesized cells
     - 59,052
   * - Cell area
     - 12,143 um2
   * - Core
     - 205.0 x 136.6 um, 71.5% utilization
   * - Power (workload, TT)
     - 206.9 mW
   * - Static IR drop
     - 9.2% (limit 3%)
   * - Router violations, DRC
     - 0, 0

Not checked in this run: the worst slack through the stall and broadcast registers (the flow's
own reports gave them, see the README), scan shift through the chains, and the SLVT share,
which the project's own checks measure.
