.. ===========================================================================
.. 045-signoff-release-5-0-clean.rst
.. make signoff of the release 5.0 commit from a clean checkout
.. ===========================================================================

=============================================
Run 045: Clean Sign-off of Release 5.0
=============================================

1 Run
=====

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
the release 5.0 commit 8f8a911, with an empty HOME and an empty build
folder, and passed in 174 min 0 s (10,440 s). It built both parts from
synthesis to GDS and ran them side by side, each on 7 threads: for each
part the sign-off command at the 1.1 GHz and the 1.0 GHz grade, the clock
tree report in every mode and corner, the own checks at each grade's
clocks, the cell mix and the empty site count. The release 4.0 rebuild and
the CI run of commit c2fd763 ran beside it for part of the time.

The base part rebuilt the release 4.0 layout (final DEF sha256
1e06b386b6c3dd16...), and the deep-history part the layout of run 043 (final
DEF sha256 20c4204ec5f222e7...). ``runs/signoff.csv``, which this run wrote,
gained the rows of the deep-history part at 1.0 GHz, and its other rows did
not change. The closing lines of the two parts are given below.

.. code-block:: text

   scafell_tce: SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce_h256: SIGNOFF PASS scafell_tce_h256_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce: SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce_h256: SIGNOFF PASS scafell_tce_h256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scafell_tce: empty_sites: PASS: every site of 936 rows is covered
   scafell_tce: signoff: scafell_tce SIGNOFF PASS and every own check passed at both grades
   scafell_tce_h256: empty_sites: PASS: every site of 1118 rows is covered
   scafell_tce_h256: signoff: scafell_tce_h256 SIGNOFF PASS and every own check passed at both grades
   signoff-part: both parts took 10439 s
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
scafell_tce      1.1 GHz +101.3/+326.9  +262.7/+606.9  +101.3/+326.9  +30.6/+8.7
scafell_tce      1.0 GHz +192.3/+417.9  +353.7/+697.9  +192.3/+417.9  +30.6/+8.7
scafell_tce_h256 1.1 GHz +93.0/+318.1   +468.8/+690.6  +93.0/+318.1   +28.0/+9.8
scafell_tce_h256 1.0 GHz +184.0/+409.1  +559.8/+781.6  +184.0/+409.1  +28.0/+9.8
================ ======= ============== ============== ============== ==============

The base part's worst FF hold is +8.7 ps in shift mode and +9.7 ps in func
and capture mode, as in run 040. The other figures of the run are given
below.

================================ ================== ==================
Figure                           scafell_tce        scafell_tce_h256
================================ ================== ==================
Power at 1.1 / 1.0 GHz           51.30 / 49.04 mW   60.73 / 58.34 mW
IR drop at 1.1 / 1.0 GHz         0.69% / 0.67%      0.76% / 0.70%
trc skew at SS                   56.6 ps            74.8 ps
Worst insertion (trc, shift, SS) 240.8 ps           252.3 ps
Utilization, final               81.1%              79.6%
SLVT share                       3.2%               4.3%
Function cells and spares        45,720 and 480     49,043 and 480
Wire length                      290,729 µm         320,943 µm
Coverage, lines and branches     100%, 100%         100%, 100%
Mutants, general and control     93.3%, 90%         90%, 85%
AXI throughput, 1.1 / 1.0 GHz    26.16 / 23.76 GB/s 26.16 / 23.76 GB/s
================================ ================== ==================

Every own check passed for both parts at both grades: the OCC run on RTL
(637 checks) and on the final netlist (70), the four-state reset runs (8
and 8), scan shift through all 16 chains, capture determinism (RTL 32,
netlist 16) and their runs in the four-state simulator (637, 322, 16, 96
and 256). The clock tree report passed in all six modes and corners at
each grade.

Not run here: the planted faults, the period sweep, the mutant tests and
the testbench loop check. ``make bench-faults`` ran on main at c2fd763 on
the base part at both grades and caught 4 of 4 faults.
