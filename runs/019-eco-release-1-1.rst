.. ===========================================================================
.. 019-eco-release-1-1.rst
.. Whole sign-off of the release 1.1 ECO layout
.. ===========================================================================

==================================
Run 019: Release 1.1 ECO Layout
==================================

1 Run
=====

``make eco1`` on commit 14c8418 built the ECO on the release 1.0 database
(the layout of runs 016 and 017, rebuilt by ``make gds``): the copy of ``rtl/``, ``tb/`` and ``model/``
with ``eco/rtl.patch`` and ``eco/bench.patch``, its synthesis, the patch,
its layout, the timing repair and the GDS, 2 min on 8 threads. The whole
sign-off of ``signoff/scafell_tce_eco1.toml`` then ran with ``--record``
(21 min 21 s, ``-j 8``), and the project's own checks ran on the same
layout (own-checks, clock-tree-all and cell-mix, with the chain file of
the ECO).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=41290
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8076.4 wire_length_um=3.3066e+05
   power_mw=86.406 period_ns=1 setup_slack_ns=0.14889 hold_slack_ns=0.007946
   SIGNOFF PASS scafell_tce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check is not applicable in a run that records;
``runs/signoff.csv`` took its 15 figures from this run.

2 Patch
=======

The patch found two new registers, u_trace_in.decimated and
u_trace_in.pause_written, and four sinks whose next state changed:
u_reg_ring.access_data_q[1:0], which load ID bits 1:0, and
u_reg_ring.trc_answer_data[35:34], which load STATUS bits 35:34. It copied
26 gates from the new netlist and cut the cones at 30 routed nets, each
proved by SAT (one more was rejected by the proof). The layout swept 16
gates that only the old cones of the four sinks used. Both registers joined
scan chain 12 next to each other, ahead of u_trace_in.command_ignored,
0.8 µm away, so chain 12 now holds 783 flops. The timing stage found no end
under its margins at FF or SS and changed nothing.

.. image:: eco1.png
   :width: 560
   :alt: The new cells of the ECO in their part of the die

The picture above (``make eco1-picture``) shows the part of the die around
the new cells: the new gates in red, the two new registers in blue, the
places of the swept gates framed in orange and the release cells in grey.
The cluster at the lower right feeds the ring's read data beside the spill
FIFO macros, and the registers sit among the trace input unit's flags. The
figures of the frozen check are given below.

=============================== ======= ==================================
Figure (sign-off's frozen)      Value   Goal from the plan
=============================== ======= ==================================
Cells added                     28      at most 95
Cells removed                   16      at most 65
Cells moved                     0       0
Cells resized                   0       at most 5
Nets rerouted                   117     at most 120
=============================== ======= ==================================

Ports, pins, pin order, outline, placement and the clock tree are those of
release 1.0, except the two new clock sinks and the 16 swept gates, which
``[frozen] except`` lists. The fault ``flag_never_clears`` was caught by
the bench (pause_stall) and ``cone_left_out`` by equiv (u_trace_in.decimated
differs).

3 Figures Before and After
==========================

The table compares sign-off's figures of release 1.0 (run 016, equal to
run 017) with those of this run. Slack is in ps, the worst of each mode
and corner. Insertion and skew are the project's own clock tree report.

========================== ============== ==============
Figure                     Release 1.0    Release 1.1
========================== ============== ==============
Setup func SS / FF         +148.9 / 411.7 +148.9 / 412.5
Setup shift SS / FF        +491.0 / 746.6 +491.0 / 746.6
Setup capture SS / FF      +148.9 / 411.7 +148.9 / 412.5
Hold func SS / FF          +37.7 / 11.7   +37.7 / 11.7
Hold shift SS / FF         +37.7 / 7.9    +37.7 / 7.9
Hold capture SS / FF       +37.7 / 8.1    +37.7 / 8.1
IR drop VDD / VSS          1.73% / 1.56%  1.73% / 1.57%
Skew, worst (own, trc)     32.8 ps        32.8 ps
Insertion, worst (own)     234.9 ps       234.9 ps
Clock slew (TT)            34.3 ps        34.3 ps
Placed cells               48,022         48,034
Cell area                  8,074.5 µm²    8,076.4 µm²
Power (workload, TT)       86.46 mW       86.41 mW
Wire length                330,245 µm     330,660 µm
DRC, LVS                   0, pass        0, pass
========================== ============== ==============

The own checks on the ECO layout passed: OCC on RTL 637 and on the final
netlist 70 (Icarus) and 322 (simulator), four-state reset 8 on RTL and on
the netlist, scan shift through all 16 chains in both simulators, capture
determinism 32 and 96 runs on RTL, 16 and 256 on the netlist, clock trees
at both corners in all modes, and the cell mix (utilization 65.0%, SLVT
2.1%). The RTL checks ran on the patched copy. The SLVT share is read from
the final layout here, against the placed layout for release 1.0 (1.0%).

4 Not Checked
=============

Which sinks changed rests on random simulation; a changed sink that no
value set reached would show only in the equivalence checks, which passed.
The figures that rest on the SRAM macros are estimates, as in release 1.0.
The timing repair ran on sign-off's Liberty set one corner a session, but
the release 1.0 cells around the patch were placed and repaired by the
flow's two-corner sessions.
