.. ===========================================================================
.. integration.rst
.. Scafell-TCE integration notes
.. ===========================================================================

==============================
Scafell-TCE Integration Notes
==============================

Scafell-TCE is delivered as one hardened block, ``scafell_tce``, for
placement once per compute die. This document lists what the die around it
must provide. The ports and registers are defined in the interface
specification, and the function in the block specification.

1 Placement and Pins
====================

The block is a rectangle with its trace pins on the west edge, its AXI pins
on the east edge and the register ring, test, clock and reset pins on the
south edge. Signal pins are on M4 and M6 on the west and east edges and on
M5 on the south edge. The block routes signals up to M7 and carries its
supply mesh on M8 and M9, with its supply pins on M9. The die's routing above
the block may use M8 and M9 only where it does not cut the block's mesh.

The trace source should place its launching registers near the west edge,
and the NoC port its registers near the east edge, because the port budgets
below leave little time for wire outside the block.

2 Clocks
========

The clocks are listed below. Each enters through a buffer at its pin. The
trc and noc trees start at the block's own clock controllers, so the die
delivers plain clocks.

========== ========== ============================================================
Clock      Period     Source
========== ========== ============================================================
clk_trc    1.000 ns   SoC PLL; the trace port's clock
clk_noc    1.250 ns   NoC PLL; asynchronous to clk_trc
clk_ring   10.0 ns    Debug ring clock; asynchronous to both
scan_clk   10.0 ns    Test pins; the shift clock and the slow input of both OCCs
========== ========== ============================================================

The insertion delay from each clock pin to the registers is at most 350 ps at
the slow corner, OCC included, and the skew within each domain at most 80 ps.
The figures measured on the layout are in the README's results table.

3 Port Budgets
==============

The budgets below count from the mean clock arrival at the block's registers,
so the die's clock tree must deliver the launching and capturing clocks of
the neighbours balanced with the block's pin, as for any hardened block.

============== ============= ============= ============================================
Interface      Input delay   Output delay  Clock
============== ============= ============= ============================================
Trace          450 ps        none          clk_trc
AXI            500 ps        560 ps        clk_noc
Register ring  4.0 ns        4.5 ns        clk_ring (scan_clk in test modes)
Scan           4.0 ns        4.5 ns        scan_clk
============== ============= ============= ============================================

Every input is assumed to be driven by a BUFx4 of the LVT library, and every
output to see 8 fF.

4 Resets
========

Each reset is asynchronous at its pin and active low, and each must be held
low for at least the lengths below, with its clocks running.

============ ========= =====================================================
Reset        Minimum   Note
============ ========= =====================================================
rst_trc_n    40 ns     Aborts any capture
rst_noc_n    40 ns     Must be asserted together with the interconnect's
                       reset of this AXI port, because it ends any burst
                       at once
rst_ring_n   30 ns     Clears the ring node and its registers only
============ ========= =====================================================

After rst_trc_n or rst_noc_n, software must write CAPTURE_CONFIG and
BUFFER_CONFIG again before it arms the engine. A port takes transfers from
the fourth rising edge of its clock after its reset pin rises.

5 Software Sequence
===================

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

6 Test
======

In both test modes ``scan_mode`` is high. Shift has ``scan_en`` high and
all three trees on ``scan_clk``. Capture has ``scan_en`` low for three
``scan_clk`` cycles, in which OCC A gives the trc domain one or two pulses of
clk_trc and then OCC B gives the noc domain one or two pulses of clk_noc, as
TEST_CONTROL sets. ``scan_en`` must change only while ``scan_clk`` is low.
The 16 scan chains run from ``scan_in[c]`` to ``scan_out[c]``: chains 0 to
12 hold trc registers, 13 and 14 noc registers and 15 ring registers. The
scan cells have inverting outputs, so a chain of odd length inverts its data.

7 Power
=======

The block has one supply, VDD, and its ground, VSS, at 0.63 V at the slow
corner. Its static IR drop is held to 3% of the supply within the block,
with 2 mW assumed for each SRAM macro. The die's grid adds its own drop, so
the die-level budget must leave the block its 3%.

8 Hand-off Views
================

The Makefile builds the views that integration reads from the routed block:
GDS, LEF abstract, Liberty timing views at the slow and fast corners, the
netlist, SPEF and the constraints of each mode. The build records in the
README give the commit of each view. Figures that rest on the SRAM macros'
typical-only timing views are estimates.
