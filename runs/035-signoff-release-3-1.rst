.. ===========================================================================
.. 035-signoff-release-3-1.rst
.. make signoff of release 3.1 from a clean checkout, both grades signed off
.. ===========================================================================

====================================================
Run 035: Clean Sign-off of Release 3.1, Both Grades
====================================================

1 Runs
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone
of the release 3.1 commit 2c53da5, with an empty HOME and an empty build
folder, in 150 min 58 s. Run 033 took 118 min 18 s alone on the machine,
while here CI, the two release rebuilds, the planted faults, the period
sweep and the mutant tests ran beside it. It built the layout from
synthesis, ran both grades' sign-offs with ``--record``, the clock tree report of every mode and corner
at each grade, every own check at each grade's clocks and the cell mix. The
final DEF and GDS equal those of release 3.0 (DEF sha256
49a22331102a9ca9..., GDS with dates zero b264156b9e93c091...).
``runs/signoff.csv`` holds the figures that the two sign-off runs wrote.

``make release RELEASE=3.0 RELEASES=build/relcheck`` rebuilt release 3.0
from commit eaaebbc in 3 min 0 s, and ``make release RELEASE=3.1
RELEASES=build/relcheck`` release 3.1 from commit 2c53da5 in 2 min 58 s.
Both final DEFs and GDS files matched ``runs/releases.sha256``.
``.ci/run`` from a fresh clone of commit 2c53da5 with an empty HOME passed
9 of 9 steps in 14 min 50 s, with the bench, coverage and mutants of
sign-off judged at both grades. On the same commit ``make bench-faults``
failed each of the four planted faults at both grades (2 min 6 s), and the
period sweep passed 576 of 576 (2 min 22 s).

2 Results
=========

.. code-block:: text

   SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock-tree-all: PASS (grade 1100)    own-checks: PASS (grade 1100)
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock-tree-all: PASS (grade 1000)    own-checks: PASS (grade 1000)
   cell_mix_report: PASS
   signoff: SIGNOFF PASS and every own check passed at both grades

Both grades read SIGNOFF PASS. The record check was not compared, because
``--record`` writes the figures instead (``15 figures were written to
runs/signoff.csv, not compared``). The figures that differ from run 032
come from the testbench alone, since the layout is the same.

=============================== ============== ============== ==============
Figure                          Run 032        Run 035        Run 035
                                1.1 GHz        1.1 GHz        1.0 GHz
=============================== ============== ============== ==============
Verdict                         open           PASS           PASS
Bench items                     17 of 18       18 of 18       18 of 18
Gate-level runs                 failed on      24 of 24       24 of 24
                                register_ring
Lines, branches covered         stopped        100%, 100%     100%, 100%
Mutants caught, all, control    stopped        28/30, 18/20   28/30, 18/20
Setup slack, SS                 +127.8 ps      +127.8 ps      +218.8 ps
Hold slack, FF                  +10.0 ps       +10.0 ps       +10.0 ps
AXI write throughput            26.12 GB/s     26.156 GB/s    23.76 GB/s
Workload power                  51.64 mW       51.67 mW       49.38 mW
=============================== ============== ============== ==============

The workload power moved by 0.03 mW, because the bench's new clk_noc start
changes the activity of the workload run. The own checks gave the counts
below, the same at both grades and the same as in run 033.

=============================== =============================
Check                           Passed at 1.1 and at 1.0 GHz
=============================== =============================
OCC on RTL (Icarus, simulator)  637, 637
OCC on the final netlist        70 (Icarus), 322 (simulator)
Four-state reset, RTL, netlist  8, 8
Scan shift                      16 of 16 chains, twice
Capture determinism, RTL        32 (Icarus), 96 (simulator)
Capture determinism, netlist    16 (Icarus), 256 (simulator)
=============================== =============================

The clock tree report gave trc insertion 229.2 ps and skew 65.7 ps in func
mode at SS, and the cell mix read 46,164 function cells and 480 spares, 2.9% SLVT and
64.6% utilization, as in run 033.

3 Not Run
=========

``make views`` was not run again, because the layout and its views are
those of release 3.0 (run 033). ``make mutant-tests`` and ``make
locals-check`` ran on the testbench of the release commit before this run
(verification plan, sections 10.6 and 10.7) and are not part of ``make
signoff``.
