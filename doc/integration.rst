==============================
Bluetail-SAE integration notes
==============================

The scatter-add engine is delivered as one hard macro, ``sae``, placed once per
scale-up port between the link's receive layer on its west side and a NoC stop
on its east side. The core of the first routed layout (run r1) is 205.0 x
136.6 um, and the outline is fixed at RTL freeze. The block holds its own clock trees and power grid
up to M9. The hand-off views are the GDS, the LEF abstract, Liberty views at
each sign-off corner, the scan-inserted netlist, SPEF and SDC, all built by the
repository's make.

Port sides
==========

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Faces
   * - West
     - Ingress link (``rx_*``) and ``rx_credit``
     - 537
     - Receive layer, abutted
   * - East
     - Drain (``drain_*``) and completion (``cpl_*``)
     - 620
     - NoC stop
   * - North
     - Register port (``cfg_*``), scan, ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``
     - 112
     - Chip control

Clocks
======

``clk`` runs at 1.175 GHz and ``reg_clk`` at 200 MHz. The two are asynchronous,
so no phase or frequency relationship is needed between them, and the block
synchronizes every crossing itself. In scan shift both clocks run at 100 MHz
with ``scan_en`` high. Both clocks must run during any reset. The port budgets
count from the mean clock arrival at the block's registers, which is 275 ps
after the ``clk`` pin at SS, 206 ps at TT and 167 ps at FF, and 79, 59 and
47 ps after the ``reg_clk`` pin. Every port register is clocked within 14 ps
of that mean on ``clk`` (8 ps at FF) and within 1 ps on ``reg_clk`` (the
sign-off of the routed layout, midway between early and late arrival under
the 5% OCV derate).

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port front end. Both
are asserted asynchronously, must stay low for at least 8 cycles of their own
clock, and may be released at any time, since the block synchronizes the
release. Both must be applied after power-up, and after that either can be used
alone. What each does at the ports is given in the
Bluetail-SAE interface, section Resets.

The core reset must also reset the receive layer's credit counter, so that a
reset of the core alone neither strands nor over-grants credits. That counter
must leave reset within 16 ``clk`` cycles of ``rst_n`` rising. The block grants
its first credit after that, so the counter sees every credit.

The NoC stop is not in the block's reset. A core reset withdraws a drain beat
or completion record that is on offer without a handshake, and the NoC stop
must drop it. The epoch in the bank is lost and sends no record. A register
access that a register port reset interrupts must be repeated by the requester.

Sender rules
============

The block relies on the sender rules in the Bluetail-SAE interface. For the
receive layer and the peers behind it they mean the following.

* With one sequence number per peer, each peer writes each line at most once
  per epoch. An unaligned stride-1 stream from one peer is split or aligned
  before it reaches the link.
* The limit on early updates counts those of all peers together, from the cycle
  they are sent, so the receive layer must hold back a peer that runs too far
  ahead of the others. A limit per peer is not enough.
* Every epoch carries exactly the programmed flit count, and epochs alternate
  banks. A flit of the next epoch of a bank may follow the last flit of the
  current one at once.
* A flit is sent only against a credit.

The interface gives the outcome of each broken rule. Three of them show in STATUS
and are recovered by a flush or a core reset, and the others are not detected
by the block.

NoC stop
========

The drains of the two banks never interleave at the drain port, and the
records leave in the order of the drains. A record can arrive before, during or
after the beats of the next drain, which belongs to the other bank, so a record
does not mark the end of the beats in front of it. The records of the two banks
need not follow epoch order either, and the bank field of each record names its
bank. Within one bank, beats and records always come in order. The drained data of an epoch that a flush hit is undefined, so
software should use only the counts and flags of its record.

I/O budgets
===========

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Interface
     - Budget
     - Note
   * - Ingress link and credit
     - 340 ps in and out
     - The receive layer abuts the block. Every pin has a flop right behind
       it, so the receive layer can launch and capture from flops of its own
   * - Drain and completion
     - 425 ps in and out
     - ``drain_ready`` and ``cpl_ready`` go straight to the hold enables of the
       output registers, so the NoC stop must drive them from a flop
   * - Register port
     - 2 ns on ``reg_clk``
     -
   * - Scan
     - 2 ns on the 10 ns shift clock
     -

The block's timing views are built against a BUFx4 driver on every input, a 4
fF load on the ingress outputs and 10 fF on the other outputs. An integration
whose drivers or loads differ must check the port paths again with the
Liberty views.

Power
=====

The block's supply pins are on M9, where the chip grid connects to them. Inside, the grid runs from the M9 mesh through M8, straps on M5 and M6
and rails on M1 and M2. The static IR drop within the block is held to the
specification's limit per rail at the power of the sustained workload. The
drops of the block and the chip grid add, so the chip must leave the block its
share. That share is the drop which sign-off measures for the block: 1.0% on VDD
and 1.2% on VSS at about 207 mW of sustained workload at TT, fed over the 29 VDD
and 28 VSS pins on M9 (run record "ir-grid"). The chip grid may therefore take up to
about 1.8% of the supply at the block's pins on the worse rail.

Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views``, and ``make
check-views`` holds them to that layout. Once the layout is built, the views take about 40
seconds. Each Liberty view is written in a session that loads only its own corner's
libraries, and ``manifest.txt`` lists the files with their sizes and the commit that they
were built from.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - File
     - Corner or mode
     - Contents
   * - ``sae.gds``
     - every corner
     - Final layout with the cells' own GDS. The SRAM macros are empty cells, to be filled
       with the memories' own layout
   * - ``sae.lef``
     - every corner
     - Abstract with the outline, the signal pins on M4 to M7 and the supply pins on M9
   * - ``sae_SS.lib``, ``sae_TT.lib``, ``sae_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - Timing models of the functional mode
   * - ``sae.v``
     - every corner
     - Netlist of the final layout with its scan chains, without fillers and taps
   * - ``sae.spef``
     - SS, TT and FF
     - Parasitics of the final layout. The kit has one set of extraction rules with no
       corners, so one SPEF serves every corner
   * - ``sae_func.sdc``, ``sae_shift.sdc``
     - functional, scan shift
     - The block's constraints as signed off, with every budget and driver written out

The Liberty views carry no port drivers and no path exceptions. The chip therefore times
``rst_n`` and ``reg_rst_n`` as recovery arcs against their clocks, and must bound them itself
as the block does. ``scan_en`` is held low in the functional mode and has no arcs, so scan
shift at the chip is timed with the netlist, the SPEF and ``sae_shift.sdc``. The delay arcs
(clock to output and the clock tree paths) are nominal and take the chip's own 5% derate like
any cell, while the setup arcs already hold the block's derates. The hold arcs are in the views
but are not compared with the layout. A timer reads an
output's table at the chip's load plus the pin's own capacitance, which stands for the wire
inside the block.

Every view is held within 2 ps of the timing of the final database at its corner. For each
input, the setup requirement at the pin is compared, and for each output the late and the
early clock to output at the load that the block's constraints give it. The tables are read by
linear interpolation, which on the present layout leaves at most 0.5 ps, so 2 ps is four times
that and still below the smallest fault among the check's bad inputs (10 ps on one arc). The
figures below are those of the layout built from commit 3a28976, as ``check-views`` printed
them (in ps, the clock to output given from the earliest to the latest output).

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 30 20

   * - Corner
     - Clock
     - Largest setup
     - Clock to output
     - Largest gap
   * - SS
     - ``clk``
     - 89.3 (``cpl_ready``)
     - 359.1 to 498.4
     - 0.5
   * - SS
     - ``reg_clk``
     - 108.9 (``cfg_wdata[4]``)
     - 196.4 to 323.3
     - 0.2
   * - TT
     - ``clk``
     - 54.1 (``cpl_ready``)
     - 265.8 to 364.8
     - 0.3
   * - TT
     - ``reg_clk``
     - 70.6 (``cfg_wdata[4]``)
     - 144.6 to 226.4
     - 0.3
   * - FF
     - ``clk``
     - 38.7 (``cpl_ready``)
     - 211.6 to 288.2
     - 0.3
   * - FF
     - ``reg_clk``
     - 47.4 (``cfg_wdata[4]``)
     - 114.4 to 170.6
     - 0.2

The latest output on ``clk`` is a scan output, which the functional mode leaves idle. The
latest functional one is ``cpl_valid``, at 488.5 ps at SS. The SRAM macros have a typical view
only, so any SS or FF figure through them is an estimate, but no port's worst path passes
through a macro.
