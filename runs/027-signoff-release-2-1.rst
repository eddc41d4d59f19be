.. ===========================================================================
.. 027-signoff-release-2-1.rst
.. Recorded sign-off and own checks of release 2.1
.. ===========================================================================

===================================
Run 027: Release 2.1 Sign-off
===================================

1 Run
=====

The layout of run 026 (commit 7b33c2f and the documents after it, which
change no input of the ECO) was judged by the whole sign-off run with
``--record`` (``signoff run signoff/scafell_tce_eco2.toml -j 8 --record``,
22 min 52 s while the own checks ran beside it), and by the project's own
checks as ``make signoff`` runs them: ``clock-tree-all`` and ``cell-mix``
on the release 2.1 DEF, and ``own-checks`` on its netlist and chain file
(29 min 18 s). ``make views ECO=2`` wrote the hand-off set of release 2.1
and read it back (3 min 40 s).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=41463
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=7990.4 wire_length_um=3.2037e+05
   power_mw=49.397 period_ns=1 setup_slack_ns=0.071741 hold_slack_ns=0.007143
   SIGNOFF PASS scafell_tce_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``runs/signoff.csv`` took the 15 figures of ``scafell_tce_eco2`` from this
run.

2 Against release 2.0
=====================

The figures below are sign-off's, with release 2.0 from run 024.

=============================== ================ ================
Figure                          Release 2.0      Release 2.1
=============================== ================ ================
Setup, func SS / FF             +71.7 / +415.0   +71.7 / +415.0
Setup, shift SS / FF            +503.1 / +753.9  +503.1 / +753.9
Hold, func SS / FF              +27.2 / +10.4    +27.2 / +10.4
Hold, shift FF                  +7.1             +7.1
Hold, capture FF                +10.4            +10.4
Workload power                  49.395 mW        49.397 mW
IR drop VDD / VSS               0.74% / 0.68%    0.74% / 0.68%
Clock slew, TT                  34.2 ps          34.2 ps
Wire length                     320,191 µm       320,370 µm
Timed end points                75,934           75,940
Cells after synthesis           41,398           41,463
=============================== ================ ================

The synthesis count is that of the netlist synthesized from each release's
RTL, which equivalence compares with the layout. The layout itself has the
cells of release 2.0, and ``cell-mix`` reads 46,152 function cells and 480
spares, 6 of them in use, 1.7% SLVT and 64.5% utilization.

3 Own checks
============

Every own check passed on the release 2.1 netlist and its chain file.

.. code-block:: text

   own-checks: occ-rtl                  PASS  637 passed, 0 failed
   own-checks: reset-xcheck-rtl         PASS  8 passed, 0 failed
   own-checks: occ-netlist              PASS  70 passed, 0 failed
   own-checks: reset-xcheck-netlist     PASS  8 passed, 0 failed
   own-checks: scan-shift               PASS  16 passed, 0 failed
   own-checks: capture-rtl              PASS  32 passed, 0 failed
   own-checks: capture-netlist          PASS  16 passed, 0 failed
   own-checks: PASS

The same target ran the OCC simulations on RTL and on the netlist (637 and
322 passed), the scan shift (16 passed) and capture determinism on RTL and
on the netlist (96 runs and 256 unloads, none differing) in the simulator
as well, whose target names are in the tools notes.

``clock-tree-all`` passed every mode at both corners, with the figures of
run 026, section 8. The scan shift ran chain 10 at 781 flops, the flag's
flop in it, as the chain file of release 2.1 gives.

4 Views
=======

The views read back in every session. Against the views of the release 2.0
layout, the LEF holds the same statements in another order, the area of the
Liberty views is unchanged (10,879.9 µm² at SS) and their table values
differ by at most 0.06 ps, and the func constraints take another register
as reference pin of the port budgets (integration notes, section 12).

5 Not run here
==============

The clean ``make signoff`` of the release commit is run 028.
