.. ===========================================================================
.. 003-route-pin-blockage.rst
.. Routing blockage over the register file pin gap
.. ===========================================================================

=====================================
Run 003: Routing Blockage on the Gap
=====================================

1 Run
=====

``make route THREADS=8`` with an M4 routing blockage, made in the floorplan,
over the gap between each register file's pins and its M4 obstruction (0.024
to 0.1 µm from the west edge, full height).

2 Result
========

Global routing again left two gcell edges one track over the reserve. The
detailed router did not converge and was stopped in its fourteenth round:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4727.
   Viol/Layer          M4     M5     V5     M6     V6
   Cut Spacing          0      0    588      0     14
   Metal Spacing     2068    682      0     52      0
   Short                0    974      0    349      0

The M4 count stood at 2,068 from round to round, all at the register file
pins. The router still dropped vias on the pins (M5 shorts at x 120.096 to
120.120) and still put M4 inside the gap (120.131 to 120.196), so the
blockage added markers without steering the pin access. Unlike the macro's
own obstruction, a blockage in the design is not part of the pin's cell, and
the pin access did not treat it as such.

3 Outcome
=========

The blockage was taken out again. The gap is closed in the macro's
obstruction instead (run 004).
