.. ===========================================================================
.. 041-arrangement-trials.rst
.. Macro arrangement trials of the deep-history part
.. ===========================================================================

=====================================================
Run 041: Arrangement Trials of the Deep-History Part
=====================================================

1 Runs
======

Three layouts of ``scafell_tce_h256`` were built to global routing from one
synthesized netlist (43,661 cells, 10,947.3 µm² with the 13 macros, the
same file in every build folder), at ``GRADE=1100`` (clk_trc 909 ps, clk_noc
1136 ps). Each has the outline of ``flow/config_h256.mk`` (die 159.680 x
106.450 µm, core 2.160 2.160 157.464 104.220 µm), a placement density of
0.91 and the flow's default placement seed. Trials A and B are the two
arrangements of block specification, section 19.5, built side by side on
the flow of commit 882996b. B2 is arrangement B with the FIFO columns of
section 4 below, built on commit f19dc3b. The layouts are listed below.

====== =========== ==================== ========= ======== =================================================
Layout Arrangement FIFO columns, x (µm) AXI band  Commit   Command
                                        (µm)
====== =========== ==================== ========= ======== =================================================
A      A           130.032, 143.424     5.68      882996b  ``make grt PART=scafell_tce_h256
                                                           BUILD=build/trials/h256_A MACRO_ARRANGEMENT=A
                                                           THREADS=4``
B      B           120.096, 133.488     15.62     882996b  ``make grt PART=scafell_tce_h256
                                                           BUILD=build/trials/h256_B MACRO_ARRANGEMENT=B
                                                           THREADS=4``
B2     B           123.552, 136.944     12.16     f19dc3b  ``make grt PART=scafell_tce_h256 THREADS=6``
====== =========== ==================== ========= ======== =================================================

The AXI band is the core's east edge less the east edge of the second FIFO
column. Release 4.0 has 12.16 µm. In B and B2 the ``clk_trc`` pin, and OCC A
with it, stands at x 76.0 µm of the 158 µm frame (77.0 µm in the die)
instead of 60.0 µm, so that it does not sit under the south capture row.
Trials A and B each took about 100 s to the end of global routing, and B2
about 70 s from its floorplan by the times of its files.

The setup classes were timed at placement with ``scripts/setup_classes.tcl``
as in run 038 (run 042 gives the command). Route demand by region comes from
``scripts/route_demand.py`` on each ``3_place.def`` and ``route.guide``, with
the capacities of that layout's global route report. The trace band figures
are the check ``trace_band`` of ``scripts/check_floorplan.tcl``, run on
``3_place.odb`` and on ``4_cts.odb`` after the hold stage, and the hold
buffers in the band are the cells named ``hold*`` west of its edge at
x 17.856 µm in ``4_cts.odb``.

2 Figures
=========

The figures of the three layouts are given below beside release 4.0 (R4.0,
from runs 037 and 038 and from its build). Setup slack is at SS with ideal clocks at placement and
on global route parasitics at the global route stage. Hold at the global
route stage is at SS (block specification, section 12.5). Overflow is
counted against the reserve of block specification, section 18.5. A dash marks a figure that was
not measured.

============================================= ================ ================ ================ ================
Figure                                        A                B                B2               R4.0
============================================= ================ ================ ================ ================
Floorplan check on ``3_place.odb``            13 of 13         13 of 13         13 of 13         13 of 13
Utilization after placement (check)           77.9%            77.9%            77.9%            79.6%
SLVT share at placement                       1.3%             4.3%             6.8%             1.5%
Trace band filled after placement             89.9%            90.2%            90.6%            90.1%
Trace band free after placement (µm²)         161.0            157.2            150.2            132.4
Setup at placement, flow report, clk_trc (ps) +19.8            +65.0            +61.0            +61.7
Setup at placement, flow report, clk_noc (ps) +25.1            +232.0           +105.6           +182.2
Setup at placement, class script (ps)         +25.9            +65.6            +61.7            +80.4
Ends under 150 ps, class script               920              166              189              115
Setup after the tree stage's repair (ps)      +91.5            +59.0            +66.4            \-
trc skew at the tree stage (ps)               21.3             21.9             22.3             22.8
Hold buffers, tree, hold and global route     1,259            932              1,195            918
Hold buffers in the trace band                846, 70.0 µm²    631, 56.3 µm²    989, 75.0 µm²    628, 52.5 µm²
Trace band after the hold stage               96.1%, 62.3 µm²  95.5%, 71.9 µm²  97.5%, 40.8 µm²  48.0 µm² free
                                              free             free             free
Overflow of the first routes (tracks)         10,649           11,341           8,207            4,316
Edges over after the rounds                   M2 3, M4 3,      M6 5             none             none
                                              M6 1
Tightest window                               104%             106%             105%             105%
Share of the die above 100%                   0.2%             0.6%             0.3%             0.1%
Usage of M4, M6 and all layers                41.6%, 38.1%,    39.0%, 37.3%,    37.8%, 35.2%,    40.0%, 34.8%,
                                              29.5%            28.7%            27.7%            29.0%
Spill FIFO band, M6 usage and hottest window  41.7%, 103%      55.3%, 103%      40.9%, 101%      43.3%, 103%
Encoders, M4 and M6 usage                     52.3%, 46.4%     54.3%, 49.9%     53.5%, 51.3%     47.0%, 39.7%
Setup at global routing, before repair (ps)   +88.3            +52.4            +54.3            \-
Setup at global routing, after repair (ps)    +88.3            +65.4            +64.7            +85.6
Hold at global routing, SS (ps)               +24.9            +24.7            +21.1            \-
Wire length, global route (µm)                443,276          439,308          425,262          386,939
FIFO write drivers east of each macro,        59, 5, 70, 46    72, 68, 105, 82  11, 12, 42, 39   13, 3, 30, 31
macros 0 to 3, of 128 each
============================================= ================ ================ ================ ================

The fullest layer of each 2.28 µm window after global routing is drawn
below for A, B and B2, from left to right, by ``route_demand.py --map``, with
the macros framed. Blue is under half of the capacity, and the colour runs
through green and yellow to red at 100% and over.

.. image:: arrangement-congestion.png

3 What Failed First
===================

Both trials passed every floorplan check and kept positive setup at every
stage, but neither ended the congestion rounds of global routing within the
reserve, which release 4.0 did. That is what failed first in both.

A failed it by more, with 7 tracks over on 7 edges of three layers. They
lie at x 86.6 to 87.2 µm, y 45.0 to 49.6 µm, at the north end of the index
table's pin channel, where the packer now stands under the long ring row.
A's next weakness is setup at placement. The class script read +25.9 ps
in the P3 rotation, with 920 ends under 150 ps, 455 of them in that class,
and the flow's report read +25.1 ps on clk_noc at the AXI writer, which
shares 5.7 µm of rows with the FIFO's read side. A also needed the most hold
buffers. The last rounds of its first global route were:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 10649 tracks on 5467 gcell edges, 2247 edges short of tracks.
   [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   M2              266078         54041           20.31%             1 /  0 /  3
   M4              334784        139186           41.57%             1 /  0 /  3
   M6              305144        116236           38.09%             1 /  0 /  1
   Total          2020129        596206           29.51%             3 /  0 /  7

B failed it by 5 tracks on 5 edges, all on M6, and had the hottest window
(106%, at the south end of FIFO lane 3) and the largest share of the die
above 100%. Its setup at placement was close to release 4.0, but at global
routing it read +52.4 ps before the repair and +65.4 ps after it. The five
edges of ``congestion.rpt`` all lie beside the north-east FIFO macro, whose
east edge is at x 141.848 µm:

.. code-block:: text

   comment: capacity:7 usage:8 congestion:1
   bbox = (140.7900, 84.9300) - (141.3600, 85.5000) on Layer -
   bbox = (141.3600, 84.9300) - (141.9300, 85.5000) on Layer -
   bbox = (141.3600, 88.3500) - (141.9300, 88.9200) on Layer -
   bbox = (141.3600, 92.3400) - (141.9300, 92.9100) on Layer -
   bbox = (141.3600, 96.3300) - (141.9300, 96.9000) on Layer -

4 Cause and Fix
===============

Of the 30 nets that ``congestion.rpt`` names on the five edges of B, 27
carry the FIFO's write data and mask bits, from a flop to its inverter or
from the inverter to the macro pin. The packer's ``fifo_write_data`` and
``fifo_write_mask`` flops, which drive each pin through an inverter on their
QN output, sit west of and below the FIFO columns. In B many of those
inverters stood east of the macros when the global route started, in an AXI
band of 15.6 µm against 12.16 µm in release 4.0. Each such wire runs from
its flop east over the macro to the inverter and back west to the pin on the
macro's west edge, so it crosses the macro twice on M6, and the edges just
east of the north-east macro overflowed. The table of section 2 counts the
drivers of the 128 write data and mask pins of each macro that stand east of
its east edge, in ``4_cts.def``, where the global route starts. B has 327 of
the 512, against 77 in release 4.0.

The fix (``flow/macro_place.tcl``, commit f19dc3b) places the FIFO columns
from the core's east edge, with the AXI band of 12.16 µm that the base part
has, instead of from x 115 µm scaled to the wider core. In the base part
this is the place the columns already had, and its ``3_place.def`` is
byte for byte that of release 4.0 (sha256 9d90a458...). In B2 the columns
stand at x 123.552 and 136.944 µm, 3.456 µm east of B. The figures of B and
B2 are compared below.

=========================================== ================ ================
Figure                                      B                B2
=========================================== ================ ================
FIFO columns, x (µm)                        120.096, 133.488 123.552, 136.944
AXI band (µm)                               15.62            12.16
Drivers east of the macros, of 512          327              104
Spill FIFO band, M6 usage                   55.3%            40.9%
Overflow of the first routes (tracks)       11,341           8,207
Edges over after the rounds                 M6 5             none
Tightest window                             106%             105%
Share of the die above 100%                 0.6%             0.3%
M6 usage                                    37.3%            35.2%
Setup at global routing, after repair (ps)  +65.4            +64.7
Wire length, global route (µm)              439,308          425,262
=========================================== ================ ================

The global route of B2 ended its rounds with no edge over the reserve and
left no layer with overflow:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 8207 tracks on 4358 gcell edges, 2345 edges short of tracks.
   [INFO GRT-9038] Overflow: 68 tracks on 67 gcell edges, 1 edges short of tracks.
   [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   M4              335595        126743           37.77%             0 /  0 /  0
   M6              305144        107279           35.16%             0 /  0 /  0
   Total          2025967        561233           27.70%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (136.8, 4.6) (139.1, 6.8) um: 105% of what detailed routing can fill; 0.3% of the die is above 100%.

Its tightest window lies at the south end of FIFO lane 3, where B's was, at
release 4.0's 105%. The setup repair at global routing took the worst end
from +54.3 ps to +64.7 ps (``u_core.u_encoder_3.payload_e3[0]``), and the
hold repair at SS ended at +21.1 ps with three buffers.

The driver counts move with the tree stage's repair, which resizes and
rebuffers these nets. In ``3_place.def`` B2 has 14, 12, 88 and 40 drivers
east of its macros and release 4.0 has 1, 0, 84 and 39, so both start with
most of macro 2's drivers east of it and fall to 42 and 30 after the tree
stage. A counts the same at placement, and B keeps 103 there for macro 2.

5 Choice
========

The deep-history part takes B2, arrangement B with the FIFO columns at the
base part's AXI band, and ``flow/config_h256.mk`` makes B its default at
commit f19dc3b. It is the only layout of the three whose global route ends
with no edge over the reserve. Its placement setup is within 0.7 ps of
release 4.0 in the flow's report, it has the shortest wires and its FIFO
band uses less M6 than release 4.0. A is dropped, because it overflows on
three layers and has the thinnest setup at placement, with 920 ends under
150 ps, half of them in the packer's group rotation.

B2 is weaker than release 4.0 in four figures, which the later records of
this layout must watch:

- The trace band keeps 40.8 µm² after the hold stage, against 48.0 µm² in
  release 4.0, because its 989 hold buffers take 75.0 µm².
- Setup at global routing is +64.7 ps, 20.9 ps under release 4.0.
- The flow's placement report reads +105.6 ps on clk_noc, at ``axi_bready``
  behind the noc reset tree, 76.6 ps under release 4.0.
- The trc tree has 21 macro clock pins against 13, and its skew at the tree
  stage was 22.3 ps.

6 Not Run
=========

Each layout was placed once, with the default seed. B2 was built at six
threads and B at four, so their comparison mixes the fix with the thread
count, and run 037 saw two builds of one outline that differed only in the
thread count differ by 661 tracks of first-route overflow. The driver counts
and the FIFO band's M6 usage tie the change to the fix, but B was not built
at six threads. A and B were taken on to ``make gds`` for information, and
neither had a detailed routing violation, but their ECO stages are not
judged here. The detailed route, the ECO stage, hold at FF and sign-off of
B2 follow in later records. No trial was made at the 1.0 GHz grade. The
trace band after the hold stage is read from the database and is held by no
check, since the floorplan check reads the placement alone.
