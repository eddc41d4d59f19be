.. ===========================================================================
.. 007-scan-enable-slew.rst
.. scan_en tree slew and shift repair by scene
.. ===========================================================================

======================================
Run 007: scan_en Slew, Shift Scenes
======================================

1 Run
=====

``make gds THREADS=8`` with the fixes of run 006, then
``signoff run signoff/scafell_tce.toml --only slack,electrical,clocks --out
build/signoff/timing -j 8``, and ``make clock-tree-all`` on the routed DEF
with its extracted SPEF.

2 Settings
==========

A first attempt defined a slow and a fast scene in one shift mode. The timer
then warned that a mode with several scenes is timed at its first, and the
hold repair found only 31 ends, against 1,057 in run 006. The logs point to
two causes. Run 006 estimated no wire parasitics after it defined its scene,
so its repair most likely saw the pin loads alone. And the first mode that is
read takes over the scenes of the flow's own corners, since the timer counted
several scenes in a mode that had been given one. The hook now
reads the shift constraints twice, as a slow mode for the scan_en repair and
as a fast mode for the hold repair, each with one scene of its own and
fresh estimates.

The scan_en repair found 10 slew misses and added 9 buffers. The shift hold
repair then added 76 buffers, against 1,182 in run 006.

3 Result
========

Detailed routing closed with no violation. The first global route had no
overflow, and the reroute after the repair of the routing stage left one
gcell edge one track over the reserve, with free tracks:

.. code-block:: text

   Total          2339984        580548           24.81%             0 /  0 /  0
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edge lies at the east side of a FIFO macro (x 144.8, y 94.1), where the
gcell has two free tracks and three nets. Sign-off's electrical check passed
all 19 items, and slack failed only on the reset paths of runs 005 and 006:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 280 s
   FAIL  slack        51 of 54 items passed, 281 s
         fail output_setup/shift/SS: -3.6975 ns (at least 0), rst_noc_n to axi_awvalid

4 Figures
=========

The first table gives the flow's slack in func mode, after the tree on
placement estimates and after routing on the extracted SPEF.

================== ================ ================ ============
Figure             After the tree   After routing    Unit
================== ================ ================ ============
clk_trc setup WNS  +109.0           +118.9           ps, SS
clk_noc setup WNS  +145.4           +149.5           ps, SS
clk_ring setup WNS +4486.3          +4500.0          ps, SS
scan_clk setup WNS +5507.3          +5225.0          ps, SS
Setup TNS          0                0                ps, SS
Hold WNS           +14.4            +10.9            ps, FF
Cells              51,966           52,559           no taps, fill
Cell area          8,353.6          8,408.6          µm²
Utilization        67.1             67.1             %
================== ================ ================ ============

The second table gives insertion and skew in ps of the routed trees from
``make clock-tree-all``, macro clock pins included.

======= ======= ================ ================ ================ ===========
Corner  Mode    trc ins. / skew  noc ins. / skew  ring ins. / skew Ring root
======= ======= ================ ================ ================ ===========
SS      func    225.5 / 34.8     144.0 / 16.6     307.9 / 7.0      clk_ring
SS      shift   236.5 / 34.8     220.8 / 16.6     205.9 / 7.0      scan_clk
SS      capture 225.5 / 34.8     144.0 / 16.6     205.9 / 7.0      scan_clk
FF      func    150.0 / 32.0     93.3 / 13.5      165.5 / 7.4      clk_ring
FF      shift   154.8 / 32.0     142.0 / 13.5     125.6 / 7.4      scan_clk
FF      capture 150.0 / 32.0     93.3 / 13.5      125.6 / 7.4      scan_clk
======= ======= ================ ================ ================ ===========

Every corner and mode passed the limits of 350 ps and 80 ps. The latest sink
of clk_trc is a capture ring clock pin in every case. The ring figures of
func mode include the unclocked scan_mode arrival (run 001).

5 Open
======

The shift setup miss on the reset paths is a matter of the constraints
(run 005). The single gcell edge over the reserve after the routing stage's
repair was left, since detailed routing closed it.
