.. ===========================================================================
.. integration.rst
.. Scafell-TCE integration notes
.. ===========================================================================

==============================
Scafell-TCE Integration Notes
==============================

Scafell-TCE is delivered as a hardened block placed once on each compute
die. It takes four trace channels from the west edge on clk_trc, writes the
compressed stream to DRAM through an AXI4 write master on the east edge on
clk_noc, and is configured over the debug register ring on the south edge.
From release 5.0 on it comes as two parts with the same ports and
registers: ``scafell_tce``, which keeps 128 samples of history per channel,
and ``scafell_tce_h256``, which keeps 256. This document gives what the die
around the block must provide and what the hand-off views contain. The
ports and registers are defined in the interface specification, and the
function in the block specification.

Figures measured on a layout carry the number of the run that measured them.
Every other number is a requirement or a constraint of the block. Sections
1 to 15 describe the base part ``scafell_tce``, whose layout is that of
release 4.0, the compact die, unless a section names another release.
Section 15 lists what changes for the die against release 3.1, and section
16 gives the deep-history part, how it differs from the base part for the
die and for software, and what is the same.

After release 5.0 both parts were laid out again in the same dies, with
the same pin order and macro arrangement, because a capture now takes one
value of BUFFER_CONFIG on both sides and ``scan_en`` is timed in shift mode
(runs 046 and 047). The figures of those layouts are given in the README
and in the record of run 047. The sections below keep the figures of the
released layouts.

1 Block
=======

The base part is one flat layout in ASAP7 with nine SRAM macros. The outline
of release 4.0, which release 5.0 keeps, is given below with that of
release 3.1 beside it, which releases 1.0 to 3.0 share.

=============================== ============================ ============================
Item                            Release 4.0                  Release 3.1
=============================== ============================ ============================
Die                             148.020 x 98.680 µm          164.420 x 111.059 µm
                                (14,606.6 µm²)               (18,260.3 µm²)
Core                            143.640 x 94.230 µm, lower   160.056 x 106.650 µm, lower
                                left at (2.160, 2.160) µm    left at (2.160, 2.160) µm
Capture ring macros             along the north edge at      along the north edge at
                                y 62.784 µm, from x 21.600   y 75.168 µm, from x 23.328
                                µm, 13.392 µm apart          µm, 13.392 µm apart
Index table macro               on the south edge at         on the south edge at
                                x 80.352 µm                  x 89.856 µm
Spill FIFO macros               two columns of two, at       two columns of two, at
                                x 111.888 and 125.280 µm     x 123.552 and 136.944 µm
Placed cells                    45,720 and 480 spare cells   46,164 and 480 spare cells
                                (run 039)                    (run 035)
Utilization after routing       81.1% (run 039)              64.6% (run 035)
Signal routing                  M2 to M7                     M2 to M7
Supply grid                     M1 and M2 rails, M5 to M9    the same
                                straps, supply pins on M9
=============================== ============================ ============================

The macro positions are the lower-left corners in die coordinates (block
specification, section 18.2). Release 4.0 is 16.400 µm narrower and
12.379 µm shorter than the earlier die, so it fits inside the release 3.1
outline with room on every side. The pins keep their edges, layers and
order, but every pin moves (section 4.1), so the die's wiring to the block
must be drawn again even where the block takes the old place.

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
pins included. The routed trees of release 4.0 (run 039) and of releases
3.0 and 3.1 (run 033) measured the figures below in ps. Insertion is the
worst over the three modes, which is shift mode in each domain, and skew
is the worst over the modes.

======= ======= ================= ================= =================
Release Corner  trc ins. / skew   noc ins. / skew   ring ins. / skew
======= ======= ================= ================= =================
4.0     SS      240.8 / 56.6      223.4 / 14.4      210.1 / 6.7
4.0     FF      150.4 / 43.9      139.5 / 15.5      127.6 / 6.2
3.1     SS      243.8 / 65.7      222.1 / 16.8      213.4 / 4.4
3.1     FF      154.6 / 50.6      141.4 / 18.1      129.2 / 4.9
======= ======= ================= ================= =================

The report gives the same figures at both grades, because the grades share
one layout and the tree does not depend on the period. Each macro clock pin
is driven by its own clock gate, whose clock pin is a sink of the register
tree, and the gate stands in a clock slot of the macro's pin channel, 1.8 to
2.0 µm from the pin by the tree stage's measure (run 039). In capture mode
the trc and noc trees read as in func mode and the ring tree as in shift
mode.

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
2. Read NOC_STATUS and keep its count of write responses (bits 15:0) as
   N0. Write COMMAND with the arm bit, and poll STATUS until the state is
   ARMED. Every capture starts at page 0.
3. Trigger by the pin or by COMMAND. Stop by COMMAND or by the stop count.
4. Poll STATUS until the state is IDLE and read the segment count S. Then
   poll NOC_STATUS until its count of write responses equals N0 + 8 S,
   modulo 65,536, since every segment is written as 8 bursts.
5. Read INDEX[k] for the pages 0 to min(S, P) - 1 and decode each page from
   its own entry.

4 Ports
=======

4.1 Pin edges and layers
------------------------

The pins are placed by interface on three edges, as listed below, and the
north edge has none. The positions are those of the release 4.0 abstract
(``scafell_tce.lef`` of ``make views``, run 039), given as the centre of
each pin on the die edge, with those of release 3.1 beside them. A signal pin
on M4 or M5 is 0.024 µm wide and reaches 0.084 µm into the block, and one on
M6 is 0.032 µm wide and 0.070 µm deep, in both releases.

===== ======================= ==== ========== ======================== ========================
Edge  Ports                   Pins Layer      Release 4.0              Release 3.1
===== ======================= ==== ========== ======================== ========================
West  ``trc_valid``,          261  M4         y 96.204 to 2.364 µm,    y 108.588 to 2.364 µm,
      ``trc_data``,                           0.336 to 0.384 µm apart  0.384 to 0.432 µm apart
      ``trc_trigger``
East  ``axi_*``               365  M4 and M6  y 96.252 to 2.268 µm,    y 108.684 to 2.316 µm,
                                   in turn    0.204 to 0.308 µm apart  0.244 to 0.340 µm apart
South clocks, resets, ring    59   M5         x 56.700 to 136.716 µm,  x 62.940 to 152.076 µm,
      and test                                1.344 to 1.680 µm apart  1.488 to 1.776 µm apart
===== ======================= ==== ========== ======================== ========================

The pin table, "Scafell-TCE Pin Positions" (``doc/pins.rst``), gives the
layer and position of every pin in both releases. It is written from the
release 4.0 LEF and the release 3.1 final DEF by ``scripts/pin_table.py``,
which fails if a pin changes its edge, its layer or its order along the
edge. On the west edge channel 0 lies at the north, each channel's valid
bit ahead of its data, and ``trc_trigger`` last. On the east edge AW, W and
B follow from north to south. The pins are spread evenly between the ends of
each span by ``flow/pins.tcl``, which places ``clk_trc`` and ``clk_noc`` at
x 60 and x 148 µm of a 158 µm core scaled to the real core width. The ends
of the west and east spans follow the core's north and south edges.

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
its data. The lengths are given below. They are the same in releases 3.0,
3.1 and 4.0 (run 039).

======== ======= =================
Chains   Domain  Flops per chain
======== ======= =================
0 to 12  trc     780 or 781
13, 14   noc     592
15       ring    659
======== ======= =================

A load takes 781 ``scan_clk`` cycles (7.81 µs) at these lengths.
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
own layers. The abstract of release 4.0 has 687 pins: 685 signal pins and
the two supplies, as in every earlier release. Its blockages cover the
whole 148.020 x 98.680 µm outline.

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

In release 4.0 each supply has 13 M9 pin shapes of 1.6 µm that run the
height of the core, from y 2.151 µm to 96.560 µm (VDD) or 96.399 µm (VSS),
against 15 shapes from y 2.151 to 108.819 µm in releases 1.0 to 3.1. Their x
positions are listed in the pin table, and the die's grid must connect to
every one of them.

6.3 Power and IR drop
---------------------

The static IR drop within the block is limited to 3% of the 0.70 V supply
(21 mV) on each rail, with 2 mW assumed for each of the nine SRAM macros of
the base part on top of what their Liberty views give. Sign-off measures both at TT on the
workload run of the testbench, at the clock periods of each grade. The
results of release 4.0 (run 039) and of release 3.1 (run 035) are given
below.

=============================== ============ ============ ============ ============ =====
Figure                          4.0, 1.1 GHz 4.0, 1.0 GHz 3.1, 1.1 GHz 3.1, 1.0 GHz Limit
=============================== ============ ============ ============ ============ =====
Power at the throughput         51.30 mW     49.04 mW     51.67 mW     49.38 mW
workload, estimate
IR drop on VDD, estimate        0.686%       0.669%       not recorded not recorded 3%
IR drop on VSS, estimate        0.684%       0.667%       not recorded not recorded 3%
IR drop, worse rail             0.69%        0.67%        0.68%        0.67%        3%
=============================== ============ ============ ============ ============ =====

Run 035 recorded the worse rail only. In release 4.0 the worst drop on both
rails lies at the macro of FIFO lane 2, near (129.5, 79.5) µm, at both
grades. The die's grid adds its own drop ahead of the M9 pins, so the
die's budget must leave the block its 3%. Release 2.0 (run 024) read 49.4 mW
and 0.74%, and releases 1.0 and 1.1 (run 016) 86.5 mW and 1.73%, before the
macro clocks were gated.

7 Hand-off Views
================

``make views`` writes the views below from the routed database of one run
into one folder, and then reads every file back in fresh sessions, each of
which holds one corner. The readback fails on a file that does not read, a
constraint that matches nothing or an unconstrained endpoint. The views of
release 4.0 were written from its routed layout and read back with the
clock periods of both grades (run 039). The files are listed below.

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
  can name different registers. In ``make views`` on the release 4.0 layout,
  for example, the AXI ports of func mode count from
  ``u_spill_fifo.read_data_q[99]`` at SS and from
  ``u_axi_writer.wdata_q[159]`` at FF, and the trace ports from
  ``u_encoder_0.g_entry[10].entry[58]`` at SS and from
  ``u_encoder_3.g_entry[8].entry[35]`` at FF. Every clock is propagated,
  and the inputs are driven by ``BUFx4_ASAP7_75t_L`` without a library name.
- The shift files time ``scan_en`` from its budget at the SE pins and gate
  enables listed in the block specification, section 8.4, with the output
  of each OCC's fast gate held low. The func and capture files hold
  ``scan_en`` low, so the die times its tree in shift alone.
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
                    of release 4.0 (run 039) counts 45,720 function cells
                    and 480 spare cells
Area and power      59.7 µm² inside the outline. About 0.03 µW of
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
layout is built. The table given here is that of the release 4.0 layout
(run 039), with the region of each group in release 3.1 added from the same
report of that layout. The position is the lower-left corner of the group's
two rows in die coordinates, and a group is about 3.8 µm wide. The region is
the unit around the group, and the cells served are those of the part of
the core for which the group was placed.

===== ============ ======= ====== ============ ============
Group Region, 4.0  x (µm)  y (µm) Cells served Region, 3.1
===== ============ ======= ====== ============ ============
00    encoder0     7.344   86.400 1212         same
01    encoder0     8.208   67.500 1248         same
02    encoder2     8.532   10.530 1097         encoder1
03    encoder1     8.586   27.270 1105         same
04    encoder0     11.718  53.730 1224         same
05    encoder1     11.772  41.040 1087         encoder0
06    encoder2     23.814  10.260 1397         encoder3
07    encoder1     23.976  27.000 1267         encoder2
08    encoder1     33.588  41.850 1476         encoder2
09    encoder3     40.446  26.730 1384         same
10    encoder3     40.662  10.260 1162         encoder2
11    capturering0 43.632  58.590 1278         packer
12    packer       44.334  51.840 1565         capturering3
13    packer       54.162  42.120 1632         same
14    encoder3     56.754  10.530 1217         same
15    packer       57.024  26.730 1276         same
16    tracein      68.796  19.170 1387         same
17    packer       72.684  46.440 1485         capturering1
18    capturering3 74.196  63.180 1807         capturering2
19    capturering3 75.762  85.050 1485         packer
20    packer       87.642  63.990 1400         same
21    packer       88.344  85.050 1376         same
22    packer       96.282  46.440 1406         same
23    packer       99.630  82.350 1517         regring
24    regring      99.900  18.900 1305         packer
25    packer       104.274 60.480 1427         same
26    packer       114.588 46.980 1583         same
27    regring      124.794 36.990 1453         same
28    spillfifo    133.758 60.480 1440         axiwriter
29    regring      134.190 47.250 1427         spillfifo
30    spillfifo    138.294 82.350 1458         regring
31    axiwriter    140.022 21.600 1425         regring
===== ============ ======= ====== ============ ============

Release 4.0 keeps the 480 spares, the mix of each group and the group
numbers. The region in a spare's name follows the unit that now surrounds
its group (block specification, sections 15.5 and 18.6), and the units lie
elsewhere in the smaller core, so 17 of the 32 group names differ from
release 3.1. The group numbers follow the placement too, from west to east,
so an ECO script must take the spare names from the layout that it patches.
The changed prefixes are listed below.

============ ============================ ============================
Group        Release 3.1                  Release 4.0
============ ============================ ============================
02           ``spare_encoder1_02_*``      ``spare_encoder2_02_*``
05           ``spare_encoder0_05_*``      ``spare_encoder1_05_*``
06           ``spare_encoder3_06_*``      ``spare_encoder2_06_*``
07           ``spare_encoder2_07_*``      ``spare_encoder1_07_*``
08           ``spare_encoder2_08_*``      ``spare_encoder1_08_*``
10           ``spare_encoder2_10_*``      ``spare_encoder3_10_*``
11           ``spare_packer_11_*``        ``spare_capturering0_11_*``
12           ``spare_capturering3_12_*``  ``spare_packer_12_*``
17           ``spare_capturering1_17_*``  ``spare_packer_17_*``
18           ``spare_capturering2_18_*``  ``spare_capturering3_18_*``
19           ``spare_packer_19_*``        ``spare_capturering3_19_*``
23           ``spare_regring_23_*``       ``spare_packer_23_*``
24           ``spare_packer_24_*``        ``spare_regring_24_*``
28           ``spare_axiwriter_28_*``     ``spare_spillfifo_28_*``
29           ``spare_spillfifo_29_*``     ``spare_regring_29_*``
30           ``spare_regring_30_*``       ``spare_spillfifo_30_*``
31           ``spare_regring_31_*``       ``spare_axiwriter_31_*``
============ ============================ ============================

The cells of group 13, for example, are named ``spare_packer_13_nand2_1``,
``spare_packer_13_nand2_2`` and so on, and its tie nets are
``spare_packer_13_low`` and ``spare_packer_13_high``. The groups of
releases 2.0 and 2.1 are those of the placement report of run 024, and the
spares that release 2.1 uses are named in section 12.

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
                            cells in their 32 groups, none in use. The
                            region in the names of 11 groups differs from
                            release 2.1, because it follows the unit around
                            each group (section 10)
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

15 Release 4.0
==============

Release 4.0 places the release 3.1 RTL, unchanged, in a die of 80% of the
earlier area (block specification, section 18). Software sees release 3.1,
and ID bits 7:0 read 3. The block is a new layout at the 1.1 GHz grade's
constraints and is signed off at both grades (run 040), so the die must
time it with the SDC files of the grade that it runs at, as for release
3.0. What changes for the die against release 3.1 is listed below.

=========================== ===================================================
Item                        Release 4.0 against release 3.1
=========================== ===================================================
Outline                     Die 148.020 x 98.680 µm (14,606.6 µm²) instead of
                            164.420 x 111.059 µm (18,260.3 µm²), core
                            143.640 x 94.230 µm with the same lower-left
                            corner. The block fits inside the release 3.1
                            outline, 16.400 µm narrower and 12.379 µm
                            shorter
Pins, pin order             The same 685 signal pins on the same edges and
                            layers, in the same order. Every pin moves, and
                            the spans shrink with the core (section 4.1 and
                            the pin table)
Abstract (LEF)              New size and pin positions, 13 M9 shapes on
                            each supply instead of 15, and the blockages over
                            the new outline (sections 6.1 and 6.2)
Masks                       Every mask is made again, base layers included:
                            the cells are placed and routed anew
Netlist                     New, 45,720 function cells against 46,164, and
                            the 480 spare cells, none in use. Synthesis gives
                            41,366 cells, as for release 3.1, and the tree,
                            repair and hold buffers differ. Sign-off's
                            equivalence check proved the final netlist equal
                            to the synthesized one, and its RTL check every
                            register equal to the RTL, at both grades (run
                            039), with ``scan_en`` low
Liberty views               Written again from the new layout at the 1.1 GHz
                            grade's constraints, one corner a session. The SS
                            view gives an area of 10,851.2 µm². Every arc
                            must be taken from the release 4.0 views
Constraints                 Twelve SDC files, one per grade, mode and corner,
                            with the clocks, budgets and exceptions of release
                            3.1. The reference registers of the port budgets
                            are chosen again at each corner (section 7)
Clocks                      Insertion and skew as in section 2.2. Each macro
                            clock gate stands 1.8 to 2.0 µm from its pin by
                            the tree stage's measure, as in release 3.1
Power and IR drop           51.30 mW at 1.1 GHz and 49.04 mW at 1.0 GHz
                            instead of 51.67 mW and 49.38 mW, with a drop of
                            0.69% and 0.67% on the worse rail (section 6.3)
Scan chains                 16 chains of 780 or 781 (trc), 592 (noc) and 659
                            (ring) flops, stitched again by location, so
                            patterns must be made again from the release 4.0
                            netlist
Spare cells                 480 in the same 32 groups and mix. The names of
                            17 groups change with their region (section 10)
=========================== ===================================================

The die can keep the place and keep-out of the release 3.1 block and take
the smaller block into it, but the pins do not stay where they were. A
trace pin at the north end of the west edge moves 12.384 µm south, and
``clk_noc`` moves 15.360 µm west (pin table). The die's wires to the block,
its supply connections to the M9 shapes and its timing against the block's
views must all be made again from the release 4.0 files.

16 Release 5.0
==============

Release 5.0 holds two parts, which a chip can take side by side from one
library. The base part ``scafell_tce`` is the release 4.0 block. Its RTL now
carries the history depth as a parameter, but it synthesizes to the same
netlist as release 4.0, so ``make gds`` gives the release 4.0 DEF and GDS
(``runs/releases.sha256``), and the die takes it as in section 15. Its
netlist, scan chains and pattern set are those of release 4.0, and its views
are written from the same layout. Software sees release 4.0 in it. ID bits
17:16 and STATUS bit 37 read 0, as every unlisted bit did before, and history
counts stay within 0 to 128.

The deep-history part ``scafell_tce_h256`` keeps 256 samples of history per
channel, in two register files per capture ring, so it has 13 SRAM macros
(block specification, section 19). It is a layout of its own, built at the 1.1
GHz grade's constraints and signed off at both grades on one database (runs
043 and 045), so the die must time it with the SDC files of the grade that it
runs at, as for the base part.

16.1 Differences for the Die
----------------------------

The items in which the two parts differ for the die are listed below. The
figures of the deep-history part are those of runs 043 and 045 and of
``make views`` on its layout, and those of the base part are those of
sections 1 to 15.

=========================== ============================ ============================
Item                        ``scafell_tce``              ``scafell_tce_h256``
=========================== ============================ ============================
Cell in the LEF, GDS,       ``scafell_tce``              ``scafell_tce_h256``
Liberty and netlist
Hand-off files (section 7)  ``scafell_tce.*``            ``scafell_tce_h256.*``
Die                         148.020 x 98.680 µm          159.680 x 106.450 µm
                            (14,606.6 µm²)               (16,997.9 µm²)
Core, lower left at         143.640 x 94.230 µm          155.304 x 102.060 µm
(2.160, 2.160) µm
SRAM macros                 9: four capture rings, four  13: eight capture banks, two
                            FIFO lanes, the index table  for each channel, four FIFO
                                                         lanes, the index table
Macro clock pins            17, each behind its own gate 25, each behind its own gate
                            1.8 to 2.0 µm from the pin   1.8 to 2.0 µm from the pin
Function cells, spare cells 45,720, 480                  49,043, 480
Area of the SS timing view  10,851.2 µm²                 12,449.3 µm²
M9 supply shapes            13 of each net, y 2.151 to   14 of VDD and 15 of VSS,
                            96.560 (VDD) or 96.399 µm    y 2.151 to 104.229 µm
                            (VSS)
Scan chains 0 to 12 (trc)   780 or 781 flops             821 or 822 flops
Scan load                   781 ``scan_clk`` cycles      822 ``scan_clk`` cycles
                            (7.81 µs)                    (8.22 µs)
Insertion / skew, trc, SS   240.8 / 56.6 ps              252.3 / 74.8 ps
Power at the workload,      51.30 mW, 49.04 mW           60.73 mW, 58.34 mW
1.1 and 1.0 GHz, estimate
IR drop, worse rail,        0.69%, 0.67%                 0.76%, 0.70%
1.1 and 1.0 GHz, estimate
Spare groups                32, named as in section 10   32, named by the units
                                                         around them in that layout
=========================== ============================ ============================

The deep-history abstract has the base part's 687 pins: 685 signal pins on
the same edges and layers and in the same order, and the two supplies. Its
pin shapes have the base part's sizes, and its blockages cover the whole
159.680 x 106.450 µm outline on M1 to M9 and the threshold voltage layers.
The pins are spread over the longer edges, as summarized below. Spans run
from north to south on the west and east edges and from west to east on
the south edge.

====== ==== ========== ========================= =========================
Edge   Pins Layer      ``scafell_tce``           ``scafell_tce_h256``
====== ==== ========== ========================= =========================
West   261  M4         y 96.204 to 2.364 µm,     y 104.028 to 2.364 µm,
                       0.336 to 0.384 µm apart   0.384 to 0.432 µm apart
East   365  M4 and M6  y 96.252 to 2.268 µm,     y 104.076 to 2.316 µm,
                       0.204 to 0.308 µm apart   0.228 to 0.332 µm apart
South  59   M5         x 56.700 to 136.716 µm,   x 76.860 to 147.612 µm,
                       1.344 to 1.680 µm apart   1.200 to 1.584 µm apart
====== ==== ========== ========================= =========================

The south capture banks of the deep-history part cover the south edge from
x 17.856 to 71.432 µm, so its south pins start east of them: ``clk_trc`` at
x 76.860 µm and ``clk_noc`` at x 147.612 µm, against 56.700 and 136.716 µm
in the base part. The pin table of section 4.1 covers the base part. The
position of every pin of the deep-history part, with that of the same pin
in the base part, is written from the deep-history abstract by
``scripts/pin_table.py``, which also fails if a pin has left its edge, its
layer or its order:

.. code-block:: text

   python3 scripts/pin_table.py --lef build/scafell_tce_h256/views/scafell_tce_h256.lef \
       --top scafell_tce_h256 \
       --def build/scafell_tce/layout/results/asap7/scafell_tce/base/6_final.def \
       --new 5.0 --old 4.0 --output build/pins_h256.rst

The die's wires to each part, its supply connections to the M9 shapes and
its timing against the part's views must therefore be drawn for each part,
even where both share a place on the die. The worst static drop of the
deep-history part lies on VSS at a packer register beside the north-west
corner of the index table, near (81.4, 42.7) µm, and on VDD at the macro of
FIFO lane 2, near (141.1, 87.6) µm. The power includes the 2 mW that the
specification assumes for each macro, 26 mW for the 13 macros against 18 mW
for nine. Like every power and IR figure of the block, it is an estimate
(section 8).

16.2 Differences for Software
-----------------------------

One decoder serves both parts. It reads the history depth from ID and the
fill count and history count at their full widths, as listed below
(interface specification, section 3.4).

=================================== =================== =====================
Item                                Base part           Deep-history part
=================================== =================== =====================
ID bits 17:16, history depth code   0, 128 samples      1, 256 samples
(depth = 128 << code)
Fill count, STATUS[37] * 256 +      0 to 128            0 to 256
STATUS[17:10]
STATUS bit 37                       always 0            fill count bit 8
History record count, bits 62:54    0 to 128            0 to 256
Longest history section, four       33,984 bits         67,904 bits
literals a group
=================================== =================== =====================

A full history of the deep-history part reads 0 in STATUS bits 17:10, so a
decoder that takes the fill from those bits alone, as one written for
release 4.0 may, reads an empty ring. Bit 63 of every record stays 0. A
history section of the deep-history part can be 33,920 bits (4,240 bytes)
longer than the base part's, a little over one 4 KB page, and crosses up
to three segment boundaries (block specification, section 19.3). Software
that sizes the DRAM ring in BUFFER_CONFIG for a capture must allow for it.

16.3 What Stays the Same
------------------------

The items below are the same in both parts.

- The ports, their names, widths, edges, layers and order, and the port
  budgets, drivers and loads of section 4.
- The clocks and their periods at each grade, the OCCs, the modes, the
  capture procedure and the mask list of section 5, and the number of
  chains and the lengths of chains 13 to 15.
- The resets, their minimum lengths and their order (section 3).
- The register ring, the register map and every field but ID bits 17:16
  and STATUS bit 37, revision 3 in ID bits 7:0, DICT_DEPTH 12, the stream
  format and the AXI behaviour.
- The supply grid's layers, widths and pitches (section 6.2), the single
  supply, and the 3% limit of static IR drop.
- The hand-off set of section 7 with its files for each grade, mode and
  corner, the Liberty revisions, and the notes on the views. The reference
  registers of the port budgets are chosen in each part's own layout.
- The 480 spare cells in 32 groups of the same mix (section 10). The group
  names follow the units around each group, so an ECO script takes them
  from the layout of its part (``3_spare_cells.rst``).
