.. ===========================================================================
.. 020-signoff-release-1-1.rst
.. Whole sign-off of releases 1.0 and 1.1 from a clean checkout
.. ===========================================================================

===================================================
Run 020: Releases 1.0 and 1.1 from a Clean Checkout
===================================================

1 Run
=====

``make signoff THREADS=8`` in a fresh clone of commit 5d1dd2d, the release
1.1 commit, with an empty build folder and an empty HOME, and the
specification's locked limits beside the checkout. The target built release
1.0 (synthesis to GDS, with the flow's ECO stage), then release 1.1 (the
patched copy, its synthesis, the patch of the release 1.0 database, its
timing repair and GDS), and judged each in turn: the whole sign-off run and
then the project's own checks. It took 110 min 46 s and ended with exit
status 0.

.. code-block:: text

   SIGNOFF PASS scafell_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock-tree-all: PASS
   cell_mix_report: PASS
   own-checks: PASS
   signoff: release 1.1 (ECO)
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 117 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scafell_tce_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   clock-tree-all: PASS
   cell_mix_report: PASS
   own-checks: PASS
   signoff: sign-off and every own check passed on both releases

2 Results
=========

Both routed DEFs equal those of the working build that runs 016 and 019
judged, so both layouts are rebuilt exactly from the committed files, and
the record check of each configuration passed all 17 items against
``runs/signoff.csv``. Release 1.0 read every figure of run 016; its
mutant score for control logic is now 90% (18 of 20), with the testbench
of the clock-period sweep. Release 1.1 read every figure of run 019. The
own checks gave the results below on each layout; the RTL checks of
release 1.1 ran on the patched copy.

================================ ========================== ==========================
Check                            Release 1.0                Release 1.1
================================ ========================== ==========================
Insertion, worst (trc, shift)    234.9 ps at SS             234.9 ps at SS
Skew, worst (trc)                32.8 ps at SS              32.8 ps at SS
OCC, RTL                         637 passed                 637 passed
OCC, final netlist               70 (Icarus), 322           70 (Icarus), 322
                                 (simulator) passed         (simulator) passed
Four-state reset, RTL, netlist   8 passed each              8 passed each
Scan shift, final netlist        16 of 16 chains            16 of 16 chains
Capture determinism, RTL         32 (Icarus), 96            32 (Icarus), 96
                                 (simulator), 0 failed      (simulator), 0 failed
Capture determinism, netlist     16 (Icarus), 256           16 (Icarus), 256
                                 (simulator), 0 failed      (simulator), 0 failed
================================ ========================== ==========================

3 Not Checked
=============

``make views`` was not run in this checkout; the views of both releases
were written and read back in the working build from the same layouts.
