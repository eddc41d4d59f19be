.. ===========================================================================
.. 022-corner-sessions-macro-clocks.rst
.. One corner a session, macro clock drivers, hold margins
.. ===========================================================================

============================================================
Run 022: One Corner a Session, Macro Clock Drivers, Hold
============================================================

1 Runs
======

The release layout (run 016) held both corners in the sessions of the
floorplan, placement, clock tree, global route and ECO stages and of the
final report. The cells were linked to the SS files there, and the FF
SIMPLE RVT file's XOR2 and XNOR2 groups, which the SS file lacks, were passed
by with a warning of the router. The hold repair at FF in those stages
did not see them. The macro clock buffers were aimed just west of their pin
channels, and the legalizer moved those of capture rings 1 to 3 and of the
second FIFO column up to 27.4 µm away.

The flow was changed as follows, and the layouts below were built with
``make gds BUILD=... THREADS=4``, each in its own folder, from a copy of
the checkout with the flow of this record. The copy left out the spare
cell hook that was being written at the time, so the placement stage is
that of release 1.1.

- Every stage reads sign-off's Liberty set of one corner. The stages run at
  SS, and a new ``hold`` stage after the tree repairs hold at FF in func
  and shift modes with the class margins, in a session of its own on
  ``4_1_cts.odb``. The global route stage repairs at SS alone.
- The ECO stage writes each mode's constraints once for each corner, in a
  session each, and then repairs hold at FF and setup at SS in two sessions.
- Every stage fails if one of its logs holds that warning.
- Each macro clock driver is placed on the free site of its own pin
  channel's rows nearest the pin, and fixed. Where a clock gate drives the
  pin, the gate is the driver.

============ ================================ ========================================
Layout       RTL                              Flow
============ ================================ ========================================
r1           Release 1.1, no macro gates      Margins of release 1.0 (12, 15, 20 ps),
                                              BUFx12 drivers, ECO margin 10 ps
r2, first    Macro clock gates (working tree) ICGx1 gates as drivers, fed like buffers
r2           Macro clock gates                Gates sized to ICGx4
r3           Macro clock gates                Margins 10, 11 and 15 ps
r4           Macro clock gates                As r3, ECO margin 11 ps
r5           Macro clock gates                As r4, gates fed one level higher
r6 to r8     Macro clock gates                As r5, shift repair reads its wires
                                              before its constraints
============ ================================ ========================================

Each build took about 4 minutes from synthesis. r7 and r8 were built from
the files of this record, r8 after the last edits, which changed comments
only, and both gave a final DEF identical to that of r6.
``signoff run signoff/scafell_tce.toml -D build=... --only slack,electrical``
ran on r1 to r6, ``--only ir`` on r1, r4 and r6, ``--only clocks`` on r6
and ``--only placement,macros,routing,grid`` on r8, each with its own
``--out``. The last passed all four checks (cell area 7,959.9 µm²). ``make clock-tree-all`` ran on r1, r3, r4,
r6 and on the release layout, and ``scripts/hold_classes.tcl`` at FF in func
and shift modes on the hold stage's database (placement estimate) and on
the final layout (sign-off's extraction) of the release layout and of r1
to r6.

2 One Corner a Session
======================

The logs of the release layout held the counts of that warning given below.

.. code-block:: text

   2_1_floorplan.log 2    3_3_place_gp.log 3    3_4_place_resized.log 3
   3_5_place_dp.log  3    4_1_cts.log      3    5_1_grt.log           4
   5_2_route.log     4    5_4_eco.log      4    6_report.log          4

Every log of r1 to r8 holds none. Each stage prints the count of each of
its logs, and ``tools/logs/layout_libraries.txt`` lists those of a whole
build with the router's own message.

The check was seen to fail on a log that held the message and on a missing
log, with the make include alone on two scratch logs.

Two faults of the flow were mended on the way. The placement report asks
for a corner named slow, so the stages define one corner of that name
(``CORNERS`` is ``slow``, or ``fast`` in the FF sessions) instead of none.
The Makefile's ECO stage wrote its extraction and constraint logs into the
log folder of the release 1.1 ECO, because ``mk/eco1.mk`` sets the same
variable again, and the ECO's own sessions later wrote over them. The
folder is now ``LAYOUT_LOGS``.

In r1 setup at SS fell to +70.8 ps from +148.9 ps. In the release flow the
hold repair at FF after global routing found ends under its margin, and
the router then sized every cell for slack and area (536 cells, WNS at
global route from +41.8 to +129.5 ps). At SS the stage finds no end to
repair and sizes nothing. With the RTL of the macro clock gates setup came
back to +108.6 ps in r6, at the P1 loop.

3 Macro Clock Drivers
=====================

The pin channels hold no rows beside their macros. Their rows are those at
the open end, inside the row keep-out below a north macro or above a south
one. In r1 the 17 BUFx12 drivers stood there, 33.6 to 35.6 µm from the pins
of the north macros and 4.1 to 6.6 µm from those of the south ones, three
of them over movable cells that the legalizer then moved.

.. code-block:: text

   [INFO FLW-0943] macro_clock_29034_rclk_buffer at (34.668, 74.250) in the channel of u_capture_ring_1.u_ram.u_regfile, 34.2 um from the pin
   [INFO FLW-0944] 17 macro clock drivers fixed in their pin channels, largest move 0 sites

With the RTL's macro clock gates, the first r2 made each ICGx1 the driver
and hung it where the buffer had been. It drove the 34 µm to a north pin
with 320 ps of slew, clocked the macros 130 ps after the registers and
failed the skew limit (131.3 ps on trc, 132.2 ps on noc at SS). Repair
added 5,694 hold buffers, 2,605 of them at SS. Sized to ICGx4 in SLVT, the
gates clocked the macros up to 40 ps after the registers (r4), and their
inputs took 2,038 hold buffers. Fed from one level higher, so that the
gate stands in for the leaf buffer, the macros are clocked ahead of the
registers, and their inputs took 549 (r5, r6). In every layout the drivers
stood at the same place from the clock tree stage to the final DEF.

The largest moves of the drivers and the figures of the tree and the grid
are compared below. Skew and insertion delay are the own report's at SS
(``make clock-tree-all``), IR drop is sign-off's.

=============================== =============== ========== ========== ==========
Figure                          Release layout  r1         r4         r6
                                (run 016)
=============================== =============== ========== ========== ==========
Largest driver move             27.4 µm         0          0          0
                                (507 sites)
Skew, trc, SS                   32.8 ps         21.9 ps    39.8 ps    57.3 ps
Skew, noc, SS                   19.6 ps         19.3 ps    39.6 ps    10.9 ps
Insertion, worst, SS            234.9 ps        227.3 ps   251.2 ps   234.1 ps
Static IR drop, VDD             1.73%           1.18%      0.64%      0.64%
Static IR drop, VSS             1.56%           1.20%      0.67%      0.67%
=============================== =============== ========== ========== ==========

In the release layout the worst drop was at the six clock buffers that the
legalizer had put together at x 17.3 µm. In r1 it lies inside capture ring 2
at (54.3, 92.1) µm, and in r6 inside FIFO lane 2. r1 has the release RTL,
so its figure shows the change of the drivers alone. The lower drop of r4
and r6 also follows the gated macro clocks, which draw less power. In r6 the
earliest trc sink is the index table's clock pin at 172.0 ps and the latest
a register at 229.3 ps. The capture rings' clock pins are at 187 to 196 ps
and the FIFO write clocks at 175 to 201 ps. Sign-off's clock check passed
on r6 (27 of 27 items) with a skew of 30.4 ps, a latency of 207.8 ps and a
clock slew of 30.5 ps at TT, against 28.1 ps, 196.8 ps and 34.3 ps in run
016.

4 Hold Buffers by Class
=======================

The difference between the estimated slack at the hold stage and the
extracted slack, at the ends within 30 ps, is given below for r2 (margins of
release 1.0, 9 buffers from the ECO stage), in ps.

.. code-block:: text

   class        ends   p99   max  endpoint of max
   scan_in      8976   2.1   5.6  u_trace_in.t2_data[211]/SI
   data         453    3.3   5.4  u_trace_in.sample_data_q[41]/D
   data, port   281    5.5  13.0  u_trace_in.port_valid[0]/D
   macro        268    6.2   9.7  u_spill_fifo.g_macro[1].u_ram.u_regfile/waddr_in[0]
   chain_head   16     8.9   8.9  (11.0 in r1, 11.2 in r6)

Since the ECO stage pads every end that extraction puts under its margin,
the hold stage's margins were set to the 99th percentile plus a reserve of
4 ps: 10 ps for flops, 11 ps for macro inputs and 15 ps for the chain heads,
which take their worst. The ECO margin was raised from 10 to 11 ps, because
in r3 sign-off read 7.8 ps in shift mode at ``ring_in_data[4]``, 2.3 ps
under the 10.1 ps that the ECO stage read there. In r5 the shift repair read
the port budgets before it had wires, and they came out up to 10 ps easier
than the extracted layout's at the ports, so the ECO stage added 59
buffers. With the wires estimated first it added 27 (r6).

The buffers of each layout are given below by class of end, from
``scripts/hold_classes.tcl`` in shift mode at FF on the final layout.

=================== ======== ======== ======== ======== ======== ========
Class               Release  r1       r2       r3       r4       r6
=================== ======== ======== ======== ======== ======== ========
D of a flop         859      898      814      704      705      834
SI of a flop        156      35       74       42       57       62
Macro inputs        2,025    1,715    2,173    2,038    2,038    549
Chain heads         42       38       38       37       37       34
Other               13       11       5        5        5        15
Total               3,095    2,697    3,104    2,826    2,842    1,494
ECO stage           0        4        9        24       40       27
=================== ======== ======== ======== ======== ======== ========

In r6 the clock tree stage added 254 buffers at SS, the hold stage 1,115 in
func and 98 in shift mode, the global route stage none and the ECO stage 27
(8 cells resized, 70 nets routed again, no violation). The buffers are 3.2%
of the 46,603 placed cells, against 6.4% in run 016. Their power was not
measured. At the 0.79 mW of release 1.1 for 3,095 buffers they would draw
about 0.38 mW, an estimate.

5 Sign-off Slack
================

The sign-off slack of the layouts is compared below, in ps.

============================= ============== ======= ======= ======= ======= =======
Check                         Release layout r1      r2      r3      r4      r6
============================= ============== ======= ======= ======= ======= =======
Setup, SS                     +148.9         +70.8   +113.0  +113.9  +113.9  +108.6
Hold, SS                      +37.7          +26.6   +29.7   +27.1   +28.3   +28.4
Hold, func, FF                +11.7          +9.9    +9.4    +9.2    +10.2   +9.9
Hold, shift, FF               +7.9           +9.9    +8.0    +7.8    +9.8    +9.9
Hold, capture, FF             +8.1           +9.9    +9.4    +9.2    +10.2   +9.9
============================= ============== ======= ======= ======= ======= =======

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 390 s
   PASS  slack        54 of 54 items passed, 390 s
   figures: period_ns=1 setup_slack_ns=0.10863 hold_slack_ns=0.009924

The worst ends of r6 are ``u_packer.write_position[6]`` to
``u_packer.backlog_low`` for setup at SS and a dictionary entry's SI at FF
for hold, in every mode.

6 Not Run
=========

The whole sign-off, the own checks (OCC, reset, scan shift and capture
determinism simulations), the equivalence check, ``make check``,
``make views`` and ``make eco1`` were not run on these layouts. The power
of the hold buffers was not measured. The sessions of ``make views`` that
write each mode's constraints still hold both corners.
