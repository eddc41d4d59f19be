.. ===========================================================================
.. 024-signoff-release-2-0.rst
.. Whole sign-off of the release 2.0 layout
.. ===========================================================================

=================================
Run 024: Release 2.0 Layout
=================================

1 Run
=====

``make gds THREADS=8`` built the release 2.0 layout in ``build/scafell_tce``
from the files of commit 038f9b6 (synthesis to GDS in about 5 min): the RTL
with the 27 clock gates of block specification section 8.5, the flow of
run 022 with one corner a session, and the 480 spare cells of section 15.
The whole sign-off then ran with ``--record`` (20 min 0 s, ``-j 8``), and
the project's own checks ran on the same layout (``clock-tree-all``,
``cell-mix`` and ``own-checks``), as ``make signoff`` runs them. Later
commits up to the release commit changed no input of the layout, which
``make -q gds`` confirmed.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=41398
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=7990.4 wire_length_um=3.2019e+05
   power_mw=49.395 period_ns=1 setup_slack_ns=0.071741 hold_slack_ns=0.007111
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records, and
``runs/signoff.csv`` took its 15 figures from this run. The rows of the
release 1.1 configuration, which no longer exists, were taken out of it.

2 Power
=======

The goal of 79.5 mW is met with 49.39 mW, 42.8% below release 1.1.
``make power-breakdown`` on this layout, with the activity, parasitics and
macro views of the run, adds up to sign-off's figure to 0.0001 mW. The
groups are compared below with run 021, in mW at TT.

=============================== ============ ============ ========
Group                           Release 1.1  Release 2.0  Change
                                (run 021)    (run 024)
=============================== ============ ============ ========
Capture ring macros, Liberty    22.04        0.90         -21.14
Spill FIFO macros, Liberty      19.96        9.57         -10.39
Index macro, Liberty            2.82         0.14         -2.68
Macro allowance, 2 mW each      18.00        18.00        0
Clock tree buffers              4.78         3.93         -0.85
Clock gates                     0.10         0.20         +0.10
OCC and clock muxes             0.04         0.04         0
Flops' clock pins               9.42         7.75         -1.67
Registers (data)                3.02         3.09         +0.06
Logic gates                     3.83         3.85         +0.02
Repair buffers                  1.43         1.28         -0.15
Port buffers                    0.19         0.20         +0.02
Hold buffers                    0.79         0.45         -0.34
Spare cells                     \-           0.00         0
Total                           86.41        49.39        -37.01
=============================== ============ ============ ========

The macro clock gates saved 34.2 mW, as section 14.2 of the block
specification estimated. The ten register gates saved 1.67 mW at the
flops' clock pins against the 1.6 mW estimated, and the tree below the
gates another 0.85 mW, which the plan left out. The hold repair of run 022
saved 0.34 mW. The FIFO macros still take 9.57 mW, because their ports act
in about half of all cycles of the workload. Sign-off's IR check reads a
worst drop of 0.74% on VDD and 0.68% on VSS, at a leaf buffer of the tree
at (108.4, 43.5) µm, against 1.73% and 1.57% in release 1.1.

3 Clock Tree and Macro Clock Drivers
====================================

Each of the 17 macro clock drivers, the macros' clock gates sized to ICGx4
in SLVT, stands fixed on the site of its own pin channel that the clock
tree stage found by query, and the legalizer moved none of them (largest
move 0 sites, against 27.4 µm in release 1.1). The own report of the final
layout gives the figures below at SS, with the 17 macro clock pins among
the sinks.

=================================== ================== ==================
Figure                              Release 1.1        Release 2.0
                                    (run 019)          (run 024)
=================================== ================== ==================
Skew, trc, func                     32.8 ps            61.5 ps
Skew, noc, func                     19.6 ps            11.5 ps
Skew, ring, func                    \-                 3.1 ps
Insertion, worst (trc, shift)       234.9 ps           235.2 ps
Clock slew at the clock pins, TT    34.3 ps            34.2 ps
=================================== ================== ==================

The latest trc sink is ``u_trace_in.stop_time[29]``, behind the trace
input's time gate, and the earliest the index macro's clock pin, which the
gate two levels above the nearest leaf clocks ahead of the registers. The
skew stays within the 80 ps limit in every mode at both corners.

4 Cells and Hold Buffers
========================

``make cell-mix`` on the final DEF counts 46,152 function cells and 480
spare cells (32 groups of 15, none in use), with 2,588 taps and nine
macros. SLVT cells are 1.7% of the cells (807), LVT 2.1% and RVT 96.1%.
Cells, taps and macros fill 64.5% of the core.

The hold buffers of the final layout are given below by class of end, from
``scripts/hold_classes.tcl`` in shift mode at FF on the final DEF and SPEF,
against the release layout as run 022 counted it.

=================== ============= ============= ==========================
Class of end        Release 1.1   Release 2.0   Margin at the hold stage
=================== ============= ============= ==========================
D of a flop         859           746           10 ps
SI of a flop        156           83            10 ps
Macro inputs        2,025         463           11 ps
Chain heads         42            36            15 ps
Other               13            13            10 ps
Total               3,095         1,341
=================== ============= ============= ==========================

The ECO stage after routing keeps 11 ps at FF on the extracted layout. It
added 92 cells and resized 97 in its FF session. Sign-off's worst hold at
FF is +7.1 ps in shift mode (``axi_awready`` to
``u_axi_writer.pop_budget_q[4]``) and +10.4 ps in func and capture modes.

5 Timing
========

Sign-off's worst slack in each mode is given below, in ps.

============ ============ ============ ============ ============
Mode         Setup, SS    Setup, FF    Hold, SS     Hold, FF
============ ============ ============ ============ ============
func         +71.7        +415.0       +27.2        +10.4
shift        +503.1       +753.9       +27.2        +7.1
capture      +71.7        +415.0       +27.2        +10.4
============ ============ ============ ============ ============

The worst setup end at SS is ``u_encoder_0.delta_e2[54]`` from
``u_encoder_0.base[0]``, the delta subtract of E1, against +148.9 ps at the
P1 loop in release 1.1. Run 022 explains most of the loss: the hold repair
after global routing, which the stage no longer does, had made the router
size every cell for slack and area.

6 Own Checks
============

The own checks of ``make signoff`` gave the results below on this layout.

=================================== ===================================
Check                               Result
=================================== ===================================
``clock-tree-all``                  PASS in all three modes at SS and FF
``cell-mix``                        PASS, SLVT 1.7%, 480 spare cells
OCC, RTL (Icarus, simulator)        637 and 637 passed
OCC, final netlist                  70 (Icarus) and 322 (simulator)
                                    passed
Four-state reset, RTL and netlist   8 passed each
Scan shift, final netlist           16 chains of 16 (Icarus, simulator)
Capture determinism, RTL            32 (Icarus) and 96 (simulator)
                                    passed
Capture determinism, final netlist  FAIL, then 16 (Icarus) and 256
                                    (simulator) passed after the fix
=================================== ===================================

The capture determinism check failed on the final netlist in both
simulators before it simulated anything. Its chain reader
(``scripts/capture_compare.py``) takes the QN net of every scan flop, and
the 64 spare flops leave QN open, so the reader stopped on the first of
them. It now passes over a flop without an output, which no chain can
hold, and both runs passed on the same netlist: no unloaded bit differed
between the eight phases.

7 Not Run
=========

No metal-only ECO was tried on a spare cell. The clock-period sweep of the
verification plan (``make bench-periods``) ran afterwards on the release
2.0 RTL of commit 5f34f22 and passed all 324 runs at the nine period pairs
and seeds 1 to 3, in 104 s.
