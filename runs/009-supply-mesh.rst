.. ===========================================================================
.. 009-supply-mesh.rst
.. Supply mesh pitch and the reset bounds of shift mode
.. ===========================================================================

=============================================
Run 009: Supply Mesh and Shift Reset Bounds
=============================================

1 Run
=====

``make gds THREADS=8`` in a scratch build folder, on commit 7b89161 with the
grid, constraint and scan enable hook changes of the working tree, then
``signoff run --only power,ir,slack,grid -j 4`` with a scratch copy of the
sign-off configuration whose ``[files]`` point at that build. The router
closed with no violation, and global routing had no overflow.

2 IR Drop
=========

Run 008 failed ir at 3.82% on VDD and 3.89% on VSS, worst at the north
capture ring macros. Each of the four draws 7.5 mW at the workload (5.5 mW
from its Liberty view and the 2 mW of the specification), 43 mA together on
the north 33.6 µm of the core. In the sign-off voltage file the cells beside
that row read 9 to 19 mV of drop, against 3 to 5 mV in the south half.

To see where the drop builds up, the node voltages were solved again from
sign-off's current file of run 008, with the platform's resistance per unit
length of each layer and per via cut. This estimate ran about 20% high
(33 mV at the worst macro against sign-off's 26.8 mV) and is used only for
the split between the layers. The next table gives the largest drop that it
finds on each layer.

======== ================= =================
Layer    Run 008 grid (mV) Run 009 grid (mV)
======== ================= =================
M8       6.3               1.3
M7       22.9              3.2
M6       28.4              7.0
M5       32.2              11.2
M4       33.0              12.0
======== ================= =================

Most of the drop was on M7. The only M8 strap below the macro tops lay at
y 90.4, so the M7 straps, 21.6 µm apart, carried the row's current up to
18 µm to reach the top of the macros. Ring 2 had no M7 strap over it and
took its supply from about 10 µm of M6 on each side. The macro straps and
their vias (M6 down to the M4 supply bars) were about 5 mV, the same after
the change.

M7, M8 and M9 now run at a pitch of 10.8 µm in place of 21.6 µm, with the
same widths and the same via cut pitches (0.078 µm from M6 to M7, 0.114 µm
from M8 to M9). An M8 strap now lies at y 101.2 across the top of the north
row, and each supply has 15 M9 pin shapes in place of 8. The M7 straps take
about 11% of the M7 tracks, twice as many as before.

3 Shift Mode Reset Paths
========================

Every sign-off run so far failed shift setup at -3.698 ns from ``rst_noc_n``
to ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``, a path of 0.45 ns. In
shift the reset synchronizers are bypassed, and the reset's bound of 1.25 ns
met the 4.5 ns output budget of shift mode. Since every register runs on
``scan_clk`` in shift, the three reset bounds are now one ``scan_clk``
period (10 ns) in that mode, with the reason beside them in the constraints.
In capture the trc and noc trees run on their fast pulses, so the fast bounds
stay there. The same path held +0.242 ns in capture at SS in run 008 and
+0.291 ns here.

4 Figures
=========

The figures of run 008 and of this run are compared below. Timing is
sign-off's, at SS for setup and FF for hold.

================================= ==================== =====================
Figure                            Run 008              Run 009
================================= ==================== =====================
IR drop, VDD                      3.82% (26.8 mV)      1.59% (11.1 mV)
IR drop, VSS                      3.89% (27.2 mV)      1.20% (8.39 mV)
Worst VDD point                   ``u_capture_ring_1`` macro clock buffer
                                                       at x 73.5, y 107.2
Power                             86.6 mW              86.6 mW
Shift output setup                -3.698 ns            +4.518 ns
``rst_noc_n`` to AXI, shift       -3.698 ns            +5.101 ns
``rst_noc_n`` to AXI, capture     +0.242 ns            +0.291 ns
Setup, func (clk_trc)             +133.3 ps            +95.9 ps
Hold, every mode                  +8.9 ps              +11.1 ps
================================= ==================== =====================

All 54 slack items passed, as did the grid and power checks. Drc, lvs,
routing and the other checks were not run on this layout. The next run
makes them on a rebuild with the outline frozen.
