.. ===========================================================================
.. 004-route-regfile-obstruction.rst
.. Routing with the register file obstruction closed
.. ===========================================================================

=======================================
Run 004: Routed Design, First GDS
=======================================

1 Run
=====

``make gds THREADS=8`` from synthesis, with the layout given a copy of the
register file's LEF whose M4 obstruction starts at the macro's west edge
(``build/scafell_tce/macros/fakeregfile_128x64.lef``, written by the
Makefile). The tree, repair and routing settings are those of runs 001 and
002. A first attempt stopped in the sign-off run's equivalence check, because
each macro clock buffer and its output net had the same name, which Verilog
does not allow. The buffers were renamed (``macro_clock_<id>_<pin>_buffer``)
and the layout was made again with the same figures.

2 Result
========

Global routing closed with no overflow and 24.2% of the resources used, and
detailed routing converged to no violation in under ten seconds:

.. code-block:: text

   Total          2165130        523295           24.17%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The register file pins are now reached on M4 from the west, as the RAM pins
were from the start. Antenna checking found nothing, since the kit has no
antenna rules. Fill and the GDS merge ran, with both kinds of macro left
empty in the GDS.

3 Figures
=========

The first table gives slack per clock in func mode, from the flow's
constraints with scan_mode left free. After the tree it rests on placement
estimates, after routing on the extracted SPEF of the final stage.

================== ================ ================ ============
Figure             After the tree   After routing    Unit
================== ================ ================ ============
clk_trc setup WNS  +30.1            +118.7           ps, SS
clk_noc setup WNS  +287.6           +301.0           ps, SS
clk_ring setup WNS +4588.8          +4597.7          ps, SS
scan_clk setup WNS +5502.0          +5475.0          ps, SS
Setup TNS          0                0                ps, SS
Hold WNS           +13.4            +11.8            ps, FF
Cells              47,995           48,624           no taps, fill
Cell area          7,633.8          7,699.8          µm²
SLVT share         1.9              2.0              %
================== ================ ================ ============

The second table gives insertion and skew of the routed trees from
``make clock-tree-all`` with the extracted SPEF, macro clock pins included.
Every corner and mode passed.

======= ======= ================ ================ ================ ===========
Corner  Mode    trc ins. / skew  noc ins. / skew  ring ins. / skew Ring root
======= ======= ================ ================ ================ ===========
SS      func    204.9 / 28.5     145.6 / 19.8     290.9 / 7.4      clk_ring
SS      shift   216.2 / 28.5     220.9 / 19.8     201.4 / 7.4      scan_clk
SS      capture 204.9 / 28.5     145.6 / 19.8     201.4 / 7.4      scan_clk
FF      func    133.7 / 25.9     94.4 / 17.8      160.2 / 8.5      clk_ring
FF      shift   138.6 / 25.9     141.6 / 17.8     124.3 / 8.5      scan_clk
FF      capture 133.7 / 25.9     94.4 / 17.8      124.3 / 8.5      scan_clk
======= ======= ================ ================ ================ ===========

All figures are in ps. The ring figures of func mode include the unclocked
scan_mode arrival through the ring mux (run 001) and are not tree figures.

4 Open
======

The flow repairs hold in func mode only, where the scan inputs are held low.
The first sign-off run (run 005) found the chain heads short of hold in shift
mode, and the input buffers of the scan ports removed by the repair.
