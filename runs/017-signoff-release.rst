.. ===========================================================================
.. 017-signoff-release.rst
.. Whole sign-off of release 1.0 from a clean checkout
.. ===========================================================================

==========================================
Run 017: Release 1.0 from a Clean Checkout
==========================================

1 Run
=====

``make signoff THREADS=8`` in a fresh clone of commit e042423, the release
commit, with an empty build folder and the specification's locked limits
beside the checkout. The target built synthesis, floorplan, placement,
clock tree, routing, the ECO stage and GDS, ran the whole sign-off, and then
the project's own checks: the insertion and skew report at both corners in
all three modes, the cell mix of the placed design, and the OCC, four-state
reset, scan shift and capture determinism simulations on RTL and on the
final netlist. It took 43 min 49 s and ended with exit status 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.765 synth_cells=41277
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8074.5 wire_length_um=3.3024e+05
   power_mw=86.461 period_ns=1 setup_slack_ns=0.14888 hold_slack_ns=0.007908 timed_endpoints=75928
   exceptions=33 excepted_endpoints=12244 max_delays_ns=17.75
   SIGNOFF PASS scafell_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off and every own check passed

2 Results
=========

The routed DEF equals that of run 016, apart from its header, and every
figure equals run 016's. The record check, which compares the run with
``runs/signoff.csv`` as run 016 wrote it, passed all 17 items, and the lock
check found the limits equal to the locked ones, the frozen outline
included. The layout is therefore rebuilt exactly from the committed files.
The ECO stage found no end under its margin and changed nothing. The own
checks gave the results below.

================================ ===================================== ==========
Check                            Result                                Limit
================================ ===================================== ==========
Insertion, worst (trc, shift)    234.9 ps at SS, 152.0 ps at FF        350 ps
Skew, worst (trc)                32.8 ps at SS, 31.6 ps at FF          80 ps
SLVT share                       1.0% of placed cells                  32%
Utilization after placement      62.7%                                 55 to 66%
OCC, RTL                         637 passed, 0 failed                  exact
OCC, final netlist               70 passed (Icarus), 322 passed        exact
                                 (simulator), 0 failed
Four-state reset, RTL, netlist   8 passed, 0 failed each               none X
Scan shift, final netlist        16 of 16 chains, in both simulators   16
Capture determinism, RTL         96 runs (simulator), 32 (Icarus),     no flop
                                 0 failed                              differs
Capture determinism, netlist     256 passed (simulator), 16 (Icarus),  no flop
                                 0 failed                              differs
================================ ===================================== ==========

``make views`` in the same clone then wrote the eleven hand-off files and
read them back in fresh sessions in 2 min 27 s: every mode at both corners
saw the four clocks and no unconstrained endpoint, and the Liberty views,
the LEF and the GDS read.

3 Not Checked
=============

The design rule check reads 41 of the 204 windows of the die, as the
sign-off command does for a die of this size. Power and IR drop rest on
the macros' typical-only views and the specification's 2 mW per macro, so
they are estimates.
