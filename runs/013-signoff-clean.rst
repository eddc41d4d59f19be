.. ===========================================================================
.. 013-signoff-clean.rst
.. Whole sign-off from a clean checkout
.. ===========================================================================

=========================================
Run 013: Sign-off from a Clean Checkout
=========================================

1 Run
=====

``make signoff THREADS=8`` in a fresh clone of commit bb0fb2d, with an empty
build folder. The target built synthesis, floorplan, placement, clock tree,
routing and GDS, ran the whole sign-off, and then the project's own checks:
the insertion and skew report at both corners in all three modes, the cell
mix of the placed design, and the OCC, four-state reset and scan shift
simulations on RTL and on the final netlist. It took 34 min 43 s and ended
with exit status 0.

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.765 synth_cells=41173
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8258.9 wire_length_um=3.3065e+05
   power_mw=86.436 period_ns=1 setup_slack_ns=0.15999 hold_slack_ns=0.009996 timed_endpoints=75926
   exceptions=33 excepted_endpoints=12244 max_delays_ns=17.75
   SIGNOFF PASS scafell_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Results
=========

Every figure equals that of run 012, and the record check, which compares
the run with the recorded figures of run 012, passed all 17 items. The
layout is therefore rebuilt exactly from the committed files. The project's
own checks gave the results below.

================================ ===================================== ==========
Check                            Result                                Limit
================================ ===================================== ==========
Insertion, worst (trc, shift)    232.5 ps at SS                        350 ps
Skew, worst (trc)                32.3 ps at SS                         80 ps
SLVT share                       1.6% of placed cells                  32%
Utilization after placement      62.7%                                 55 to 66%
OCC, RTL                         637 passed, 0 failed                  exact
OCC, final netlist               70 passed (Icarus), 322 passed        exact
                                 (simulator), 0 failed
Four-state reset, RTL, netlist   8 passed, 0 failed each               none X
Scan shift, final netlist        16 of 16 chains, in both simulators   16
================================ ===================================== ==========

3 Not Checked
=============

The design rule check reads 41 of the 204 windows of the die, as the
sign-off command does for a die of this size. Power and IR drop rest on the
macros' typical-only views and the specification's 2 mW per macro, so they
are estimates.
