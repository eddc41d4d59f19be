.. ===========================================================================
.. 002-route-regfile-pins.rst
.. First routing and the register file pins
.. ===========================================================================

===========================================
Run 002: First Routing, Register File Pins
===========================================

1 Run
=====

``make route THREADS=8`` after the tree of run 001, on M2 to M7 with the
platform's global-route reserve of 25% on every layer.

2 Result
========

Global routing closed with 24.6% of the resources used. Two gcell edges
stayed over the reserved capacity by one track each, on M6, both at a macro
edge, and the router reported free tracks on both:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (133.4, 6.8) (135.7, 9.1) um: 96% of what detailed routing can fill

Detailed routing stopped after six rounds with 2,740 violations, the count
no longer falling:

.. code-block:: text

   Violations left: 1375 Metal Spacing on M4, 623 Short on M4, 407 Lef58EolKeepOut on M4,
   100 Short on M5, 96 Lef58EolKeepOut on M5, 53 Cut Spacing on V5 ...
     32 at ( 120.08 12.95 ) - ( 120.20 14.23 ): more nets than tracks
     25 at ( 120.08 7.21 ) - ( 120.20 8.42 ): pins or wires hemmed in by obstructions or supply wires

3 Diagnosis
===========

Sorted by place, 2,725 of the 2,727 markers in ``5_route_drc.rpt`` lay within
0.4 µm of the west edge of one of the eight register files, about 300 for
each, and none at the index RAM, whose pins are the same. The markers are
between a signal on its pin and the macro's VDD or VSS bar, or the macro
itself, for example:

.. code-block:: text

   Metal Spacing  net:_11397_ net:VDD                                    (120.131, 11.088) - (120.144, 11.136) M4
   Metal Spacing  net:_11397_ inst:u_spill_fifo.g_macro[1].u_ram.u_regfile (120.131, 11.136) - (120.196, 11.160) M4

The register file's LEF starts its M4 obstruction 0.1 µm inside the west
edge, while its pins end at 0.024 µm and its supply bars start at 0.048 µm.
The router took the gap for free room, dropped vias on the pins and put M4
patches in the gap, which then broke spacing to the supply bars. The RAM's
LEF covers the pins with its obstruction, and the router reached its pins on
M4 from the west without a fault.

4 Fix
=====

Run 003 tried an M4 routing blockage over the gap. Run 004 gives the layout
a copy of the register file's LEF whose M4 obstruction starts at the edge, as
the RAM's does.
