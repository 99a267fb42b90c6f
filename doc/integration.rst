==============================
Bluetail-SAE integration notes
==============================

The scatter-add engine is delivered as one hard macro, ``sae``, placed once per
scale-up port between the link's receive layer on its west side and a NoC stop
on its east side. The outline was fixed at RTL freeze: the die is 207.576 x
139.05 um (28,863 um2) and the core 205.416 x 136.89 um, 1.08 um inside it. The
block holds its own clock trees and power grid up to M9, routes its signals on
M2 to M7, and has its pins on M4 to M7 and its supply pins on M9. Release 1.0
is the layout of run r6, and every figure below is from that run unless it
names another. Releases 1.1 and 1.1.1 are ECOs on that layout, release 2.0 is
the compact derivative ``sae_compact``, which lays the same design out again in a
smaller die, and the sections at the end list what each of them changes.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 14 20

   * - Edge
     - Ports
     - Pins
     - Layers
     - Faces
   * - West
     - Ingress link (``rx_*``) and ``rx_credit``
     - 537
     - M4, M6
     - Receive layer, abutted
   * - East
     - Drain (``drain_*``) and completion (``cpl_*``)
     - 620
     - M4, M6
     - NoC stop
   * - North
     - Register port (``cfg_*``), scan, ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``
     - 112
     - M5, M7
     - Chip control
   * - Top
     - ``VDD`` and ``VSS``
     - 29 and 28
     - M9
     - Chip grid

The south edge has no pins. The LEF abstract gives the block's own wires, its
grid up to M9 and its 19 SRAM macros as obstructions, so a chip route over the
block can only take the tracks left between them.

Clocks
======

``clk`` runs at 1.175 GHz and ``reg_clk`` at 200 MHz. The two are asynchronous,
so no phase or frequency relationship is needed between them, and the block
synchronizes every crossing itself. In scan shift both clocks run at 100 MHz
with ``scan_en`` high. Both clocks must run during any reset.

The port budgets count from the mean clock arrival at the block's port
registers. The chip's tree should deliver its own launching and capturing
flops for these ports at the same time, so that the block's budgets hold as
given.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Figure
     - SS
     - TT
     - FF
     - Counts
   * - ``clk``, mean arrival at the port registers
     - 262 ps
     - 197 ps
     - 160 ps
     - The 1,200 registers on port paths, from the ``clk`` pin, with
       parasitics, midway between early and late under the 5% derate
   * - ``clk``, port-register spread
     - 20 ps
     - 16 ps
     - 14 ps
     - The largest distance of one of those registers from the mean
   * - ``clk``, largest insertion delay
     - 305 ps
     -
     - 190 ps
     - Any clock pin, the macros' included (``check-clock``)
   * - ``reg_clk``, mean arrival at the port registers
     - 89 ps
     - 66 ps
     - 54 ps
     - The 73 registers of the register port, within 3 ps of the mean

The drain's 27 clock gates that ``drain_ready`` enables are clocked up to
72 ps ahead of the port registers at SS (42 ps at FF). Their paths from
``drain_ready`` are timed inside the block, and the chip sees only the
``drain_ready`` setup arc in the Liberty views.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port front end. Both
are asserted asynchronously, must stay low for at least 8 cycles of their own
clock, and may be released at any time, since the block synchronizes the
release. Both must be applied after power-up, and after that either can be used
alone. What each does at the ports is given in the Bluetail-SAE interface,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Also reaches the register port through its own synchronizer on
       ``reg_clk``. A register access that has not been acknowledged when
       ``rst_n`` falls is held and performed once after the core's release,
       and ``cfg_ack`` never rises while the core is in reset
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - An access that it interrupts is abandoned. The requester is reset with
       the port, so ``cfg_req`` is low from the fall of ``reg_rst_n``, and it
       repeats the access after the release

The core reset must also reset the receive layer's credit counter, so that a
reset of the core alone neither strands nor over-grants credits. That counter
must leave reset within 16 ``clk`` cycles of ``rst_n`` rising. The block grants
its first credit after that, so the counter sees every credit.

The NoC stop is not in the block's reset. A core reset withdraws a drain beat
or completion record that is on offer without a handshake, and the NoC stop
must drop it. The epoch in the bank is lost and sends no record.

Sender rules
============

The block relies on the sender rules in the Bluetail-SAE interface. For the
receive layer and the peers behind it they mean the following.

* With one sequence number per peer, each peer writes each line at most once
  per epoch. An unaligned stride-1 stream from one peer is split or aligned
  before it reaches the link.
* The limit of 64 counted updates covers all peers together. An update counts
  unless all updates of its line with lower numbers in the epoch were sent
  before it and none of them still counted, and it counts from the cycle its
  flit is sent until the 208th ``clk`` cycle after the credit of the last flit
  that carries one of those updates. Credits come back in flit order. The
  receive layer must hold back a peer that runs too far ahead of the others,
  since a limit per peer is not enough.
* Every epoch carries exactly the programmed flit count, and epochs alternate
  banks. A flit of the next epoch of a bank may follow the last flit of the
  current one at once.
* A flit is sent only against a credit. A flit that finds the FIFO full halts
  the ingress until the next core reset: the block takes no flit and returns
  no credit until then, and STATUS.overrun stays set. Software must reset the
  core, and the receive layer's credit counter with it.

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
bank. Within one bank, beats and records always come in order. The drained
data of an epoch that a flush hit is undefined, so software should use only
the counts and flags of its record.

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

The block is signed off against a BUFx4 driver on every input, a 4 fF load on
the ingress outputs and 10 fF on the other outputs. The Liberty views are
written without the drivers (see Hand-off views), so the chip's own drivers
and loads give their delays. An integration whose drivers or loads differ
from these must check the port paths again with the views.

Power
=====

The sustained workload (``+test=workload`` of the testbench, back-to-back
single-pass epochs at 99.2% of the peak line rate) draws 205.6 mW at TT, of
which 161.2 mW is in the SRAM macros, 8.8 mW in the clock network and 2.6 mW
leakage. The SRAM figures rest on the macros' typical view and are estimates.

The block's supply pins are on M9, where the chip grid connects to them.
Inside, the grid runs from the M9 mesh through M8, straps on M5 and M6 and
rails on M1 and M2. The drops of the block and the chip grid add, so the chip
must leave the block its share of the specification's 3% per rail. That share
is the drop which sign-off measures for the block at the workload's power, fed
at the 29 VDD and 28 VSS pins: 1.00% on VDD (7.0 mV) and 1.19% on VSS (8.4 mV),
both at the parking tag macro. The chip grid may therefore take up to 2.0% of
the supply on VDD and 1.8% on VSS at the block's pins.

Release figures
===============

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Target
     - Release 1.0 (r6)
   * - Setup slack, SS, func
     - 0 or more at 851 ps
     - +16.1 ps
   * - Hold slack, FF / SS
     - 0 or more
     - +9.7 / +27.9 ps
   * - Setup slack, shift, SS
     - 0 or more at 10 ns
     - +368 ps
   * - Stall and broadcast, worst setup / hold
     - 0 or more
     - +62 / +24 ps and +92 / +12 ps
   * - Line rate, sustained workload
     - 95% of peak or more
     - 99.2%
   * - Hot line
     - one update in 3 cycles
     - 3.00 cycles per update
   * - SLVT share
     - 35% of cells at most
     - 2.0%
   * - Static IR drop, worst rail
     - 3%
     - 1.19%
   * - Placed cells
     - about 73,000 plus 19 macros
     - 72,208 plus 19 macros
   * - Die area
     - 28,878 um2 at most
     - 28,863 um2
   * - Power, workload at TT
     -
     - 205.6 mW
   * - DRC, LVS
     - clean
     - 0 router and 0 KLayout violations, LVS passes

Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views``, and ``make
check-views`` holds them to that layout. Once the layout is built, the views take about a
minute. Each Liberty view is written in a session that loads only its own corner's
libraries and its own mode's constraints, and ``manifest.txt`` lists the files with their
mode and corner, sizes and sha256, and the commit that they were built from. It also gives
the sha256 of the final database and SPEF that every view was written from, and the SPEF
view is a copy of that SPEF. Since release 3.1 every released layout has views of both
modes and a description of its scan chains.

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
     - functional, at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - Timing models of the functional mode
   * - ``sae_shift_SS.lib``, ``sae_shift_TT.lib``, ``sae_shift_FF.lib``
     - scan shift, at SS, TT and FF
     - Timing models of the scan shift mode
   * - ``sae_scan_chains.txt``
     - scan shift
     - The sixteen scan chains of ``sae.v`` in shift order (section Scan chain
       description)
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

The Liberty views carry no port drivers and no path bounds. The chip therefore times
``rst_n`` and ``reg_rst_n`` as recovery arcs against their clocks, and must bound them itself
as the block does. Their hold is left out, as in the block's constraints (each is asserted
without a clock and released through a reset synchronizer), so they have no hold arc. The delay arcs
(clock to output and the clock tree paths) are nominal and take the chip's own 5% derate like
any cell, while the setup and hold arcs already hold the block's derates. A timer reads an
output's table at the chip's load plus the pin's own capacitance, which stands for the wire
inside the block.

The shift views are written in the same way from ``sae_shift.sdc``, with ``scan_en`` held at 1
and both clocks at 10 ns. The chip times scan shift with them and its own shift clocks and
budgets, in place of the netlist and SPEF. Each scan input has setup and hold arcs to the
clock of its chain (``scan_in[14:0]`` to ``clk``, ``scan_in[15]`` to ``reg_clk``), and each
scan output a clock to output arc from that clock, read at the 10 fF that the constraints
give it. The kit's scan flops keep the setup and hold of their data input whatever the scan
enable, so a shift view holds the functional inputs' arcs as well, and a functional view the
scan ports'. The two modes' views therefore differ by less than 0.5 ps on any arc, and
what tells them apart is the library name (``sae_shift_SS`` against ``sae_SS``). Both modes
leave the same ports without an arc, as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Why it has no arc
   * - ``scan_en``
     - Held at a constant by each mode, 0 in the functional mode and 1 in scan shift, so
       no path starts at it
   * - ``cfg_addr[1:0]``
     - Ignored by the register block, which decodes word addresses (interface, section
       Register port), so the bits drive no logic
   * - ``drain_addr[5:0]``
     - Tied low, since a drained line is always 64-byte aligned
   * - ``rst_n``, ``reg_rst_n``
     - Recovery arcs only, with no hold arc, as above

Every view is held within 2 ps of the timing of the final database at its mode and corner. For each
input, the setup requirement at the pin is compared, and for each output the late and the
early clock to output at the load that the block's constraints give it, and, since after
release 1.1.1, each input's hold requirement, where a reset input must have no hold arc. The tables are read by
linear interpolation, which on the present layout leaves at most 0.5 ps, so 2 ps is four times
that and still below the smallest fault among the check's bad inputs (10 ps on one arc). A
shift view is timed with the shift constraints, and every view must carry its own library
name and its corner's operating point, since that is what tells a shift view from a
functional one. The
figures below are those of the release run r6, as ``check-views`` printed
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
     - 105.3 (``cpl_ready``)
     - 355.2 to 495.6
     - 0.5
   * - SS
     - ``reg_clk``
     - 117.2 (``cfg_req``)
     - 195.6 to 329.5
     - 0.4
   * - TT
     - ``clk``
     - 60.1 (``cpl_ready``)
     - 263.8 to 358.5
     - 0.3
   * - TT
     - ``reg_clk``
     - 76.6 (``cfg_req``)
     - 144.2 to 231.7
     - 0.3
   * - FF
     - ``clk``
     - 38.5 (``cpl_ready``)
     - 210.2 to 286.0
     - 0.3
   * - FF
     - ``reg_clk``
     - 53.5 (``cfg_req``)
     - 114.5 to 175.7
     - 0.3

The hold comparison came after the release runs, so the table has no hold column. Run
runs/views-hold.rst held the release 1.0 views and the release 1.1.1 views to their layouts
with it: every one of the 594 hold arcs of each view within 2 ps (0.5 ps at most), and no hold
arc on either reset input. The largest hold requirement on ``clk`` is that of ``scan_in[1]``
(191.7 ps at SS, 148.5 at TT, 125.4 at FF); functional inputs on ``clk`` need up to 117.8 ps
at FF (``rx_valid``), since the port registers are clocked after the clock port by the tree's
insertion. On ``reg_clk`` the largest is 28.0 ps at SS (``cfg_wdata[8]``).

The latest output on ``clk`` is a scan output, which the functional mode leaves idle. The
latest functional one is ``drain_valid``, at 488.4 ps at SS. The SRAM macros have a typical view
only, so any SS or FF figure through them is an estimate, but no port's worst path passes
through a macro.

Scan chain description
======================

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and chain 15 on ``reg_clk``,
each on the rising edge at its clock port, while ``scan_en`` is high. The scan flops are the
kit's SDFH cells, which take SI while SE is high and shift out on QN, so every flop inverts
the data that passes it, and buffers and inverters may stand between two flops.
``sae_scan_chains.txt`` in the views folder lists every chain cell by cell in shift order, for
the chip's pattern generation. ``make views`` writes it from the views' ``sae.v`` in the
router, reading the active edge from the flops' Liberty arcs and the inversions on their clock
paths, and fails on a chain that is broken, forks, loops or mixes clocks or edges.

The file is plain text with one record a line and fields separated by spaces. Lines that
start with ``#`` are comments, and the first one says that the file is generated. Instance
names are written as in the netlist, without the backslash of an escaped identifier.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Contents
   * - ``design NAME``
     - Module of the netlist
   * - ``netlist FILE sha256 SUM``
     - File name and sha256 of the netlist described. The file holds for that netlist only
   * - ``scan_enable PORT LEVEL``
     - Scan enable port and the level (``high`` or ``low``) at which every chain shifts
   * - ``chains COUNT``
     - Number of chains, each with a ``chain`` line followed by its ``cell`` lines
   * - ``chain INDEX IN OUT CLOCK EDGE LENGTH PARITY``
     - Scan-in and scan-out port, clock port and its active edge (``rise`` or ``fall``),
       number of cells, and the parity from the scan-in port to the scan-out port
   * - ``cell CHAIN POSITION PARITY CELL INSTANCE``
     - One scan flop, by position from the scan-in port (0 is the first cell after it),
       with its parity from the scan-in port to its SI pin, its library cell and its
       instance name

A parity is the number of inversions on the way modulo 2, counting the inverters and every
flop passed, since each flop shifts out on QN. A bit ``b`` that enters at the scan-in port
is seen as ``b`` XOR the parity of the place where it is: at a cell's SI as ``b`` XOR the
cell's parity, on its QN as the complement of that, and at the scan-out port as ``b`` XOR
the chain's parity. After ``LENGTH`` shift edges, the cell at position ``p`` holds the bit
that entered at edge ``LENGTH - p``.

.. code-block:: text

   # Generated by make views (flow/scan_description.tcl) from the netlist below. Do not edit.
   # Scan chains of sae in shift order, position 0 next to scan_in.
   # The format is given in the integration notes, section Scan chain description.
   design sae
   netlist sae.v sha256 9c078448b1eebdd3ae8b28ae4579828aa704bca029538313032e62b06b6b7371
   scan_enable scan_en high
   chains 16
   chain 0 scan_in[0] scan_out[0] clk rise 1157 1
   cell 0 0 0 SDFHx1_ASAP7_75t_L u_ingress.input_data[23]$_DFF_P_
   cell 0 1 1 SDFHx1_ASAP7_75t_L u_ingress.input_data[0]$_DFF_P_

In this excerpt of release 1.0, a 1 on the QN of ``u_ingress.input_data[0]$_DFF_P_`` (chain
0, position 1, parity 1) takes a 1 at ``scan_in[0]`` at edge 1156 of a load of 1,157 edges,
since 1 XOR 1 is 0 at its SI and QN is the complement. A value captured on that QN stands
for the bit QN XOR 1 XOR 1, which is QN itself, so it leaves after 1,155 more edges and is
seen at ``scan_out[0]`` inverted, by the chain's parity of 1.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - Release
     - Chains 0 to 14 on ``clk``
     - Chain 15
     - Scan flops
   * - 1.0
     - 1,157 (chains 0, 3, 6, 9 and 12) or 1,158
     - 113
     - 17,478
   * - 1.1.1
     - As 1.0, with chain 11 at 1,165
     - 113
     - 17,485
   * - 2.0 and 3.0
     - 1,158, or 1,159 (chains 7 and 14)
     - 113
     - 17,485

``make check-chains`` holds the file to the netlist in two ways. A script of its own reads the
netlist's text, walks each chain from its scan-in port through buffers and inverters to each
SI pin and on from QN, and compares every chain and cell with the file. The simulator then
shifts random bits through the netlist with the described lengths and parities and compares
every described cell's QN with the bit that its position and parity predict, at each of 97
edges after the chains are full, so a file with two cells swapped fails there too.

Release 1.1
===========

Release 1.1 is revision 1 of the interface: the PARK_PEAK register at 0x20 and a
revision field in ID[15:8], which reads 1 (ID = 0x5AE10110). Software can read ID
first and use PARK_PEAK only where the revision is 1 or more. The block is built as an
ECO on the routed layout of release 1.0, so everything a chip integrates stays as it was.
The figures of this section come from the release run r8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1 against 1.0
   * - Outline, pins, pin order, supply pins
     - Unchanged, and sign-off's frozen check holds them to the 1.0 layout
   * - Placement and clock tree
     - Every 1.0 cell stays where it was. The seven new flops hang on an existing
       leaf of the ``clk`` tree, which gains seven sinks
   * - LEF abstract
     - Outline and pins equal to 1.0. The obstructions block no area that 1.0 leaves
       open but miss 3.7 um2 of 1.0 blockage on M3, M5 and M7, so the 1.0 abstract,
       which covers every shape of 1.1, can stay in the chip's database. Release 1.1.1
       closes this: its abstract is the 1.0 file
   * - Timing views
     - Written again from the 1.1 layout and held to it by the view check. Of the
       extremes that the check prints, the latest clock to output (``scan_out[8]``)
       moved by +4.8 ps at SS and +3.3 ps at TT, and the others by 0.1 ps at most
   * - Scan
     - Chain 11 grows from 1,158 to 1,165 flops, and the other fifteen keep their
       lengths. Test patterns must be generated again for chain 11
   * - Cells
     - 45 logic cells added (7 scan flops), 64 fillers and decaps under them replaced
       by 34 smaller ones

The change is a base-layer ECO, not a metal-only one. A metal-only ECO rewires spare
cells that the layout already holds, but this layout has none, since every cell in it
serves the function, and the change needs seven new flops and 38 gates. The new cells
are placed in free sites beside the register block, in the place of fillers and
decaps, so the diffusion, poly and contact layers change as well as the metal. The
cost is a new set of masks for the base layers and for every metal and via layer that
the new wires touch (M1 to M4, and M5 to M7 where four 1.0 nets gained a branch),
against only the changed metal masks for a spare-cell ECO. The layout and timing of
the rest of the block carry over, so the block is signed off again in one run rather
than closed again.

Release 1.1.1
=============

Release 1.1.1 has the function, netlist, placement, scan chains and clock tree of release
1.1, and only the route of the ECO's changed nets differs. Each changed 1.0 net that only
gained pins keeps its 1.0 wire, and the router adds the branches to the new pins, so no 1.0
metal moves and the LEF abstract is the release 1.0 file byte for byte. A chip that holds
the 1.0 or 1.1 abstract needs no new one, and one routed against the 1.0 abstract stays clean
over the block. The figures of this section come from the release run r9, and those of 1.1
from r8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1.1 against 1.1
   * - Outline, pins, abstract
     - The LEF is that of release 1.0, byte for byte
   * - Netlist, scan chains, placement, clock tree
     - The same as 1.1; the logic netlist and the chain record are the same files
   * - Timing views
     - Written again from the 1.1.1 layout and held to it by the view check. Of the
       extremes that the check prints, the latest clock to output (``scan_out[8]``) moved
       by +2.2 ps at SS and +1.5 ps at TT against 1.1, and the others by 0.2 ps at most
   * - GDS, SPEF
     - Written again; the new metal of the changed nets lies on M1 to M7, and on M5 to M7
       only as branches of the four nets whose 1.0 wire reaches there, inside the 1.0
       abstract

For the masks, 1.1.1 is the same base-layer ECO as 1.1, with the same new cells and the same
metal and via layers touched.

Release 2.0
===========

Release 2.0 is the compact derivative ``sae_compact``. It is the revision 1 design of
release 1.1.1 (the same function, sources, ports, pin edges, pin order on each edge,
19 macros, clocks, modes and port budgets), laid out again by the same flow scripts with
settings of its own in a smaller die. The die is 199.908 x 132.84 um (26,556 um2, against
28,863 um2) and the core 197.748 x 130.68 um, 1.08 um inside it. Each block is 2,307.7 um2
(8.0%) smaller, and the sixteen blocks of the chip take 36,923 um2 less. The figures of this
section come from the release run r10 (commit 7da14ba).

Every signal pin keeps its edge, its layer and its place in the order, and each edge's span
is derived from the new outline. The table gives the first and last pin centre along each
edge from the die's south-west corner, and the mean pitch, since each pin sits on a track of
its own layer. The supply pins are 30 VDD and 30 VSS stripes on M9 (1.0: 29 and 28).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge (pins)
     - Release 2.0, centres and pitch
     - Release 1.0, centres and pitch
   * - West (537)
     - 56.892 to 129.708 um, 0.136 um
     - 56.892 to 135.900 um, 0.147 um
   * - East (620)
     - 36.732 to 96.144 um, 0.096 um
     - 36.732 to 102.288 um, 0.106 um
   * - North (112)
     - 3.948 to 195.984 um, 1.730 um
     - 3.996 to 203.600 um, 1.798 um

The block's share of the specification's 3% per rail is 1.5% in the derivative, so the chip
grid may take the other 1.5% on each rail at the block's pins, less than the 2.0% on VDD and
1.8% on VSS that release 1.x leaves it (see Power). Sign-off measures 1.41% on VDD (9.9 mV)
and 1.30% on VSS (9.1 mV) at the workload's power, both in the scoreboard's data registers
near (66, 55) um. The workload draws 204.2 mW at TT, of which 161.2 mW is in the SRAM macros
(estimates, as in Power).

The clock trees are built again and the mean arrivals at the port registers move (see the
table). The chip's tree should deliver its own flops on these ports at the 2.0 arrivals,
which the 2.0 Liberty views hold in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0 against 1.1.1
   * - Function, register map
     - The same. ID reads 0x5AE10110
   * - Clock arrivals
     - Mean at the port registers at SS, TT and FF, ``clk`` 253, 190 and 154 ps (1.x: 262,
       197 and 160), ``reg_clk`` 95, 70 and 56 ps (1.x: 89, 66 and 54)
   * - LEF abstract
     - New footprint, pins and obstructions. The cell keeps the name ``sae``, so the
       abstract is not interchangeable with that of 1.x and a chip takes the views of
       one release only
   * - GDS, netlist, SPEF
     - Written from the derivative's layout (``make compact-views``)
   * - Timing views
     - Liberty at SS, TT and FF written from the derivative's layout and held to it by
       the view check (``make compact-check-views``)
   * - Scan
     - 16 chains, 15 on ``clk`` with 1,158 to 1,159 flops and one on ``reg_clk`` with 113
       (1.1.1: 1,157 to 1,165 and 113). The chains are stitched again from the new
       placement, and test patterns must be generated again for every chain
   * - Chip grid
     - 1.5% per rail at the block's pins (1.x: 2.0% on VDD and 1.8% on VSS)

Release 3.0
===========

Release 3.0 is the speed grade ``sae_fast`` for the chip's 1.25 GHz grade. It is the revision 1
design of release 2.0 closed at 800 ps, and it replaces ``sae_compact`` in the same sixteen
slots. The outline, pins, pin layers and macro places are release 2.0's, and the abstract
(``sae.lef``) equals 2.0's in outline and every pin (``make check-fast-abstract``). The cells,
the clock tree, the grid below M6 and the wires are new, so the GDS, netlist, SPEF and timing
views are 3.0's own. The figures of this section come from the release run of commit 4b75a72.

The chip changes only its timing views, its power and IR budget and its clock arrival for the
block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0 against 2.0
   * - Function, register map
     - The same. ID reads 0x5AE10110
   * - Core clock
     - ``clk`` at 800 ps. The port budgets keep their picoseconds (340 ps on ``rx_*``,
       425 ps on ``drain_*`` and ``cpl_*``, 2 ns on ``cfg_*``), and the chip's side of each
       port must meet them at 800 ps
   * - Clock arrivals
     - Mean at the port registers at SS, TT and FF, ``clk`` 271, 200 and 160 ps (2.0: 253,
       190 and 154), ``reg_clk`` 84, 61 and 49 ps (2.0: 95, 70 and 56)
   * - LEF abstract
     - Release 2.0's outline and pins. The obstructions differ, since the wires under them
       are new
   * - GDS, netlist, SPEF
     - Written from the speed grade's layout (``make fast-views``)
   * - Timing views
     - Liberty at SS, TT and FF written from the speed grade's layout, one corner a session,
       and held to it by the view check (``make fast-check-views``). A chip built with 2.0's
       views must take these instead
   * - Scan
     - 16 chains, 15 on ``clk`` with 1,158 to 1,159 flops and one on ``reg_clk`` with 113.
       The chains are stitched again from the new placement, and test patterns must be
       generated again
   * - Power and current
     - 212.7 mW at TT with the workload at 800 ps, 168.2 mW of it in the SRAM macros
       (estimates), about 304 mA per slot at 0.7 V (2.0: 204.2 mW and 292 mA at 851 ps)

The chip grid keeps its 1.5% per rail at the block's pins, but at release 3.0's current. A chip
grid that was checked to 1.5% only at release 2.0's current drops about 1.5% x 304/292 = 1.56%
at 3.0's, so it must be checked again at 304 mA per slot (sixteen slots, about 4.9 A for the
blocks). With the block's own sign-off drop the two drops sum per rail as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Block, sign-off at 3.0's current
     - Chip grid at 3.0's current
     - Sum, at most 3%
   * - VDD
     - 1.05% (7.4 mV)
     - 1.5%
     - 2.55%
   * - VSS
     - 1.26% (8.8 mV)
     - 1.5%
     - 2.76%

Release 3.1
===========

Release 3.1 adds the views of the scan shift mode and the scan chain description to every
released layout (1.0, 1.1.1, 2.0 and 3.0). No layout changed: the final DEFs of all five
releases rebuild byte for byte, and every other view is as before. The chip times scan shift
with ``sae_shift_SS.lib``, ``sae_shift_TT.lib`` and ``sae_shift_FF.lib`` and its own shift
clocks and budgets, and its pattern generation reads the chains from ``sae_scan_chains.txt``,
so neither has to trace or time the block's netlist flat any more. The netlist and SPEF stay in
the views for the chip's own checks.

The scan ports' figures of releases 2.0 and 3.0 at each corner are below, in ps, as the view
check printed them in the release run r12. Setup and hold are the
largest requirements at any scan input of the clock, and clock to output runs from the earliest
to the latest scan output, at 10 fF. A negative setup means that data may arrive after the
clock edge at the pin, since the scan flops are clocked later by the tree's insertion.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 16 16 18 16

   * - Release
     - Corner
     - Clock
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` clock to output
     - Chains
   * - 2.0
     - SS
     - ``clk``
     - -23.3
     - 205.5
     - 344.3 to 514.7
     - 0 to 14
   * - 2.0
     - SS
     - ``reg_clk``
     - 63.9
     - 14.3
     - 207.4 to 215.5
     - 15
   * - 2.0
     - TT
     - ``clk``
     - -34.0
     - 156.7
     - 252.7 to 370.4
     - 0 to 14
   * - 2.0
     - TT
     - ``reg_clk``
     - 34.2
     - 11.8
     - 148.6 to 154.2
     - 15
   * - 2.0
     - FF
     - ``clk``
     - -41.3
     - 127.3
     - 199.4 to 288.7
     - 0 to 14
   * - 2.0
     - FF
     - ``reg_clk``
     - 18.8
     - 12.6
     - 114.8 to 118.5
     - 15
   * - 3.0
     - SS
     - ``clk``
     - -50.5
     - 205.3
     - 380.2 to 542.9
     - 0 to 14
   * - 3.0
     - SS
     - ``reg_clk``
     - 29.9
     - 25.9
     - 219.1 to 225.5
     - 15
   * - 3.0
     - TT
     - ``clk``
     - -51.0
     - 148.9
     - 277.8 to 383.5
     - 0 to 14
   * - 3.0
     - TT
     - ``reg_clk``
     - 15.6
     - 20.8
     - 157.4 to 161.9
     - 15
   * - 3.0
     - FF
     - ``clk``
     - -47.8
     - 122.3
     - 219.6 to 293.5
     - 0 to 14
   * - 3.0
     - FF
     - ``reg_clk``
     - 7.3
     - 20.9
     - 122.1 to 125.3
     - 15

Against the shift constraints' budgets of 2 ns at 10 ns, every scan port keeps more than 7 ns
of slack. Hold is the figure to watch. The chip must hold ``scan_in`` up to 205.5 ps after the
clock edge at the block's clock pin, because the scan flops are clocked after it by the tree's
insertion, as the functional inputs are (section Hand-off views).
