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
8498285 (slot fix 1 of section 5 and the floorplan check with the die
limit). Each trial is ``make route`` or ``make gds`` at ``GRADE=1100``
(clk_trc 909 ps, clk_noc 1136 ps) in ``build/trials/tNN``, with
``CORE_OUTLINE``, ``DIE_OUTLINE`` and ``PLACE_DENSITY`` on the command line
and the flow's default placement seed. The trials are listed below.

======= =================== ============================ ======= ======= ========
Trial   Die (µm)            Core outline (µm)            Place   Threads Stages
                                                         density
======= =================== ============================ ======= ======= ========
t85     152.580 x 101.720   2.160 2.160 150.336 99.360   0.88    4       route
t80     148.020 x 98.680    2.160 2.160 145.800 96.390   0.95    4       gds
t80b    148.020 x 98.680    2.160 2.160 145.800 96.390   0.91    4       route
t77     145.690 x 97.130    2.160 2.160 143.478 94.770   0.95    4       gds
t75     143.320 x 95.550    2.160 2.160 141.102 93.150   0.99    3       route
======= =================== ============================ ======= ======= ========

The layout and timing checks of sign-off were then run on t80 and t77 alone,
in about 12 min (t80) and 11 min (t77), with the command below. Each read
SIGNOFF PARTIAL, since the other checks were not run, with 16 checks
passed, antenna not applicable and none failed.

.. code-block:: text

   signoff run signoff/scafell_tce_1100.toml -D build=build/trials/tNN -j 8 \
       --only placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,\
   electrical,sdc,constrained,exceptions --out build/trials/soNN_1100

The release 3.0 layout (run 032, R3.0 below) is the reference, built from
the same netlist.

2 Trials
========

The figures of each trial are given below. They are taken from the logs and
reports of each build folder, and those of R3.0 from its own build. Setup
slack is at SS in func mode at the grade, from ``3_place_summary.rpt``
(ideal clocks, placement estimates) and from the last row of the last
setup repair table in ``5_1_grt.log`` (global route parasitics).
Utilization after placement is that of detailed placement
(``3_5_place_dp.log``), and after routing the design area of
``5_3_fillcell.log`` over the core. Hold buffers are those of the tree, hold
and global route stages. Overflow is counted against the reserve of each
layer, first after the initial routes, then by layer in the final
congestion report of the first global route, and last after the reroute
that follows the repairs.

========================================== =========== =========== =========== =========== =========== ===========
Figure                                     R3.0        t85         t80         t80b        t77         t75
========================================== =========== =========== =========== =========== =========== ===========
Die area (µm²)                             18,260.3    15,520.4    14,606.6    14,606.6    14,150.9    13,694.2
Share of the release 3.0 die               100%        85.0%       80.0%       80.0%       77.5%       75.0%
Core area (µm²)                            17,070.0    14,402.7    13,535.2    13,535.2    13,087.5    12,642.3
Place density, target                      0.66        0.88        0.95        0.91        0.95        0.99
Place density, least feasible              0.632       0.807       0.887       0.888       0.936       0.977
Utilization after placement                63.3%       74.9%       79.7%       79.7%       82.4%       84.6%
Setup slack at placement (ps)              +95.7       +65.8       +96.3       +76.5       +87.5       +61.2
Hold buffers                               1,148       1,137       898         1,544       1,003       383
Overflow of the first routes (tracks)      3,732       4,028       4,233       4,977       5,015       11,604
Edges over, end of the rounds              M6 1        none        M2 1, M4 1, none        none        M2 3, M4 8,
                                                                   M6 2                                M6 20
Edges over after the repairs               1           0           1           0           0           13
Tightest window                            106%        102%        104%        102%        104%        111%
Share of the die above 100%                0.1%        0.0%        0.2%        0.0%        0.1%        2.4%
Setup slack at global routing (ps)         +103.4      +130.4      +85.9       +73.3       +89.6       +56.0
Wire length, global route (µm)             413,034     392,171     396,626     398,821     404,243     439,397
Wire length, detailed route (µm)           315,680     295,571     298,711     299,751     304,451     349,126
Violations, first routing pass             4,736       5,059       5,815       5,355       5,713       8,222
Violations after detailed routing          0           0           0           0           0           0
Utilization after routing                  64.6%       76.6%       81.1%       81.5%       84.0%       85.6%
ECO stage, setup SS / hold FF (ps)         +108.7,     not run     +89.5,      not run     +94.7,      not run
                                           +11.1                   +10.7                   +10.8
Hold buffers of the ECO stage              79          not run     38          not run     50          not run
Sign-off setup, SS (ps)                    +127.8      not run     +103.7      not run     +106.3      not run
Sign-off hold, FF (ps)                     +10.0       not run     +9.3        not run     +10.4       not run
Sign-off power, TT workload (mW)           51.64       not run     51.50       not run     51.43       not run
Sign-off static IR drop                    0.68%       not run     0.69%       not run     1.14%       not run
========================================== =========== =========== =========== =========== =========== ===========

The sign-off figures of t80 and t77 come from ``report.json`` in
``so80_1100`` and ``so77_1100``, and those of R3.0 from run 032. The ECO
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
inside the limit of 3%, and the cause was not analysed further.

3 Choice of the Outline
=======================

The 77.5% outline (t77) is the smallest trial that closes. It routes with no
edge over the reserve after the rounds or after the repairs, keeps +89.6 ps
at global routing and +106.3 ps in sign-off, holds +10.4 ps at FF, and
draws 51.43 mW, the least of all layouts. Its least feasible density of
0.936 leaves 1.4 points under the target of 0.95. The floorplan check reads
82.3% of the core after placement, against its limit of 83%.
The outline went into ``flow/config.mk`` with commit 909376c.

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

4 Placement Density
===================

At 80% and a density of 0.95, global routing ended its rounds with four
edges one track over the reserve (M2 1, M4 1, M6 2). All four lie at x 71.8
to 73.0 µm, y 57.0 to 59.9 µm, on nets driven by ``u_packer.group_p3``, the
input of the P3 rotation (``congestion.rpt`` of t80, with the drivers read
from its ``5_1_grt.odb``). Trial t80b lowered the density to 0.91 and
removed them, but its placement needed many more hold buffers and lost
setup slack. At 77.5% the density of 0.95 gave no edge over. The figures
are compared below.

======================================== ============ ============ ============
Figure                                   t80, 0.95    t80b, 0.91   t77, 0.95
======================================== ============ ============ ============
Least feasible density                   0.887        0.888        0.936
Overflow of the first routes (tracks)    4,233        4,977        5,015
Edges over, end of the rounds            4            0            0
Edges over after the repairs             1            0            0
Hold buffers                             898          1,544        1,003
Setup slack at global routing (ps)       +85.9        +73.3        +89.6
Wire length, global route (µm)           396,626      398,821      404,243
======================================== ============ ============ ============

The density was therefore kept at 0.95. The edges over at 80% each had free
tracks, and detailed routing closed them without a violation. The hold
buffer count moves with the placement at least as much as with the outline,
so a single trial per outline does not rank t80 and t77 by it.

5 Clock Slots
=============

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
into both strips. ``scripts/check_floorplan.tcl`` of commit 8498285, run for
this record on the ``3_place.odb`` of each trial as ``make check-floorplan``
runs it, fails both and names the first cell that it meets:

.. code-block:: text

   t80: FAIL pin_channels  u_index_table.u_ram.u_ram has no 5 um keep-out over its full height,
        u_index_table.u_ram.u_ram has 0 clock slots, _42338_ in the channel of u_index_table.u_ram.u_ram
   t77: FAIL pin_channels  u_index_table.u_ram.u_ram has no 5 um keep-out over its full height,
        u_index_table.u_ram.u_ram has 0 clock slots, _42339_ in the channel of u_index_table.u_ram.u_ram

Fix 2 (commit 883d6e3) blocks the open side on its own, so the channel keeps
no room for a cell. The check accepts a slot split this way. The release
4.0 build (``build/scafell_tce``, ``make gds THREADS=8`` at 883d6e3) has the
t77 outline with fix 2, and its floorplan log shows the second blockage:

.. code-block:: text

   [INFO FLW-0909] channel of u_index_table.u_ram.u_ram beside the taps in its slot blocked at x 77.112 to 77.436 um
   [INFO FLW-0905] clock slot of u_index_table.u_ram.u_ram blocked at x 73.584 to 77.004, y 42.930 to 44.010 um

The check of commit 883d6e3 passes 12 of 12 on that build and still fails
the two trials on the same cells. The index table's slot and clock gate are
compared below, with the gate distances of the tree stage (FLW-0943).

=============================== ================ ================ ================
Figure                          t80, fix 1       t77, fix 1       Release 4.0,
                                                                  fix 2
=============================== ================ ================ ================
Slot blocked (x, µm)            77.112 to 79.164 73.584 to 77.004 73.584 to 77.004
Open strip in the channel       75.312 to 77.004 77.112 to 77.436 none
(x, µm)
Cell in the channel             ``_42338_`` at   ``_42339_`` at   none
                                75.924, 43.470   77.112, 43.200
Floorplan check, 883d6e3        11 of 12         11 of 12         12 of 12
Index table gate to pin (µm)    1.8              2.2              2.2
All 17 gates to pin (µm)        1.8 to 2.0       1.8 to 2.2       1.8 to 2.2
=============================== ================ ================ ================

Fix 2 moves no gate. The index table's gate stands on the same site
(75.870, 43.740 µm) with both fixes, and the 17 distances are the same.
The changed blockage still moved the placement. The release 4.0 build reads
+81.2 ps at placement, 4,172 tracks of first overflow and 1,107 hold buffers,
against +87.5 ps, 5,015 tracks and 1,003 buffers for t77 (run 038).

6 Not Run
=========

Each outline was placed once, with the default seed, so the spread between
seeds is unknown and the differences between t80, t80b and t77 may be
within it. No outline between 75% and 77.5% was tried. No trial was made at
the 1.0 GHz grade. Trials t85, t80b and t75 were not taken through the ECO
stage to GDS, and only t80 and t77 had sign-off checks, the layout and
timing checks listed in section 1 and none of the bench, logic, equivalence
or record checks. The floorplan check was not run on the trials when they
were made. Its results above come from this record.
