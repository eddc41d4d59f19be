.. ===========================================================================
.. integration.rst
.. Scafell-TCE integration notes
.. ===========================================================================

==============================
Scafell-TCE Integration Notes
==============================

Scafell-TCE is delivered as one hardened block, ``scafell_tce``, placed once
on each compute die. It takes four trace channels from the west edge on
clk_trc, writes the compressed stream to DRAM through an AXI4 write master
on the east edge on clk_noc, and is configured over the debug register ring
on the south edge. This document gives what the die around the block must
provide and what the hand-off views contain. The ports and registers are
defined in the interface specification, and the function in the block
specification.

Figures measured on a layout carry the number of the run that measured them.
Every other number is a requirement or a constraint of the block.

1 Block
=======

The block is one flat layout in ASAP7 with nine SRAM macros. Its outline is
given below.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Die                             164.420 x 111.059 µm (18,260 µm²)
Core                            160.056 x 106.650 µm, lower left at
                                (2.160, 2.160) µm
Macros                          four capture rings along the north edge,
                                the index table on the south edge near
                                x 98 µm, the spill FIFO as two columns of two
                                macros from x 123.6 µm
Placed cells                    48,022 (run 016)
Signal routing                  M2 to M7
Supply grid                     M1 and M2 rails, M5 to M9 straps, supply
                                pins on M9
=============================== ==========================================

2 Clocks
========

2.1 Sources
-----------

The block takes four clocks, listed below. The trc and noc trees start at the
block's own on-chip clock controllers (OCCs), so the die delivers plain free
running clocks to the pins. Each clock enters through a buffer at its pin.

========== ========= ================================ =================================
Clock      Period    Source                           Use in the block
========== ========= ================================ =================================
clk_trc    1.000 ns  SoC PLL                          trc domain, through OCC A
clk_noc    1.250 ns  NoC PLL, asynchronous to clk_trc noc domain, through OCC B
clk_ring   10.0 ns   Debug ring clock, asynchronous   Ring domain in func mode, through
                     to both                          the ring clock mux
scan_clk   10.0 ns   Test pins                        Every tree in shift mode, the slow
                                                      input of both OCCs, the ring tree
                                                      in capture
========== ========= ================================ =================================

clk_trc and clk_noc must keep running in capture mode, because the OCCs cut
their at-speed pulses from them. clk_ring is not used while ``scan_mode`` is
high. The three functional clocks need no phase relation.

2.2 Insertion delay and skew
----------------------------

Insertion delay is at most 350 ps from each clock pin to the registers at
SS, OCC included, and skew at most 80 ps within each domain, macro clock
pins included. The routed trees of release 2.0 (run 024) measured the
figures below at SS, in ps, with the figures of run 016 (releases 1.0 and
1.1) beside them.

======== ================ ================ =========== ===========
Domain   Insertion, func  Insertion, shift Skew        Skew, run
                                                       016
======== ================ ================ =========== ===========
trc      228.5            235.2            61.5        32.8
noc      159.2            227.8            11.5        19.6
ring     142.4            219.8            3.1         5.0
======== ================ ================ =========== ===========

At FF the worst insertion delay was 150.3 ps (trc, shift) in run 024 and
152.0 ps in run 016. In release 2.0 each macro clock pin is driven by its
own clock gate, whose clock pin is a sink of the register tree, and the
latest trc sink sits behind the trace input's time gate.
In capture mode the trc and noc trees read as in func mode and the ring tree
as in shift mode.

3 Resets
========

3.1 Lengths and order
---------------------

Each reset is asynchronous at its pin and active low, and is synchronized in
its own domain by three flip-flops, so assertion and release both take effect
at a clock edge. Each must be held low for at least the length below, with
every clock running. The lengths are derived in the block specification,
section 9.2, and apply alone and together.

============ ========= =====================================================
Reset        Minimum   Outcome of this reset alone
============ ========= =====================================================
rst_trc_n    40 ns     Aborts any capture, discards queued words and makes
                       the trc copies of the configuration unloaded
rst_noc_n    40 ns     Sets the AXI outputs idle at once, discards queued
                       words, aborts any capture and makes the noc copy of
                       BUFFER_CONFIG unloaded
rst_ring_n   30 ns     Clears the ring node and its registers. The copies in
                       trc and noc keep their values and a capture goes on
============ ========= =====================================================

rst_noc_n must be asserted together with the interconnect's reset of this
AXI port, because an AXI burst cannot be cut short and rst_noc_n drops the
outputs at once (block specification, section 7.2).

At power-up the three resets are asserted together. No order of release is
required. A port takes transfers from the fourth rising edge of its clock
after its reset pin rises, and no port accepts a transfer while the logic
behind it is in reset. The engine refuses an arm until both configuration
registers have been written since rst_trc_n and the noc side is ready, so
software writes CAPTURE_CONFIG and BUFFER_CONFIG after every rst_trc_n or
rst_noc_n.

In both test modes the reset synchronizers are bypassed, so each reset pin
drives its domain directly. The tester must hold every reset pin still
through a shift or a capture.

3.2 Software sequence
---------------------

A capture is set up and read as follows.

1. Write BUFFER_CONFIG with the page-aligned base and the page count, and
   CAPTURE_CONFIG with the stop count and the enables.
2. Write COMMAND with the arm bit, and poll STATUS until the state is
   ARMED. The engine clears its page count at every arm.
3. Trigger by the pin or by COMMAND. Stop by COMMAND or by the stop count.
4. Poll STATUS until the state is IDLE, then read NOC_STATUS until the count
   of write responses covers the last segment (S times 8 bursts).
5. Read INDEX[k] for the pages 0 to min(S, P) - 1 and decode each page from
   its own entry.

4 Ports
=======

4.1 Pin edges and layers
------------------------

The pins are placed by interface on three edges, as listed below, and the
north edge has none. The positions are those of the abstract of run 016.
A signal pin on M4 or M5 is 0.024 µm wide and reaches 0.084 µm into the
block, and one on M6 is 0.032 µm wide and 0.070 µm deep.

===== ========================================= ===== ============ ======================================
Edge  Ports                                     Pins  Layer        Position
===== ========================================= ===== ============ ======================================
West  ``trc_valid``, ``trc_data``,              261   M4           y 2.36 to 108.59 µm, about 0.41 µm
      ``trc_trigger``                                              apart. Channel 0 at the north, each
                                                                   channel's valid bit ahead of its
                                                                   data, ``trc_trigger`` last
East  ``axi_*``                                 365   M4 and M6    y 2.32 to 108.68 µm, the layers in
                                                      in turn      turn about 0.29 µm apart. AW, then
                                                                   W, then B from north to south
South clocks, resets, ring and test             59    M5           ``clk_trc`` at x 62.94 µm,
                                                                   ``clk_noc`` at x 152.08 µm, the
                                                                   others about 1.53 µm apart between
                                                                   them
===== ========================================= ===== ============ ======================================

On the south edge, from west to east, come ``clk_trc``, ``rst_trc_n``,
``scan_clk``, ``scan_mode``, ``scan_en``, the pairs ``scan_in[c]`` and
``scan_out[c]`` of chains 0 to 14, ``clk_ring``, ``rst_ring_n``, the ring
input and output ports, the pair of chain 15, ``rst_noc_n`` and ``clk_noc``.
The trace source should place its launching registers near the west edge,
and the NoC port its registers near the east edge, because the budgets in
section 4.2 leave little time for wire outside the block.

4.2 Port budgets
----------------

Each budget is the time taken outside the block, counted from the mean
arrival of the port's clock at the block's own registers. The hand-off
constraints express this as a delay against one register clock pin near the
mean arrival (``-reference_pin``). The die's tree must therefore reach the
neighbours' registers at the same time as the block's registers, which is
earlier at the block's clock pin by the insertion delay of section 2.2.
Every port goes straight into a register or comes straight from one, with a
buffer beside the pin. The budgets of func and capture mode are given below.

============================== ========= ============= ============= =============
Ports                          Clock     Input max,    Output max,   Left inside,
                                         min (ns)      min (ns)      estimate (ns)
============================== ========= ============= ============= =============
``trc_*``                      clk_trc   0.450, 0                    0.455
``axi_*`` inputs               clk_noc   0.500, 0                    0.638
``axi_*`` outputs              clk_noc                 0.560, 0      0.520
``ring_in_*``                  clk_ring  4.0, 0                      5.4
``ring_out_*``                 clk_ring                4.5, 0        4.9
``scan_out``                   scan_clk                4.5, 0        4.9
============================== ========= ============= ============= =============

The ring ports count from scan_clk whenever ``scan_mode`` is high, because
the ring tree then runs on scan_clk. Outside shift, the paths to
``scan_out`` are bounded to 5.5 ns in place of the crossing bounds, since
nothing samples ``scan_out`` until the next shift.

In shift mode every register runs on scan_clk, and every port counts from
scan_clk with the tester's budgets: 4.0 ns on ``scan_in``, the trace, AXI
and ring inputs, and 4.5 ns on ``scan_out``, the AXI and the ring outputs.

The reset pins carry no budget. Each is bounded from the pin to the first
stage of its synchronizer to one period of its own clock (1.0, 1.25 and
10.0 ns), or 10.0 ns in shift mode, and has no hold check.

4.3 Drivers and loads
---------------------

The block was timed with every input, the clocks and resets included, driven
by a ``BUFx4_ASAP7_75t_L`` output, which stands for the driver in the
neighbouring block. Every output was timed into 8 fF, which is one register
input beside the edge and a short M4 wire. A neighbour that drives more
weakly, or loads an output more heavily, takes the difference from its own
side of the budget.

The clock uncertainty assumed inside the block is 30 ps on clk_trc, 38 ps
on clk_noc and 300 ps on clk_ring and scan_clk for setup, and 8 ps on every
clock for hold. Cells carry a 5% derate and the SRAM macros 10%.

5 Test
======

5.1 Modes
---------

The block has three modes, set at the pins as listed below. In functional
use ``scan_mode`` and ``scan_en`` must be low and ``scan_in`` must be tied
low.

======= ============= =========== ============================ ============================= =====================
Mode    ``scan_mode`` ``scan_en`` trc tree                     noc tree                      ring tree
======= ============= =========== ============================ ============================= =====================
func    0             0           clk_trc                      clk_noc                       clk_ring
shift   1             1           scan_clk                     scan_clk                      scan_clk
capture 1             0           1 or 2 pulses of clk_trc     1 or 2 pulses of clk_noc,     E0 of scan_clk only
                                                               after OCC A
======= ============= =========== ============================ ============================= =====================

5.2 Scan chains
---------------

The block has 16 mux-D scan chains, each within one domain, so no lockup
latch is needed. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. The
scan cells have only an inverting output, so a chain of odd length inverts
its data. The lengths of run 016 are given below.

======== ======= =================
Chains   Domain  Flops per chain
======== ======= =================
0 to 12  trc     780 or 781
13, 14   noc     592
15       ring    659
======== ======= =================

A load takes 781 ``scan_clk`` cycles (7.81 µs) at these lengths (run 016).
The OCC flops stay off the chains.

5.3 Capture procedure
---------------------

The OCCs give each fast domain its capture pulses from the pins' own clocks,
so the tester supplies only ``scan_clk``, ``scan_mode`` and ``scan_en``.
The pulse counts come from TEST_CONTROL (interface specification, section
3.2), bit 0 for OCC A and bit 1 for OCC B, which the chains load with the
rest of the ring domain. One pattern runs as follows.

1. ``scan_mode`` is high for the whole test, and clk_trc and clk_noc run at
   speed.
2. With ``scan_en`` high, the chains shift on ``scan_clk``. The last shift
   edge launches ``scan_en`` low.
3. The first ``scan_clk`` rising edge after ``scan_en`` falls (E0) is the
   capture edge of the ring domain and the trigger of both OCCs. The OCCs
   hold it back from the trc and noc trees.
4. OCC A gives the trc tree one or two pulses of clk_trc. OCC B then gives
   the noc tree one or two pulses of clk_noc, after OCC A's done flag has
   crossed into clk_noc.
5. ``scan_en`` is launched high at E2. The next edge (E3) is the first shift
   edge of the unload.

The timing of this window is fixed in the block specification, section 8.3,
and summarized below.

=================================================== ============================
Item                                                Value
=================================================== ============================
``scan_en`` low                                     3 ``scan_clk`` cycles
                                                    (30 ns), from the last shift
                                                    edge to E2
Last pulse of OCC B after E0, two pulses on each    at most 15 ns
OCC and the slowest synchronizer case
Margin to E3                                        about 5 ns
``scan_en`` budget, from the ``scan_clk`` edge      4.0 ns max, 0 min
Edges taken by the ring domain in the window        E0 only
=================================================== ============================

``scan_en`` is launched high at E2 and not at E1, because with a minimum
input delay of 0 it could change at E1 while OCC B still pulses. Patterns
hold ``ring_in_valid`` low in the window and load no ring frame that writes
TEST_CONTROL, so the pulse counts hold still from the last shift to the end
of the capture.

5.4 Ring domain and masks
-------------------------

In capture the ring domain takes E0 alone. ``tce_ring_scan_clock`` gates
``scan_clk`` ahead of the ring clock mux, so the ring tree sees every shift
edge and E0, and no edge from E1 until ``scan_en`` rises again. At E0 no trc
or noc register has been pulsed yet, so the ring registers take only loaded
state, and OCC A's first pulse comes at least 3 ns later. Within the window
every synchronizer's input is stable when its first stage is pulsed.

No scan flop is therefore unknown after a capture, and the mask list for the
pattern generator is empty. The capture determinism simulation checks this.
It repeats one capture with clk_trc and clk_noc started at eight phases over
one ``scan_clk`` period, and every scan flop must unload the same value at
every phase.

6 Physical
==========

6.1 Abstract and blockages
--------------------------

The abstract is the block's outline with its pins and a blockage over the
whole outline on every metal layer from M1 to M9, and on the threshold
voltage layers of the cells. The block routes signals over its whole core and
carries its supply mesh on M7 to M9, so the die may route no wire and place
no via over the block. Wires reach the signal pins at the edges on the pins'
own layers. The abstract of run 016 has 687 pins: 685 signal pins and the two
supplies.

6.2 Power grid
--------------

The block has one supply, VDD, and its ground, VSS. The nominal supply is
0.70 V, and the block is timed at 0.63 V (SS, 100 °C) and 0.77 V (FF,
0 °C). Its grid is given below. Pitches are per net, with VDD and VSS
alternating at half the pitch.

====== =========== ========== ========== ==============================================
Layer  Direction   Width (µm) Pitch (µm) Use
====== =========== ========== ========== ==============================================
M1, M2 horizontal  0.018      0.54       Rails on the cell rows
M5     vertical    0.120      5.4        Straps, and 2.16 over each macro to its M4
                                         supply bars
M6     horizontal  0.288      5.4        Straps
M7     vertical    0.544      10.8       Straps joining M6 to M8
M8     horizontal  1.600      10.8       Mesh
M9     vertical    1.600      10.8       Mesh and supply pins
====== =========== ========== ========== ==============================================

Each supply has 15 M9 pin shapes of 1.6 µm that run the height of the core,
from y 2.151 to 108.819 µm (run 016). The die's grid must connect to every
one of them.

6.3 Power and IR drop
---------------------

The static IR drop within the block is limited to 3% of the 0.70 V supply
(21 mV) on each rail, with 2 mW assumed for each of the nine SRAM macros on
top of what their Liberty views give. The results of release 2.0 (run 024)
and of run 016 (releases 1.0 and 1.1) are given below.

=============================== ================ ================ ===========
Figure                          Run 024          Run 016          Limit
=============================== ================ ================ ===========
Power at the throughput         49.4 mW          86.5 mW
workload, estimate
IR drop on VDD, estimate        0.74% (5.2 mV)   1.73% (12.1 mV)  3%
IR drop on VSS, estimate        0.68% (4.8 mV)   1.56% (11.0 mV)  3%
=============================== ================ ================ ===========

In run 024 the worst drop on both rails lay at a leaf buffer of the trc
tree near (108.4, 43.5) µm, in the packer. In run 016 it lay at a macro
clock buffer near (17.7, 107.2) µm, west of the capture ring macros, where
the legalizer had gathered six of them. With the macro clocks gated, the
capture ring macros draw about 0.23 mW each at the workload, against about
5.5 mW in release 1.1. The die's grid adds its own drop ahead of the M9
pins, so the die's budget must leave the block its 3%.

7 Hand-off Views
================

``make views`` writes the views below from the routed database of one run
into one folder, and then reads every file back in fresh sessions, each of
which holds one corner. The readback fails on a file that does not read, a
constraint that matches nothing or an unconstrained endpoint. Unless another
layout is named, the figures given here are those of the views made from
the layout of run 016. The files are listed below.

==================================== ======== ========= ==========================================
File                                 Corner   Mode      Contents
==================================== ======== ========= ==========================================
``scafell_tce.gds``                  all      all       Layout, top cell ``scafell_tce``
``scafell_tce.lef``                  all      all       Abstract (section 6.1)
``scafell_tce.v``                    all      all       Netlist, without fill, decap and tap cells
``scafell_tce.slow.spef``            SS       all       Parasitics
``scafell_tce.fast.spef``            FF       all       Parasitics
``scafell_tce.slow.lib``             SS       func      Timing view
``scafell_tce.fast.lib``             FF       func      Timing view
``scafell_tce.G.func.slow.sdc``      SS       func      Constraints of grade G
``scafell_tce.G.func.fast.sdc``      FF       func      Constraints of grade G
``scafell_tce.G.shift.slow.sdc``     SS       shift     Constraints of grade G
``scafell_tce.G.shift.fast.sdc``     FF       shift     Constraints of grade G
``scafell_tce.G.capture.slow.sdc``   SS       capture   Constraints of grade G
``scafell_tce.G.capture.fast.sdc``   FF       capture   Constraints of grade G
``README.txt``                       all      all       List of the files
==================================== ======== ========= ==========================================

From release 3.0 on, the constraints come for each speed grade, G being
1100 for the 1.1 GHz grade (clk_trc 909 ps, clk_noc 1136 ps) and 1000 for
the 1.0 GHz grade (1000 and 1250 ps), which gives 12 SDC files. The two
files of a mode and corner differ only in the clock periods and the
crossing, reset and scan_out bounds that follow them. The Liberty views are
written at the 1.1 GHz grade's constraints, and a slow view written at the
base grade's was the same file (in ``make views`` on the first layout at
the grade, run 030). From release 2.0 on, each mode has one SDC file for
each corner, written in a session that holds the Liberty files and the
parasitics of that corner alone. Releases 1.0 and 1.1 gave one file for
each mode (``scafell_tce.func.sdc``, ``scafell_tce.shift.sdc`` and
``scafell_tce.capture.sdc``), written in a session that held both corners
and read at both. The readback also holds each SDC file's clock periods to
its grade's limits.

Note the following about the views.

- The kit gives both SRAM macros a timing and power view but no layout, so
  they are empty cells in the GDS. The die's merge must bring its own
  layout of ``fakeregfile_128x64`` and ``fakeram_256x64``.
- The kit has one set of extraction rules, so both SPEF files hold the
  same extraction.
- Each SDC file holds its whole mode at one corner and sources no other
  file. The port budgets are written against a reference register (section
  4.2) that is chosen at the file's own corner, so the two files of a mode
  can name different registers. In ``make views`` on the release 2.0
  layout, for example, the AXI ports of func mode count from
  ``u_axi_writer.wdata_q[139]`` at SS and from ``u_axi_writer.wdata_q[237]``
  at FF. Every clock is propagated, and the inputs are driven by
  ``BUFx4_ASAP7_75t_L`` without a library name.
- The timing views hold func mode with ``scan_mode`` and ``scan_en`` low.
  They carry no driving cell, because the model would count the driver into
  every arc and the die adds its own. The model leaves out exceptions with
  ``-through`` or ``-to``, so the bound on ``scan_out`` is judged more
  tightly there than in the SDC. No timing view is given for shift or
  capture, because the tester drives those modes from the pins
  (``scan_clk`` at 100 MHz, ``scan_en`` and ``scan_mode``) and the die
  times them flat, from the netlist, the SPEF and the SDC file of the mode
  and corner.
- In run 016 the slow view gives ``axi_awvalid`` a clock-to-output delay of
  293 ps at zero clock slew and the least load of its table (4.9 fF), and
  the fast view 160 ps.
- OpenSTA passes no rising edge through an ASAP7 clock gate that case
  analysis holds open, because the condition on the gate's falling arc
  disables the default arc. The readback therefore times with copies of the
  kit's sequential libraries without that condition, and a die timed in
  OpenSTA needs the same.

The Liberty views and the SDC files are written, and read back, with the
kit's Liberty files that sign-off reads, for the LVT, RVT and SLVT cells at
each corner. Their revisions are given below. Each file is named
``asap7sc7p5t_FAMILY_VT_CORNER_nldm_REVISION``, with ``.lib`` for the SEQ
files and ``.lib.gz`` for the others.

=================== ======================== ========================
Family              ``scafell_tce.slow.lib`` ``scafell_tce.fast.lib``
                    (SS)                     (FF)
=================== ======================== ========================
AO, OA              211120                   211120
INVBUF              220122                   220122
SEQ                 220123                   220123
SIMPLE, LVT, SLVT   211120                   211120
SIMPLE, RVT         211120                   250407
=================== ======================== ========================

The kit's FF SIMPLE RVT file is named for revision 211120
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``) but is a link to revision
250407 (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``), and sign-off
reads it under that name. In revision 250407, XOR2 and XNOR2 (x1 and x2)
have a timing group from each input to Y without a condition, which the SS
file lacks. Both corners take ``fakeregfile_128x64.lib`` and
``fakeram_256x64.lib``, the macros' only view.

The layout stages of release 1.0 read the same files through the flow's
corner lists, so their FF SIMPLE RVT library is revision 250407 too. They
load both corners in one session, however, and link the cells to the SS
files, so the FF groups above are passed by. The flow's timing and hold
repair at FF therefore did not see them as sign-off does, which reads one
corner a session. The release 1.0 layout is frozen, so this stays open for
that layout. The layout stages of release 2.0 hold one corner a session.
The sessions of releases 1.0 and 1.1 that wrote the SDC files held both
corners too, and passed the same groups by. In release 2.0, every session
that writes an SDC file or a Liberty view, and every timing session of the
readback, holds one corner and keeps every group. In ``make views``
on the release 2.0 layout no session passed a group by.

8 Estimates
===========

The kit gives the SRAM macros a typical view only, which the block's
constraints derate by 10% at both corners. Every figure that rests on the
macros is therefore an estimate: setup and hold slack of the paths into and
out of the macros, the timing views, the power, and the IR drop. Insertion
delay and skew at the macro clock pins rest on the macros' pin capacitance
from the same view. The port budgets, pin positions, chain lengths and the
abstract do not depend on the macros' views.

9 Release 1.1
=============

Release 1.1 is an ECO of the release 1.0 layout that adds the loss flags
of STATUS (bits 34 and 35) and reads revision 2 in ID (interface
specification, section 3.3). Software can tell the two releases apart by
ID bits 7:0. The ports, pins, pin order, outline, abstract and the clock
tree's cells and places are those of release 1.0, and the LEF written from
either layout is the same file. What changes for integration is listed
below; the figures are those of run 019.

=========================== ===================================================
Item                        Release 1.1
=========================== ===================================================
Cells                       28 added (26 gates and 2 registers), 16 gates
                            removed, no release cell moved or resized
Nets                        117 routed again, as sign-off counts them
Scan chain 12               783 flops (781 in release 1.0); the two new
                            registers sit next to each other ahead of
                            ``u_trace_in.command_ignored``. A load takes 783
                            ``scan_clk`` cycles, and patterns must be made
                            again from the release 1.1 netlist
Other chains                As in section 5.2
Timing, IR drop, clock tree Within 1 ps, 0.01% and 0.1 ps of release 1.0
Views                       ``make views ECO=1`` wrote the set of section 7,
                            with one SDC per mode as release 1.0 had, into
                            ``build/scafell_tce/eco1/views``, from the same
                            Liberty revisions, and read it back
=========================== ===================================================

The timing views of release 1.1 differ from those of release 1.0 in the
area (1.9 µm² more), in the minimum period of ``clk_ring`` (1,416 ps at SS
and 834 ps at FF, against 1,405 ps and 830 ps, set by the new cone of the
ring's read data), and in other arcs by at most 0.6 ps. The Liberty views of both releases are written in a session of their
own corner with sign-off's Liberty files (section 7), so the FF view holds
the XOR2 and XNOR2 groups of revision 250407. The ECO's own timing repair
ran with one corner a session for the same reason. The cells of release 1.0
around the patch were repaired by the flow's two-corner sessions, which
pass those groups by; sign-off, which times each corner alone, found no
miss in either release.

10 Spare Cells
==============

The layout carries 480 spare cells for changes made in metal alone, in 32
groups of 15 (block specification, section 15). Each group contains two
NAND2, two NOR2, two inverters, a BUFx2, an XOR2, an AOI21, an OAI21, an
AO22 and two SDFHx1 scan flops, all RVT, with a TIELO and a TIEHI that hold
every input of the group. The spares are fixed, their outputs are open, and
no spare flop is clocked or on a scan chain. What they change for the die is
listed below.

=================== ===========================================================
Item                Effect
=================== ===========================================================
Netlist             480 instances named ``spare_*``, and two tie nets a group,
                    ``spare_*_low`` and ``spare_*_high``. The cell mix report
                    of release 2.0 (run 024) counts 46,152 function cells
                    and 480 spare cells
Area and power      59.7 µm² inside the frozen outline. About 0.03 µW of
                    leakage at TT and no switching
Timing views        No spare reaches a port or a clock, so the views hold no
                    arc of a spare
Scan chains         The 16 chains and their lengths are as in section 5.2. The
                    64 spare flops are SDFH cells with CLK, D, SE and SI tied
                    low, so a test tool that finds scan cells by their type must
                    be told that they are on no chain
Test patterns       Every spare input is tied and no spare output is observed,
                    so the faults of ``spare_*`` cannot be tested and belong
                    outside the fault list
Later ECOs          An ECO that uses spares changes metal and vias only. The
                    base layers, the outline, the pins and the abstract stay as
                    they are. The spares and their tie nets are marked dont
                    touch, and an ECO must clear the mark on those it uses
                    before it connects them
=================== ===========================================================

The groups are listed below. The placement stage writes this table into its
reports (``3_spare_cells.rst``, from ``flow/spare_cells.tcl``) whenever the
layout is built, and the table given here is that of the release 2.0
layout (run 024). The position is the lower-left corner of
the group's two rows in die coordinates, and a group is about 3.8 µm wide.
The region is the unit around the group, and the cells served are those of
the part of the core for which the group was placed.

===== ============ ========== ========== ============
Group Region       x (µm)     y (µm)     Cells served
===== ============ ========== ========== ============
00    encoder0     8.154      54.810     1188
01    encoder0     8.586      95.580     1192
02    encoder1     9.828      32.670     1174
03    encoder2     10.530     12.690     1074
04    encoder0     12.690     73.710     1303
05    encoder0     23.004     54.540     1218
06    encoder1     28.188     32.400     1275
07    encoder2     28.566     12.150     1432
08    encoder1     42.174     50.760     1453
09    encoder3     47.250     12.690     1131
10    encoder2     47.520     32.130     1451
11    packer       53.298     63.720     1445
12    capturering3 58.860     73.440     1328
13    packer       64.422     50.760     1663
14    encoder3     65.826     31.860     1482
15    encoder3     66.042     11.880     1126
16    packer       83.430     72.630     1945
17    capturering3 83.538     96.390     1395
18    segment      80.730     25.650     1200
19    packer       86.130     52.650     1309
20    packer       98.766     72.630     1450
21    packer       99.036     95.850     1379
22    packer       109.134    52.650     1468
23    tracein      112.752    24.300     1463
24    packer       113.292    88.560     1587
25    packer       122.742    66.690     1498
26    packer       129.870    51.840     1478
27    regring      145.530    36.990     1495
28    regring      148.554    51.570     1396
29    axiwriter    152.010    69.390     1439
30    regring      151.308    15.120     1394
31    spillfifo    152.550    92.340     1445
===== ============ ========== ========== ============

The cells of group 13, for example, are named ``spare_packer_13_nand2_1``,
``spare_packer_13_nand2_2`` and so on, and its tie nets are
``spare_packer_13_low`` and ``spare_packer_13_high``.

11 Release 2.0
==============

Release 2.0 is a new layout of the release 1.1 function, so software
cannot tell it from release 1.1 (ID bits 7:0 read 2 in both). What changes
for the die against release 1.1 is listed below; the figures are those of
run 024.

=========================== ===================================================
Item                        Release 2.0 against release 1.1
=========================== ===================================================
Outline, pins, pin order    Unchanged. The PINS section of the final DEF is the
                            same text in both layouts
Abstract (LEF)              Unchanged. The LEF that ``make views`` writes from
                            the release 2.0 layout is the same file as the one
                            written by the same command from the release 1.1
                            layout
Liberty views               Written again from the new layout, one corner a
                            session. The SS view gives an area of
                            10,879.9 µm². Every arc must be taken from the
                            release 2.0 views
Constraints                 One SDC per mode and corner instead of one per mode
                            (section 7)
Power and IR drop           49.4 mW at the workload instead of 86.4 mW, and a
                            drop of 0.74% instead of 1.73% (section 6.3)
Clocks                      Insertion and skew as in section 2.2. Every macro
                            clock pin is behind a clock gate, and 75 clock
                            gates take ``scan_en`` on their test enable
Scan chains                 16 chains of 780 or 781 (trc), 592 (noc) and 659
                            (ring) flops, stitched again, so patterns must be
                            made again from the release 2.0 netlist. Chain 12
                            holds 781 flops, against 783 in release 1.1
Spare cells                 480, in 32 groups (section 10)
=========================== ===================================================

12 Release 2.1
==============

Release 2.1 is a metal-only ECO of the release 2.0 layout that adds the
Trigger pin seen flag (STATUS bit 36) and reads revision 3 in ID (interface
specification, sections 3.2 and 3.3). Software tells it from release 2.0 by
ID bits 7:0. Every cell of release 2.0 keeps its master and its place, so
the base masks of release 2.0 serve release 2.1, and only the metal and via
masks listed below are made again. What changes for the die against release
2.0 is listed below; the figures are those of runs 026 and 027.

=========================== ===================================================
Item                        Release 2.1 against release 2.0
=========================== ===================================================
Masks                       M2 to M7 and V1 to V6 differ. Every other layer of
                            the GDS is equal, M1, V0 and every base layer
                            among them (``scripts/gds_layers.py``)
Cells                       None added, removed, moved or resized. Six spare
                            cells are in use (listed below), and 474 stay
                            free for later ECOs
Nets                        24 routed again: 6 new and 18 that gained or lost
                            a pin, with 179.4 µm more wire. The new wiring
                            lies on M2 to M5
Outline, pins, pin order    Unchanged. The PINS section of the final DEF is
                            the same text in both layouts
Abstract (LEF)              The same statements as the release 2.0 LEF, in
                            another order (the supply pins come first): size,
                            pins and obstructions are equal
Constraints                 Written again from the release 2.1 layout. The
                            port budgets take another register as reference
                            pin where the one at the mean arrival of the
                            clock has changed with the new sink
Netlist                     The six spares and three release cells
                            (``u_reg_ring.access_data_q[0]`` D,
                            ``u_reg_ring.trc_answer_data[36]`` D and
                            ``u_packer.window[1][252]`` SI) are connected
                            anew. Every other instance keeps its connections
Timing views                Written again from the release 2.1 layout, one
                            corner a session. The area is unchanged
                            (10,879.9 µm² at SS) and table values differ by
                            at most 0.06 ps. Sign-off's worst setup and hold slack in
                            every mode at SS and FF are those of release 2.0
                            to the printed digit
Clocks                      One more sink on the ungated clk_trc leaf
                            ``clknet_leaf_116__12580_`` (10,161 trc sinks).
                            Insertion and skew as in section 2.2
Scan chains                 Chain 10 holds 781 flops (780 in release 2.0),
                            the flag's flop between ``u_packer.window[2][120]``
                            and ``u_packer.window[1][252]``. A load still takes
                            781 ``scan_clk`` cycles, chain 10 now inverts its
                            data, and patterns must be made again from the
                            release 2.1 netlist. The other chains are as in
                            section 11
Power and IR drop           49.40 mW at the workload and a drop of 0.74%, as
                            in release 2.0 (section 6.3)
=========================== ===================================================

The spares in use and their roles are listed below. Every other spare keeps
its inputs on its group's tie nets and its output open. The tie cells stay in
place and still hold the free inputs of their groups, and a used spare
input that the patch holds at 1 moves from the low to the high tie net of
its group.

=========================== ====== =============================================
Spare                       Kind   Role
=========================== ====== =============================================
``spare_packer_22_sdfh_2``  sdfh   The flag, held inverted (QN is the flag), on
                                   ``clknet_leaf_116__12580_`` and chain 10
``spare_packer_22_nor2_1``  nor2   Set term: the port register of
                                   ``trc_trigger`` and not the trc reset
``spare_packer_22_aoi21_1`` aoi21  Next state: the flag held unless cleared or
                                   reset, or set
``spare_tracein_23_ao22_1`` ao22   STATUS bit 36 on the read path: the STATUS
                                   select and the flag, or the old next state
                                   of ``trc_answer_data[36]``
``spare_regring_30_nor2_1`` nor2   ID term of bit 0, from the terms of bit 1
``spare_regring_30_ao22_1`` ao22   Next state of ``access_data_q[0]``: the ID
                                   decode and the term, or the old next state
=========================== ====== =============================================

The spares of release 2.1 are fault sites of the pattern set like any
other cell, and the 474 free ones stay outside the fault list as in section
10.

13 Release 3.0
==============

Release 3.0 is a new layout of the release 2.1 function, built at the
1.1 GHz grade's constraints and judged by sign-off at both grades (block
specification, section 17). Software sees release 2.1: ID bits 7:0 read 3.
Parts are binned at test, so the die must time the block with the SDC files
of the grade that it runs at. What changes for the die against release 2.1
is listed below. The figures are those of runs 032 and 033.

=========================== ===================================================
Item                        Release 3.0 against release 2.1
=========================== ===================================================
Masks                       Every mask is made again, base layers included:
                            the cells are synthesized, placed and routed
                            anew
Netlist                     New, 46,164 function cells and the 480 spare
                            cells in their 32 groups and names, none in use
Outline, pins, pin order    Unchanged. The PINS section of the final DEF is the
                            same text as release 2.0's, which release 2.1
                            kept
Abstract (LEF)              Unchanged in content: the LEF that ``make views``
                            writes holds the same statements as release 2.1's,
                            in another order
Liberty views               Written again from the new layout at the 1.1 GHz
                            grade's constraints, one corner a session. Every
                            arc must be taken from the release 3.0 views
Constraints                 One SDC file per grade, mode and corner (section
                            7), 12 in all. At the 1.1 GHz grade clk_trc is
                            909 ps and clk_noc 1136 ps, and every crossing,
                            reset and scan_out bound follows them
Clocks                      trc skew 65.7 ps and worst insertion 243.8 ps at
                            SS, at both grades (section 2.2 gives release
                            2.0's). Each macro clock gate stands 1.8 to 2.0 µm
                            from its pin, in a clock slot of its pin channel
Power and IR drop           51.64 mW at the workload at 1.1 GHz and 49.38 mW
                            at 1.0 GHz, with a drop of 0.68% and 0.67%
Scan chains                 16 chains of 780 or 781 (trc), 592 (noc) and 659
                            (ring) flops, stitched again, so patterns must be
                            made again from the release 3.0 netlist
=========================== ===================================================

14 Release 3.1
==============

Release 3.1 is the release 3.0 layout with a changed testbench. Nothing
changes for the die against release 3.0. The RTL, the constraints, the
flow and its settings are those of release 3.0, and ``make gds`` builds the
same final DEF and GDS (``runs/releases.sha256``). The netlist, the
abstract, the Liberty views, the SDC files, the scan chains and the pattern
set of release 3.0 stay valid, and software still reads 3 in ID bits 7:0.
The 1.1 GHz grade, which release 3.0 left open on one testbench run, is
signed off with this release on the same layout, so parts of both grades
can be taken from it.
