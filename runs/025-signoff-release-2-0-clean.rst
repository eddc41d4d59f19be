.. ===========================================================================
.. 025-signoff-release-2-0-clean.rst
.. Whole sign-off of release 2.0 from a clean checkout
.. ===========================================================================

==================================================
Run 025: Release 2.0 from a Clean Checkout
==================================================

1 Run
=====

``make signoff THREADS=8`` in a fresh clone of commit 073b183, the release
2.0 commit, with an empty build folder and an empty HOME, and the
specification's locked limits beside the checkout. The target built the
layout (synthesis to GDS, with the hold stage and the ECO stage), ran the
whole sign-off and then the project's own checks. It took 65 min 19 s and ended
with exit status 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=41398
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=7990.4 wire_length_um=3.2019e+05
   power_mw=49.395 period_ns=1 setup_slack_ns=0.071741 hold_slack_ns=0.007111
   SIGNOFF PASS scafell_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock-tree-all: PASS
   cell_mix_report: PASS
   own-checks: PASS
   signoff: sign-off and every own check passed

2 Results
=========

The final DEF and GDS equal those of the working build that run 024
judged, by the checksums of ``runs/releases.sha256`` (``make
release-check RELEASE=2.0`` on the clone's build), so the layout is
rebuilt exactly from the committed files. Every sign-off figure is that
of run 024, and the record check passed all 17 items against
``runs/signoff.csv``. The own checks gave the results below.

================================ ===================================
Check                            Result
================================ ===================================
Insertion, worst (trc, shift)    235.2 ps at SS
Skew, worst (trc)                61.5 ps at SS
Cell mix                         46,152 function cells, 480 spare
                                 cells, SLVT 1.7%
OCC, RTL                         637 (Icarus), 637 (simulator) passed
OCC, final netlist               70 (Icarus), 322 (simulator) passed
Four-state reset, RTL, netlist   8 passed each
Scan shift, final netlist        16 of 16 chains (Icarus, simulator)
Capture determinism, RTL         32 (Icarus), 96 (simulator) passed
Capture determinism, netlist     16 (Icarus), 256 (simulator) passed
================================ ===================================

A first clean run, of commit 249574f, gave the same SIGNOFF PASS on the
same layout (29 passed, the record included). It was stopped in its own
checks once run 024 had shown that the capture determinism check of the
final netlist could not read the spare flops, which commit 073b183 mends.

3 Not Checked
=============

``make views`` was not run in this checkout. The views of release 2.0 were
written and read back in the working build from the same layout, with no
log holding a Liberty group passed by.
