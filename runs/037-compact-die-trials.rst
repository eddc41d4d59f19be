.. ===========================================================================
.. 037-compact-die-trials.rst
.. Outline trials of the compact die
.. ===========================================================================

=============================================
Run 037: Outline Trials of the Compact Die
=============================================

1 Runs
======

Five outlines were laid out from the synthesized netlist of releases 3.0
and 3.1, the same file in every build folder, with the flow of commit
8498285 (slot fix 1 of section 6.2 and the floorplan check with the die
limit). Each trial is ``make route`` or ``make gds`` at ``GRADE=1100``
(clk_trc 909 ps, clk_noc 1136 ps) in ``build/trials/tNN``, with
``CORE_OUTLINE``, ``DIE_OUTLINE`` and ``PLACE_DENSITY`` on the command line
and the flow's default placement seed. Two builds of release 4.0 followed,
each ``make gds THREADS=8`` with the outline in ``flow/config.mk``. The
first (r77, kept in ``build/trials/r77``) took the t77 outline with slot
fix 2 at commit 2d2efaa. The second (R4.0, ``build/scafell_tce``) takes
the t80b outline and density with the slot blockages of commit d981d74. All
are listed below.

======= =================== ============================ ======= ======= ========
Layout  Die (µm)            Core outline (µm)            Place   Threads Stages
                                                         density
======= =================== ============================ ======= ======= ========
t85     152.580 x 101.720   2.160 2.160 150.336 99.360   0.88    4       route
t80     148.020 x 98.680    2.160 2.160 145.800 96.390   0.95    4       gds
t80b    148.020 x 98.680    2.160 2.160 145.800 96.390   0.91    4       route
t77     145.690 x 97.130    2.160 2.160 143.478 94.770   0.95    4       gds
t75     143.320 x 95.550    2.160 2.160 141.102 93.150   0.99    3       route
r77     145.690 x 97.130    2.160 2.160 143.478 94.770   0.95    8       gds
R4.0    148.020 x 98.680    2.160 2.160 145.800 96.390   0.91    8       gds
======= =================== ============================ ======= ======= ========

The layout and timing checks of sign-off were run on t80 and t77 alone,
in about 12 min (t80) and 11 min (t77), with the command below. Each read
SIGNOFF PARTIAL, since the other checks were not run, with 16 checks
passed, antenna not applicable and none failed.

.. code-block:: text

   signoff run signoff/scafell_tce_1100.toml -D build=build/trials/tNN -j 8 \
       --only placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,\
   electrical,sdc,constrained,exceptions --out build/trials/soNN_1100

The r77 layout then had the whole sign-off at 1.1 GHz, as the first part of
a clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (section 3). That
run rebuilt the final DEF of commit 2d2efaa to its checksum (sha256
569294bd...). R4.0 has had no sign-off run. The release 3.0 layout (runs
032 and 035, R3.0 below) is the reference, built from the same netlist.

2 Trials
========

The figures of each layout are given below. They are taken from the logs
and reports of each build folder, and those of R3.0 from its own build.
Setup slack is at SS in func mode at the grade, from ``3_place_summary.rpt``
(ideal clocks, placement estimates) and from the last row of the last
setup repair table in ``5_1_grt.log`` (global route parasitics).
Utilization after placement is that of detailed placement
(``3_5_place_dp.log``), and after routing the design area of
``5_3_fillcell.log`` over the core. The trace band is the check
``trace_band`` of ``scripts/check_floorplan.tcl`` at commit 2cc5280, run on
each ``3_place.odb`` for this record. Hold buffers are those of the tree,
hold and global route stages. Overflow is counted against the reserve of
each layer, first after the initial routes, then by layer in the final
congestion report of the first global route, and last after the reroute
that follows the repairs. A dash marks a figure that was not measured.

====================================== ========= ========= ========= ========= ========= ========= ========= =========
Figure                                 R3.0      t85       t80       t80b      t77       t75       r77       R4.0
====================================== ========= ========= ========= ========= ========= ========= ========= =========
Die area (µm²)                         18,260.3  15,520.4  14,606.6  14,606.6  14,150.9  13,694.2  14,150.9  14,606.6
Share of the release 3.0 die           100%      85.0%     80.0%     80.0%     77.5%     75.0%     77.5%     80.0%
Core area (µm²)                        17,070.0  14,402.7  13,535.2  13,535.2  13,087.5  12,642.3  13,087.5  13,535.2
Place density, target                  0.66      0.88      0.95      0.91      0.95      0.99      0.95      0.91
Place density, least feasible          0.632     0.807     0.887     0.888     0.936     0.977     0.936     0.888
Utilization after placement            63.3%     74.9%     79.7%     79.7%     82.4%     84.6%     82.4%     79.7%
Trace band filled after placement      63.9%     80.0%     88.9%     89.8%     94.7%     98.9%     94.6%     90.1%
Setup slack at placement (ps)          +95.7     +65.8     +96.3     +76.5     +87.5     +61.2     +81.2     +61.7
Hold buffers                           1,148     1,137     898       1,544     1,003     383       1,107     918
Overflow of the first routes (tracks)  3,732     4,028     4,233     4,977     5,015     11,604    4,172     4,316
Edges over, end of the rounds          1         0         4         0         0         31        0         0
Edges over after the repairs           1         0         1         0         0         13        0         0
Tightest window                        106%      102%      104%      102%      104%      111%      100%      105%
Share of the die above 100%            0.1%      0.0%      0.2%      0.0%      0.1%      2.4%      0.0%      0.1%
Setup slack at global routing (ps)     +103.4    +130.4    +85.9     +73.3     +89.6     +56.0     +93.4     +85.6
Wire length, global route (µm)         413,034   392,171   396,626   398,821   404,243   439,397   383,206   386,939
Wire length, detailed route (µm)       315,680   295,571   298,711   299,751   304,451   349,126   286,376   290,624
Violations, first routing pass         4,736     5,059     5,815     5,355     5,713     8,222     5,568     5,326
Violations after detailed routing      0         0         0         0         0         0         0         0
Utilization after routing              64.6%     76.6%     81.1%     81.5%     84.0%     85.6%     84.0%     81.1%
ECO stage, setup SS (ps)               +108.7    \-        +89.5     \-        +94.7     \-        +94.3     +90.8
ECO stage, hold FF (ps)                +11.1     \-        +10.7     \-        +10.8     \-        +11.0     +11.1
Hold buffers of the ECO stage          79        \-        38        \-        50        \-        41        33
Sign-off verdict at 1.1 GHz            PASS      \-        PARTIAL   \-        PARTIAL   \-        PASS      \-
Sign-off checks passed                 28        \-        16        \-        16        \-        28        \-
Sign-off setup, SS (ps)                +127.8    \-        +103.7    \-        +106.3    \-        +112.6    \-
Sign-off hold, FF (ps)                 +10.0     \-        +9.3      \-        +10.4     \-        +9.8      \-
Sign-off power, TT workload (mW)       51.64     \-        51.50     \-        51.43     \-        51.34     \-
Sign-off static IR drop                0.68%     \-        0.69%     \-        1.14%     \-        1.07%     \-
====================================== ========= ========= ========= ========= ========= ========= ========= =========

The edges over at the end of the rounds lie on M6 in R3.0, on M2 (1), M4 (1)
and M6 (2) in t80, and on M2 (3), M4 (8) and M6 (20) in t75. The sign-off
figures of t80 and t77 come from ``report.json`` in ``so80_1100`` and
``so77_1100``, those of r77 from the clean run of section 3, and those of
R3.0 from run 032, with the verdict of run 035 on the same layout. The ECO
figures are the worst func-mode slacks of ``5_4_eco_slow.rpt`` and
``5_4_eco_fast.rpt`` after each repair. The excerpt below is the closing
part of the t77 sign-off log.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 301 s
   PASS  ir           2 of 2 items passed, 552 s
   figures: die_area_um2=14151 core_area_um2=13087 cell_area_um2=7976.4 wire_length_um=3.0531e+05 power_mw=51.434
            period_ns=0.909 setup_slack_ns=0.10625 hold_slack_ns=0.010426 timed_endpoints=75940
   SIGNOFF PARTIAL scafell_tce_1100 (not signed off): 16 passed; not applicable: antenna; not run: lock, ...

The IR drop of t77 rose to 1.14% against 0.69% at 80%. Its worst point moved
from the macro of FIFO lane 2 (x 129.46 µm) to clock buffers at x 133.542
µm, east of the second FIFO column, with 7.95 mV on VSS. That is still well
inside the limit of 3%. The review traced the rise to the rows east of the
second FIFO column. Their nearest M5 strap pair falls inside the column's
keep-out, where the rows have no rails, so they are fed from one side.

The 75% outline (t75) fails on room for the hold buffers and on routing. The
hold stage at FF found 541 ends under its margin in func mode and 847 in
shift mode, placed 61 buffers and found no more room (``4_2_hold.log``):

.. code-block:: text

   [INFO RSZ-0046] Found 541 endpoints with hold violations.
       final |       0 |      61 |            0 |    +0.0% | -55.478 | -5242.771 | u_encoder_0.code\[65\]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.
   [INFO RSZ-0046] Found 847 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.0% | -55.732 | -7549.413 | u_encoder_0.code\[65\]$_DFF_P_/SI

Global routing (``5_1_grt.log``) started with almost three times the
overflow of the larger outlines and ended its rounds with 31 tracks over,
while the repairs left 42 electrical limits unmended for want of room:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 11604 tracks on 5852 gcell edges, 2412 edges short of tracks.
   [INFO GRT-9038] Overflow: 31 tracks on 30 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (60.4, 47.9) (62.7, 50.2) um: 111% of what detailed routing can fill; 2.4% of the die is above 100%.
   [WARNING RSZ-9907] 42 limit(s) on slew, load or fanout are passed, and the rows have no places for the buffers that would mend them.

Its wire length rose 9% over t77 at global routing and 15% after detailed
routing, as the wires detoured. Setup was not what failed. The slack at
global routing stayed positive in every trial.

3 Sign-off of the 77.5% Layout
==============================

The 77.5% outline went into ``flow/config.mk`` with commit 909376c, as the
smallest trial that closed. A clean ``make signoff`` rebuilt it as r77 and
judged it with ``signoff/scafell_tce_1100.toml``. Every check passed, the
bench, coverage, mutants, gate-level runs and equivalence included:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 279 s
   PASS  clocks       27 of 27 items passed, 704 s
   PASS  drc          3 of 3 items passed, 740 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  gatesim      24 of 24 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1067 s
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=26.156 synth_cells=41366 die_area_um2=14151
            core_area_um2=13087 cell_area_um2=7974.7 wire_length_um=2.8681e+05 power_mw=51.336 period_ns=0.909
            setup_slack_ns=0.11264 hold_slack_ns=0.009829 timed_endpoints=75940 exceptions=33
   SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock tree report of the grade then passed at SS in func, shift and
capture mode and at FF in func mode (trc skew 58.1 ps and insertion
222.3 ps at SS in func mode) before the run was stopped, when the outline
was changed. The FF reports of shift and capture mode, the own checks, the
1.0 GHz grade and the cell mix of that run were not reached. r77 shows 6.3 ps
more setup slack than t77, at the same outline and density, with the
thread count and slot fix 2 as the only differences.

4 Review of the 77.5% Layout
============================

The plan of the compact die was reviewed against the trials and the r77
build, and two major findings dropped the 77.5% outline although it had
signed off. The first is the trace band (design review, DR-48). Its rows
west of the first pin channel were 94.6% full after placement, and most hold
buffers of the trace ports go there. The hold stage of r77 put 796 buffers
into the band and left 4.9 µm² of it free, so a run that needed as much room
there as t80b (72 µm²) would not have fitted. The second is room for a
functional ECO. The fill of the final rows of r77 lies in runs so short that
only 59 scan flops (SDFHx1 with two sites of padding on each side) fit
anywhere in the core, against 3,078 in R3.0. The review also found cells of
logic in the index table's pin channel after the tree, and 24 row sites that
fill left empty beside the index table's slot (section 6.2).

The figures below were counted for this record from the DEF files of each
layout, band 1 from the die edge to the first capture ring's pin channel
and each cell by its centre. The fill share of the trace band is that of
``check_floorplan.tcl``.

=================================================== ========= ========= =========
Figure                                              R3.0      r77       R4.0
=================================================== ========= ========= =========
Trace band filled after placement                   63.9%     94.6%     90.1%
Trace band free after placement (µm²)               618.9     71.6      132.4
Hold buffers in the trace band                      865       796       628
Trace band free after the hold stage (µm²)          522.0     4.9       48.0
SDFHx1 with padding that fit in the final rows      3,078     59        247
Logic cells in the index table's channel, final     2         15        4
Row sites that no cell covers, final                0         24        0
Spare group names that differ from R3.0             0         15        17
=================================================== ========= ========= =========

At 80% the trace band keeps 48.0 µm² after the hold stage, about ten times
the room of r77. The ECO room rises fourfold to 247 flops, but stays under
the 562 of t80, the same outline at a density of 0.95. The spare groups are
named after the nearest unit, so their names still move with the outline.

5 Choice of the Outline
=======================

Release 4.0 takes the 80% outline (148.020 x 98.680 µm, 14,606.6 µm²) at a
placement density of 0.91, with commit d981d74. It routes with no edge over
the reserve, keeps +85.6 ps of setup at global routing and +90.8 ps at SS
after the ECO stage, and holds +11.1 ps at FF in func mode. Detailed
placement fills 79.7% of the core (``check_floorplan.tcl`` 79.6%) and the
trace band 90.1%, both under their limits of 83% and 92%.
``5_3_fillcell.log`` reads ``Design area 10975 um^2 81% utilization``.

R4.0 is t80b built again at 8 threads with the slot blockages of section
6.2. Although nothing else differs, the figures of the two builds differ
widely. R4.0 starts global routing with 661 fewer tracks of overflow, ends
11,882 µm shorter and needs 626 fewer hold buffers, while the flow's
placement report reads 14.8 ps less setup slack at clk_trc. The choice
therefore rests on the margins of the outline and not on one build.

6 Fixes
=======

6.1 Placement density
---------------------

At 80% and a density of 0.95 (t80), global routing ended its rounds with
four edges one track over the reserve. All four lie at x 71.8 to 73.0 µm,
y 57.0 to 59.9 µm, on nets driven by ``u_packer.group_p3``, the input of the
P3 rotation (``congestion.rpt`` of t80, with the drivers read from its
``5_1_grt.odb``). Detailed routing closed them, but one was still over after
the repairs. Trial t80b lowered the density to 0.91 and removed them, and
R4.0 repeated that at 8 threads.

======================================== ============ ============ ============
Figure                                   t80, 0.95    t80b, 0.91   R4.0, 0.91
======================================== ============ ============ ============
Least feasible density                   0.887        0.888        0.888
Overflow of the first routes (tracks)    4,233        4,977        4,316
Edges over, end of the rounds            4            0            0
Edges over after the repairs             1            0            0
Hold buffers                             898          1,544        918
Setup slack at global routing (ps)       +85.9        +73.3        +85.6
Wire length, global route (µm)           396,626      398,821      386,939
======================================== ============ ============ ============

The last rounds of the first global route of R4.0 show the overflow falling
to zero:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 4316 tracks on 2695 gcell edges, 1135 edges short of tracks.
   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
   [INFO GRT-0096] Final congestion report:
   Total          1776595        514624           28.97%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (128.8, 66.1) (131.1, 68.4) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

6.2 Clock slots
---------------

The first attempt at t80 stopped in detailed placement (DPL-0033). Three
tap cells stood under the clock slot blockage of the index table, because
at 80% the taps of three of its four slot rows fall inside the slot span,
at x 77.004 to 77.112 µm. The log of that attempt was overwritten by the
rerun. Fix 1 (commit 8498285) lets a slot with a tap inside its span keep
the wider side of the tap, and the rerun of t80 placed and routed.

Fix 1 left the narrower side of the tap open, inside the 5 µm pin channel.
At 80% the slot kept x 77.112 to 79.164 µm and left 1.692 µm west of the
taps open, and at 77.5% it kept x 73.584 to 77.004 µm and left the 0.324 µm
between the taps and the end caps of the rows open. The placer put cells
into both strips. ``scripts/check_floorplan.tcl`` fails t80, t80b and t77 on
the first cell that it meets in the channel:

.. code-block:: text

   t80:  FAIL pin_channels             _42338_ in the channel of u_index_table.u_ram.u_ram
   t80b: FAIL pin_channels             _42150_ in the channel of u_index_table.u_ram.u_ram
   t77:  FAIL pin_channels             _42339_ in the channel of u_index_table.u_ram.u_ram

Fix 2 (commit 883d6e3) blocks the open side on its own (message FLW-0909),
so the channel keeps no room for a cell at placement. In r77 that blockage
stayed to the end of the flow, and fill could not cover its sites.
``scripts/empty_sites.tcl``, run on each ``6_final.odb`` as ``make
empty-sites`` runs it, fails r77 on four gaps of six sites:

.. code-block:: text

   empty_sites: 6 sites at x 77.112, y 43.200 um
   empty_sites: 6 sites at x 77.112, y 43.470 um
   empty_sites: 6 sites at x 77.112, y 43.740 um
   empty_sites: 6 sites at x 77.112, y 42.930 um
   empty_sites: FAIL: 24 empty sites in 4 gaps over 930 rows

Fix 3 (commit d981d74) marks the FLW-0909 blockage as part of the slot, so
the tree stage opens it together with the slot, and fill covers its sites.
The floorplan and tree stages of R4.0 report the blockages and both
openings, and the check passes on R4.0 and on R3.0 (and on t80 and t77):

.. code-block:: text

   [INFO FLW-0909] channel of u_index_table.u_ram.u_ram beside the taps in its slot blocked at x 75.312 to 77.004 um
   [INFO FLW-0905] clock slot of u_index_table.u_ram.u_ram blocked at x 77.112 to 79.164, y 42.930 to 44.010 um
   [INFO FLW-0946] clock slot of u_index_table.u_ram.u_ram opened at y 42.930 to 44.010 um
   [INFO FLW-0946] clock slot of u_index_table.u_ram.u_ram opened at y 42.930 to 44.010 um
   R4.0: empty_sites: PASS: every site of 936 rows is covered
   R3.0: empty_sites: PASS: every site of 982 rows is covered

The index table's slot and clock gate are compared below, with the gate
distances of the tree stage (FLW-0943).

=============================== ================ ================ ================ ================
Figure                          t80, fix 1       t77, fix 1       r77, fix 2       R4.0, fix 3
=============================== ================ ================ ================ ================
Slot blocked (x, µm)            77.112 to 79.164 73.584 to 77.004 73.584 to 77.004 77.112 to 79.164
Open strip in the channel       75.312 to 77.004 77.112 to 77.436 none             none
at placement (x, µm)
Floorplan check on 3_place      12 of 13         11 of 13         12 of 13         13 of 13
Empty row sites, final          0                0                24               0
Index table gate to pin (µm)    1.8              2.2              2.2              1.8
All 17 gates to pin (µm)        1.8 to 2.0       1.8 to 2.2       1.8 to 2.2       1.8 to 2.0
=============================== ================ ================ ================ ================

The floorplan check counts are those of commit 2cc5280, with the trace
band. t77 also fails ``trace_band``, and r77 fails it alone. Once the slot
opens, the later repairs may still place cells in the channel rows, four in
R4.0 against 15 in r77 (section 4). The floorplan check reads only the
placed database and does not see them.

6.3 Trace band check
--------------------

Commit 2cc5280 adds the check ``trace_band`` to
``scripts/check_floorplan.tcl``, which fails when the rows west of the first
pin channel are more than 92% full after placement. Run on the placed
databases as ``make check-floorplan`` runs it, the check fails r77 and
passes R4.0:

.. code-block:: text

   r77:  FAIL trace_band               rows west of x 16.56 um 94.6% full after placement, at most 92%
   R4.0: PASS trace_band               rows west of x 16.56 um 90.1% full after placement, at most 92%
   R4.0: 13 passed, 0 failed

It also fails t77 (94.7%) and t75 (98.9%) and passes the other trials and
R3.0 (table of section 2).

7 Not Run
=========

Each outline was placed once per build, with the default seed, so the
spread between seeds is unknown. The two 80% builds at 0.91 differ by 626
hold buffers, which is within that spread. No outline between 75% and 77.5%
was tried, and no trial was made at the 1.0 GHz grade. Trials t85, t80b and
t75 were not taken through the ECO stage to GDS. t80 and t77 had only the
layout and timing checks of sign-off, and R4.0 has had no sign-off run. The
clean run on r77 stopped in the clock tree report of the 1.1 GHz grade, so
its own checks and the 1.0 GHz grade were not run. The review's counts of
ECO room and band fill are counts of free rows, and no ECO was placed. The
spare group names were not fixed.
