.. ===========================================================================
.. 047-signoff-clean-page-ring-scan-enable.rst
.. Clean sign-off of both parts on their new layouts
.. ===========================================================================

==========================================================
Run 047: Clean Sign-off of Both Parts on Their New Layouts
==========================================================

1 Run
=====

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran from a fresh clone
of commit 37f4cca, with an empty HOME and an empty build folder, and passed
in 159 min 28 s (9,568 s). It built both parts from synthesis to GDS and ran them side
by side, each on 7 threads: for each part the sign-off command at the
1.1 GHz and the 1.0 GHz grade, the clock tree report in every mode and
corner, the own checks at each grade's clocks, the cell mix and the empty
site count. CI (``.ci/run`` on a clean clone of the same commit with an
empty HOME) ran beside it at a lower priority and passed 9 of 9 steps in
41 min 24 s.

Both layouts are new (run 046). Their final DEFs have the sha256
c256bcfe31ff78ba... (base part) and b9d1ec1c458c2015... (deep-history
part), the same as the layouts of commit 98412d4 built at 3 threads.
``runs/signoff.csv``, which this run wrote, takes the figures of all four
configurations. The closing lines are given below.

.. code-block:: text

   scafell_tce: SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce_h256: SIGNOFF PASS scafell_tce_h256_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce: SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce_h256: SIGNOFF PASS scafell_tce_h256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce: empty_sites: PASS: every site of 936 rows is covered
   scafell_tce: signoff: scafell_tce SIGNOFF PASS and every own check passed at both grades
   scafell_tce_h256: empty_sites: PASS: every site of 1118 rows is covered
   scafell_tce_h256: signoff: scafell_tce_h256 SIGNOFF PASS and every own check passed at both grades
   signoff-part: both parts took 9567 s
   signoff-part: passed for both parts

2 Results
=========

The worst slack of each mode and corner, in ps, is listed below for each
part and grade. Setup includes the output ports, and hold includes the
input and output ports.

================ ======= ============== ============== ============== ==============
Part             Grade   func setup     shift setup    capture setup  hold, every
                         SS / FF        SS / FF        SS / FF        mode, SS / FF
================ ======= ============== ============== ============== ==============
scafell_tce      1.1 GHz +93.2/+327.2   +323.2/+574.9  +93.2/+327.2   +28.1/+10.4
scafell_tce      1.0 GHz +184.2/+418.2  +414.2/+665.9  +184.2/+418.2  +28.1/+10.4
scafell_tce_h256 1.1 GHz +133.6/+315.1  +279.0/+552.7  +133.6/+315.1  +25.8/+9.8
scafell_tce_h256 1.0 GHz +224.6/+406.1  +370.0/+643.7  +224.6/+406.1  +25.8/+9.8
================ ======= ============== ============== ============== ==============

The deep-history part's worst FF hold is +9.8 ps in shift mode and +9.9 ps
in func and capture mode. The paths from ``scan_en`` were read in
sign-off's own shift-mode timing session of each configuration with
``report_checks -from [get_ports scan_en]`` (4.0 ns and 0 ns against
``scan_clk``), as listed below in ps.

================ ======= ======================= ================ ==========
Part             Grade   Worst setup, SS         Worst setup at   Worst hold
                                                 an SE pin, SS    at FF
================ ======= ======================= ================ ==========
scafell_tce      1.1 GHz +4,336.4 (OCC B fast    +4,605.7         +20.0
                         gate enable)
scafell_tce      1.0 GHz +4,222.4 (the same)     +4,605.7         +20.0
scafell_tce_h256 1.1 GHz +3,969.6 (an SE pin)    +3,969.6         +22.2
scafell_tce_h256 1.0 GHz +3,969.6 (an SE pin)    +3,969.6         +22.2
================ ======= ======================= ================ ==========

The other figures of the run are compared below with release 5.0 (run
045).

================================ ================== ================== ================== ==================
Figure                           scafell_tce        scafell_tce, 5.0   scafell_tce_h256   scafell_tce_h256,
                                                                                          5.0
================================ ================== ================== ================== ==================
Power at 1.1 / 1.0 GHz           51.84 / 49.53 mW   51.30 / 49.04 mW   60.80 / 58.40 mW   60.73 / 58.34 mW
IR drop at 1.1 / 1.0 GHz         0.69% / 0.67%      0.69% / 0.67%      1.03% / 0.94%      0.76% / 0.70%
trc skew at SS                   53.7 ps            56.6 ps            57.8 ps            74.8 ps
Worst insertion (trc, shift, SS) 244.9 ps           240.8 ps           246.6 ps           252.3 ps
Utilization, sign-off            81.4%              81.1%              79.7%              79.6%
Cell area                        8,007.7 µm²        7,961.7 µm²        8,485.9 µm²        8,459.0 µm²
Cells after synthesis            41,549             41,366             43,721             43,648
Wire length                      304,322 µm         290,729 µm         325,611 µm         320,943 µm
ECO hold at FF, every mode       +11.1 ps           +8.8 ps            +11.0 ps           +11.1 ps
Padded ECO registers that fit    178                247                134                128
Mutants, general and control     93.3%, 90%         93.3%, 90%         90%, 85%           90%, 85%
AXI throughput, 1.1 / 1.0 GHz    26.16 / 23.76 GB/s 26.16 / 23.76 GB/s 26.16 / 23.76 GB/s 26.16 / 23.76 GB/s
================================ ================== ================== ================== ==================

The mutant survivors are those of release 5.0: 4, 12, 97 and 103 in the
base part, and 2, 7, 29, 91, 93 and 103 in the deep-history part. The
deep-history part's VSS drop of 1.03% lies at a clock tree leaf buffer near
the south edge (x 105.8 µm), where release 5.0 read 0.76% at a FIFO macro.
The causes of that rise and of the rises in cell area and wire length
were not traced. The ECO stage added 30 hold buffers in the base part and
48 in the deep-history part. Coverage reached 1,000 of 1,000 lines and 480
of 480 branches in the base part and 1,004 and 484 in the deep-history
part.

Every own check passed for both parts at both grades: the OCC run on RTL
(637 checks) and on the final netlist (70), the four-state reset runs (8
and 8), scan shift through all 16 chains, capture determinism (RTL 32,
netlist 16) and their runs in the four-state simulator (637, 322, 16, 96
and 256). The clock tree report passed in all six modes and corners at
each grade. The cell mix check gave 81.4% and 79.7% utilization, in the
window of 76% to 84%, and SLVT shares of 10.4% (4,807 of 46,152 function
cells) and 4.3% (2,096 of 49,283), against 3.2% and 4.3% in release 5.0.
In the base part the repair after the clock tree and after global routing
changed the threshold flavour of 4,074 and 2,296 cells, against 1,911 and
625 in the layout of run 046 that has the release 5.0 RTL with the same
flow and constraints, so the rise comes with the new netlist. Its cause
was not traced, and the share stays well under the limit of 32%.

The floorplans and the routed layouts are drawn below by ``make
pictures``.

.. image:: 047-base-floorplan.png
   :width: 480
   :alt: Floorplan of the base part

.. image:: 047-base.png
   :width: 480
   :alt: Routed layout of the base part

.. image:: 047-h256-floorplan.png
   :width: 480
   :alt: Floorplan of the deep-history part

.. image:: 047-h256.png
   :width: 480
   :alt: Routed layout of the deep-history part

After the run, ``make views PART=scafell_tce THREADS=4`` and the same for
``scafell_tce_h256``, side by side in the same clone, wrote the hand-off
views of both layouts and read them back (``views_readback: PASS`` for
each). The shift-mode SDC files carry the ``scan_en`` budget and the two
fast-gate bounds. The SS timing views give areas of 10,897.2 µm² and
12,476.2 µm², against 10,851.2 µm² and 12,449.3 µm² in release 5.0.

Not run here: the period sweep, the mutant tests and the testbench loop
check. ``make bench-faults`` ran on main at commit 363662f, with the RTL of
this run, on the base part at both grades and caught 4 of 4 faults.
