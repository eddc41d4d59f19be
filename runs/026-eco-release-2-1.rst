.. ===========================================================================
.. 026-eco-release-2-1.rst
.. Metal-only ECO of release 2.1 and its first sign-off
.. ===========================================================================

=====================================
Run 026: Release 2.1 Metal-only ECO
=====================================

1 Run
=====

``make release RELEASE=2.0`` rebuilt release 2.0 from commit 073b183 in
``build/releases/2.0`` (``make gds`` in 149 s at 8 threads), and its final
DEF and GDS matched the checksums of ``runs/releases.sha256``. ``make eco2
THREADS=8`` then made release 2.1 on that layout from the RTL of commit
a8b1c07 (the new flag and ID revision 3) with the ECO stages of the working
tree, which were committed unchanged as ed3bf43 to 7b33c2f. The whole ECO,
synthesis to timing, took 2 min 44 s. The whole sign-off of release 2.1
(``signoff run signoff/scafell_tce_eco2.toml -j 8``) followed, in 20 min
42 s.

2 Differing points
==================

The points stage compared the release 2.0 netlist with the netlist of the
new RTL, registers paired by name, scan_en and scan_mode at 0. The first
check stopped at the register that has no partner, and the second, with
that register cut to an input on both sides, named the two registers whose
next state differs. No point was undecided. The 64 spare flops have no
partner either, and nothing reads them.

The points report of the stage (its first check in 1.6 s, the second in
4.3 s) lists them as below.

.. code-block:: text

   unmatched u_trace_in.trigger_pin_seen$_SDFF_PP0_
   differs u_reg_ring.access_data_q[0]$_DFFE_PP_:data
   differs u_reg_ring.trc_answer_data[36]$_SDFFE_PP0P_:data

Each point is one that the change explains (block specification, section
16.2).

3 Patch and route
=================

The patch uses six spares and moves 28 pins, as listed in the integration
notes, section 12. The patched netlist was proved equal to the new netlist
twice, registers paired and registers free, each with the checker's
certificate accepted. The route stage moved the pins in a session read from
the release DEF, held the 47,350 untouched nets as fixed metal and routed
the 24 touched nets in 22 s, with no violation and no antenna. Its
comparison of the two DEF files is given below.

.. code-block:: text

   Cells in both               94246
   Cells added                     0
   Cells removed                   0
   Cells moved                     0
   Cells resized                   0
   Ports changed                   0
   Nets new                        6
   Nets changed                   18
   Nets unchanged              47350
   Pins moved                     28

The 24 nets carry 179.4 µm more wire than before. Their new wiring lies on
M2 to M5 only, and the M6 and M7 wires that some of them had in release 2.0
(36.5 µm and 3.7 µm) are gone.

===== ============ =========== ============
Layer Before (µm)  After (µm)  Added (µm)
===== ============ =========== ============
M2    34.41        62.04       +27.63
M3    33.67        90.20       +56.53
M4    43.50        117.77      +74.27
M5    28.35        89.57       +61.22
M6    36.53        0.00        -36.53
M7    3.71         0.00        -3.71
===== ============ =========== ============

4 What failed on the way
========================

1. The route stage at first gave the router no layers of its own, since the
   session is read from the DEF and not from the flow's floorplan. A trial
   of the patch then routed on M8 and V7, which the splice refused
   (``the new wiring uses M8, V7, outside M2 to M7 and V1 to V6``). The
   stage now sets the signal layers M2 to M5 for the patch (block
   specification, section 16.4), and the splice fails on wiring above the
   layer given.
2. The first patch put the flag's flop on chain 11, the nearest link, which
   had 781 flops and would have had 782, one more than the longest chain,
   so every pattern would have shifted one cycle longer. The patch now
   takes the nearest link of a chain shorter than the longest, which is
   chain 10 (780 flops, 781 after the patch).
3. A first choice of the ID term was wrong: the random samples reached the
   ID decode only four times. The paired proof failed on it, and each cut
   net has been proved by SAT on the two cones since, with more samples
   near the rare cases.

5 Timing of the stage
=====================

The stage's own timer read each mode at each corner in a session of its
own on the extracted layout. The patch's paths are those through a touched
net, from or to a used spare, or to a sink of the touched clock leaf.

======== ====== =============== ============= ================
Mode     Corner Setup, overall  Setup, patch  Hold, patch
======== ====== =============== ============= ================
func     SS     +64.6 ps        +136.0 ps     +61.7 ps
func     FF     +415.0 ps       +531.2 ps     +22.2 ps
shift    SS     +480.3 ps       +8,761.7 ps   +61.7 ps
shift    FF     +743.5 ps       +9,239.2 ps   +22.2 ps
capture  SS     +64.6 ps        +125.7 ps     +61.7 ps
capture  FF     +415.0 ps       +546.7 ps     +22.2 ps
======== ====== =============== ============= ================

No path needed repair, so no spare was used as a delay.

6 Sign-off
==========

Every check passed but the record, which has no row for the new
configuration until a run records one (run 027).

.. code-block:: text

   PASS  equiv        12025 of 12025 registers' next states proved equal to the synthesised netlist
   PASS  rtl          12025 of 12025 registers' next states proved equal to the RTL
   PASS  frozen       15 of 15 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed (cells_added 0, cells_removed 0, cells_moved 0,
                      cells_resized 0, nets_rerouted 24 at most 24, power_mw 49.397 at most 79.5)
   PASS  faults       2 of 2 items passed
           clear_open: caught by equiv:registers: 1 of 12025 registers' next states differ
           from the synthesised netlist: u_reg_ring.trc_answer_data[36]
           cell_resized: caught by frozen:base_layers: 2 changes: _41866_ (INVx1_ASAP7_75t_R
           gone from 149.202 6.48 MY), _41866_ (INVx2_ASAP7_75t_R new at 149.202 6.48)
   ERROR record       runs/signoff.csv has no row for scafell_tce_eco2
   SIGNOFF FAIL scafell_tce_eco2 (not signed off): 30 passed; failed: record;
   not applicable: antenna, rebuilt, levels

Sign-off's slack, clock, power and IR figures equal those of release 2.0
in run 024 to the printed digit, except power (49.397 mW against 49.395 mW)
and the trc sink count.

7 Layers
========

``scripts/gds_layers.py`` compared the GDS of release 2.0 with that of
release 2.1 on the flattened top cell, layer by layer, in 49.9 s at four
threads. Twelve layers differ, M2 to M7 and V1 to V6, all of them named in
the plan. The other 33, M1 and every base layer among them, are equal.

.. code-block:: text

   M2 drawing         20/0     routing     680875    680988           607        0.8548      0  allowed
   V1 drawing         21/0     routing    1620149   1620155           122        0.0395      0  allowed
   M6 drawing         60/0     routing      25113     25101            12        1.1750      0  allowed
   M7 drawing         70/0     routing       6831      6828             3        0.1205      0  allowed
   gds_layers: 45 layers compared, 12 differ, in 49.9 s
   gds_layers: PASS, every layer that differs is allowed

The script failed, as it must, on a copy of the release 2.1 GDS in which
``tests/faults/gds_base_shape_moved.py`` had moved one M1 rail shape of the
top cell by 0.054 µm.

.. code-block:: text

   M1 drawing         19/0     base       1132420   1132426             1        0.0010      0  base
   gds_layers: FAIL, not allowed to differ: M1 drawing

8 Clock tree
============

``make clock-tree-all`` on the release 2.1 DEF and SPEF read trc with
10,161 sinks, one more than release 2.0, and the same figures to the
printed digit: insertion 228.5 ps and skew 61.5 ps at SS in func mode,
235.2 ps in shift mode, and 146.9 ps and 47.0 ps at FF. The flag's flop
sits on ``clknet_leaf_116__12580_``, a leaf of 56 sinks whose path to the
root passes three BUFx12 buffers and no clock gate.

9 Not run here
==============

The own checks of the netlist, the views and the clean ``make signoff``
are in run 027.
