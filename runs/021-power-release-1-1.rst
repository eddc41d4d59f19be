.. ===========================================================================
.. 021-power-release-1-1.rst
.. Workload power of release 1.1 by group and by unit
.. ===========================================================================

==============================
Run 021: Power of Release 1.1
==============================

1 Run
=====

Sign-off's power check ran alone on the ECO layout of release 1.1, from a
full checkout of commit 5d1dd2d whose ``make eco1`` had rebuilt that
layout. It simulated the bench's workload run on the final netlist,
extracted the TT parasitics and gave the same figure as run 019. OUT stands
for the run's own build folder.

.. code-block:: text

   signoff run signoff/scafell_tce_eco1.toml --only power -j 4 --out OUT/signoff/eco1
   PASS  power        5 of 5 items passed, 215 s
   figures: power_mw=86.406
   SIGNOFF PARTIAL scafell_tce_eco1 (not signed off): 1 passed

The workload lasted 15,705.7 ns (15,705 clk_trc cycles). It armed the
engine, triggered at 2,108 ns, stopped at 9,693 ns with a history of 128
cycles, and wrote 42 segments, with no change of keep ratio and no pause.
The breakdown then read the release 1.1 DEF with that folder's activity
file (100% of 203,268 pins), parasitics, port loads and macro views, in
about 4.5 min on 4 threads.

.. code-block:: text

   make power-breakdown BUILD=OUT POWER_SIGNOFF=OUT/signoff/eco1 POWER_OUT=OUT/power-1.1 \
       POWER_LAYOUT=<release 1.1>/build/scafell_tce/eco1/layout/results/asap7/scafell_tce/base/6_final.def
   power_breakdown: total 86.406 mW, of which 18.000 mW is the macro allowance
   power_breakdown: sign-off gives 86.406 mW, the difference is -0.0000 mW

Each instance takes the power that the timer gives it with sign-off's
activity, so the groups add up to sign-off's figure. The flops' clock pin
share comes from a second calculation in the same session, in which every
pin of every flop except its clock is held still at its own duty. The
internal power that a flop then keeps is that of its clock pin, and the
rest of its power is counted under registers. The switching power of the
clock nets, flops' clock pins included, stays with the tree buffers that
drive them. The clock network is every cell whose output carries one of the
four clocks once they are declared at their pins.

2 Power by Group
================

The power of the workload by group of cells is given below in mW, at TT.
Hold buffers are the cells named ``hold`` by the hold repair, repair
buffers those that the flow's repair adds (``rebuffer`` and ``load_slew``),
and port buffers those on the pins and the scan ports.

========================================= ====== ======== ========= ======= ====== ======
Group                                     Cells  Internal Switching Leakage Total  Share
========================================= ====== ======== ========= ======= ====== ======
fakeram_256x64, index table               1      2.690    0.000     0.129   2.819  3.3%
fakeregfile_128x64, capture rings         4      21.520   0.000     0.516   22.036 25.5%
fakeregfile_128x64, spill FIFO            4      19.370   0.072     0.516   19.957 23.1%
Macro allowance, 2 mW a macro             9                                 18.000 20.8%
Clock tree buffers                        442    1.701    3.054     0.023   4.778  5.5%
Clock gates                               48     0.087    0.010     0.004   0.101  0.1%
OCC and clock muxes                       26     0.021    0.015     0.000   0.036  0.0%
Flops' clock pins                                9.415                      9.415  10.9%
Registers                                 11,990 2.143    0.875     0.004   3.021  3.5%
Logic gates                               29,054 1.800    2.026     0.006   3.832  4.4%
Repair buffers                            2,443  0.166    1.267     0.002   1.434  1.7%
Port buffers                              614    0.071    0.113     0.000   0.185  0.2%
Tie cells                                 322    0.000    0.000     0.000   0.000  0.0%
Hold buffers                              3,095  0.530    0.262     0.000   0.792  0.9%
Fill, decap and tap                       47,360                            0      0.0%
Total                                                                       86.406
========================================= ====== ======== ========= ======= ====== ======

3 Power by Unit
===============

Each instance is given to the unit of its name. A cell with a flat name
(most gates, repair and hold buffers) goes to the unit that most of its
loads belong to, or, where it drives only pins, to that of its drivers.
The tree buffers form a row of their own. Logic holds the gates, repair and
port buffers, ties and the units' own clock gates and OCC cells. The table
gives mW at TT.

================== ====== ====== ========== ========= ===== ===== ======
Unit               Cells  Macros Clock pins Registers Logic Hold  Total
================== ====== ====== ========== ========= ===== ===== ======
clock tree         442                                4.778       4.778
u_trace_in         4,759         1.297      0.568     0.508 0.329 2.702
u_capture_ring_0   930    5.509  0.264      0.001     0.001 0.006 5.781
u_capture_ring_1   1,021  5.509  0.263      0.001     0.001 0.061 5.835
u_capture_ring_2   1,172  5.509  0.263      0.001     0.001 0.108 5.882
u_capture_ring_3   1,033  5.509  0.263      0.001     0.008 0.078 5.859
u_encoder_0        3,450         0.436      0.339     0.635 0.001 1.411
u_encoder_1        3,413         0.434      0.340     0.631 0.004 1.409
u_encoder_2        3,410         0.435      0.348     0.624 0.003 1.410
u_encoder_3        3,454         0.435      0.331     0.609 0.001 1.376
u_packer           15,303        3.575      0.913     1.997 0.002 6.487
u_decimator        48            0.010                            0.010
u_segment          271           0.115      0.009     0.001       0.125
u_index_table      337    2.819  0.089                0.007 0.008 2.923
u_spill_fifo       2,431  19.957 0.363      0.087     0.264 0.191 20.862
u_axi_writer       2,943         0.615      0.079     0.260       0.954
u_reg_ring         3,457         0.549      0.003     0.005       0.557
u_occ_trc          35                                 0.021       0.021
u_occ_noc          26                                 0.015       0.015
u_reset_sync_trc   10            0.005                            0.005
u_reset_sync_noc   10            0.003                            0.003
Other              88                                             0.000
Macro allowance    9      18.000                                  18.000
================== ====== ====== ========== ========= ===== ===== ======

The row Other holds the ring's reset synchronizer, the ring clock mux and
its scan clock gate, and 65 tie cells on output pins at the top level.

4 Reading
=========

The nine macros take 62.81 mW, 73% of the total. Their Liberty views charge
1.345 pJ on each edge of every clock pin whatever the enables, so each
capture ring draws 5.38 mW from its two clocks at 1 GHz and each FIFO macro
4.84 mW from one clock at 1 GHz and one at 800 MHz. The allowance of 2 mW a
macro is a further 18 mW. In this workload a capture ring writes in 2.7% of
the clk_trc time and reads in 0.8%, the index macro is enabled in 0.5%,
and the FIFO macros write in 49.3% and read in 42.8%. Almost all of the
macro power is therefore spent on edges that move no data.

Of the 23.59 mW left, the flops' clock pins take 9.42 mW (0.79 µW a flop)
and the tree that drives them 4.78 mW, against 3.02 mW for the flops' own
data. Logic gates, repair and port buffers take 5.45 mW and the hold
buffers 0.79 mW. Leakage is 1.20 mW, of which 1.16 mW is the macros'.
By unit, the packer is the largest consumer outside the macros (6.49 mW,
3.58 mW of it on clock pins), then the four encoders (5.61 mW together),
the trace input (2.70 mW) and the FIFO's own logic (0.91 mW).

The breakdown script also lists the register groups by clock pin power,
with their output toggle rate, the hold buffers by the pin at the end of
each chain, and an estimate of gating each macro clock pin with its port's
enable (34.20 mW). The block specification, section 14, uses them.

5 Checks
========

The total equals sign-off's power_mw to better than 0.0001 mW. The clock
network without the flops' clock pins reads 4.915 mW, against 4.903 mW in
sign-off's clock_power_mw, because sign-off counts only what carries a
clock in func mode and this network also holds the OCCs' scan paths.
With only the clock moving, 2 flops read above their full internal power,
by 9.2e-10 mW together, because some data pins of the kit's flops carry
negative internal energies.

The script was seen to fail on bad inputs, run directly with the inputs
above and one of them changed. With a SPEF path that does not exist it
stopped at once (``cannot read``), and so did the make target. With no
unit named as clock control (``CLOCK_CONTROL_UNITS=u_none``), it stopped on
``u_occ_noc.u_clock_or: OR2x6_ASAP7_75t_SL carries a clock and is no
buffer, inverter or clock gate``. With the flow's own parasitics
(``6_final.spef``) in place of sign-off's it gave 86.668 mW and failed on
the difference of +0.262 mW, nearly all of it switching power of the nets.
Each of these runs exited with status 1.

6 Not Checked
=============

The macros have typical views only, so their power and the allowance are
estimates. The activity comes from a simulation without cell delays, so
glitch power is left out, as in sign-off. The split into clock pin and data
power rests on holding the data pins still in the timer, not on a second
simulation. The release 1.0 layout was not broken down.
