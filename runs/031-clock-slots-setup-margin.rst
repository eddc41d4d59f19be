.. ===========================================================================
.. 031-clock-slots-setup-margin.rst
.. Clock slots for the macro clock gates, setup repair margin
.. ===========================================================================

=====================================================
Run 031: Clock Slots and the Setup Repair Margin
=====================================================

1 Runs
======

Each layout below was built with ``make gds THREADS=4`` at ``GRADE=1100``
in a build folder of its own, from the working tree on top of commit
66ec91b, and g7 at ``THREADS=8`` from the files that were then committed
as 8509a03 and 5a6b0bc. Each took 2 to 3 minutes from synthesis.

======= =============================================== ================================
Layout  Flow                                            Outcome
======= =============================================== ================================
g2      Slot rows kept under a soft blockage, a free    Five north gates still at the
        site ranked before a nearer one over cells      open end, 33.8 to 35.7 µm; the
                                                        tree stage stopped (FLW-0952)
g3      As g2, a site over movable cells counted 2 µm   All 17 gates 1.8 to 3.7 µm from
        further; the chain reorder passes buffers       their pins; gates and other cells
                                                        in the channels at placement
g4_50,  As g3, setup margin 50 and 80 ps                Flow's worst setup +147.1 and
g4_80                                                   +111.4 ps, against +28.4 in g3
g5      Hard blockage over the whole slot               Placement check failed
                                                        (DPL-0033), 56 fixed tap cells
                                                        under the blockage
g5b     Hard blockage stopping at the taps, set at      20 taps still under it, one site
        the macro step                                  off (DPL-0033)
g5c     Hard blockage set after the tap step from the   Three slots with unconnected
        rows and the taps found in them                 rails (48 tap pins, PSM-0039)
g7      As g5c, a strap pair for each slot that the     Every rail connected; all 17
        M5 straps miss, margin 50 ps                    gates 1.8 to 2.0 µm from their
                                                        pins; floorplan check 12 of 12
======= =============================================== ================================

2 Clock slots
=============

In g2 the RTL's macro clock gates and the tie cells of the macro pins were
placed into the soft slots by the legalizer, and the driver search then
preferred a free site at the open end of the channel to the slot. With the
cost of 2 µm on an occupied site (g3) the gates took their slots, but the
floorplan check failed on the cells in the channels. A hard blockage must
keep the tap cells at the ends of the slot rows out, or detailed placement
stops:

.. code-block:: text

   [WARNING DPL-9532] 56 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_118_east_3_Right_0.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockage is therefore set after the tap step, from the rows of each slot
and the fixed cells found at their ends (``flow/clock_slots.tcl``). In g5c
the grid step then reported the rails of three slots unconnected:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_386_3_Right_16/VDD at location (48.978um, 106.650um).

These are the slots of capture ring 2 and of the second FIFO column, which
no M5 strap pair crosses. The grid script adds one pair for each such slot
(three slots, two pairs, since the FIFO column's slots share one), and in
g7 the grid step and the final report read every shape connected on both
nets. The gates' distances in g7 are given below, from the tree stage's log.

.. code-block:: text

   [INFO FLW-0946] clock slot of u_capture_ring_0.u_ram.u_regfile opened at y 106.380 to 107.460 um
   [INFO FLW-0943] u_capture_ring_1.u_ram.u_read_gate.u_icg at (...) in the channel of u_capture_ring_1.u_ram.u_regfile, 1.8 um from the pin
   13 gates at 1.8 um, 2 at 1.9 um, 2 at 2.0 um; largest move 0 sites

3 Setup repair margin
=====================

With a margin of 50 ps the repair after the tree resized 9,683 cells (7,610
of them a flavour swap) and the repair after global routing 965 more. The
sign-off figures of g3 and g4_50 at the 1.1 GHz grade are compared below
(``--only power,ir,slack,clocks``, each with its own ``--out``).

======================== ========= ========= 
Figure                   g3        g4_50     
                         margin 0  margin 50 
======================== ========= ========= 
Setup slack, SS (ps)     +32.9     +151.6    
Hold slack, FF (ps)      +10.0     +10.2     
Workload power (mW)      51.517    51.600    
Clock skew (ps)          31.8      31.7      
Clock latency (ps)       220.7     221.0     
Static IR drop (%)       0.683     0.683     
======================== ========= ========= 

The margin costs 0.083 mW and gives 118.7 ps of setup slack. Without it
setup depends on where placement happens to put the E1 cells: g1 (run 030)
and g3 differ only in the slots and read +79.2 and +32.9 ps. A margin of
80 ps gave less than 50 (+111.4 ps by the flow's timing), so 50 ps was
kept.

4 Not run
=========

g2 to g5c were not signed off. The whole sign-off of g7 is run 032.
