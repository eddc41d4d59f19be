.. ===========================================================================
.. 016-signoff-release-layout.rst
.. Recorded whole sign-off of the release layout
.. ===========================================================================

==========================================
Run 016: Recorded Sign-off, Release Layout
==========================================

1 Run
=====

Layout r5 was built with ``make gds BUILD=build/r5 THREADS=4`` with the
flow of commits 40e6a70 and 2dc0a41. Against run 015 it reads each mode's
constraints in its own mode in the clock tree stage, repairs hold after
global routing to its own margin of 11 ps, and gives the ECO stage each
mode's constraints written in a session of that mode alone. The whole
sign-off ran twice on it: first without ``--record`` (15 min 41 s), which
failed only the record check against run 012's figures, and then, with the
bench's check of the ring domain's capture edges, as ``signoff run
signoff/scafell_tce.toml -D build=build/r5 -j 8 --record``, which wrote
``runs/signoff.csv``. It took 16 min 43 s.

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.765 synth_cells=41277
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8074.5 wire_length_um=3.3024e+05
   power_mw=86.461 period_ns=1 setup_slack_ns=0.14888 hold_slack_ns=0.007908 timed_endpoints=75928
   exceptions=33 excepted_endpoints=12244 max_delays_ns=17.75
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Results
=========

The hold buffers by stage and the figures against run 015 are given below.

=========================== ================= =================
Figure                      Run 015 (r4)      Run 016 (r5)
=========================== ================= =================
Hold buffers, clock tree    2,435 + 132       2,435 + 142
Hold buffers, global route  586               518
Hold buffers, ECO           1                 0
Hold buffers, total         3,154             3,095
Placed cells                48,080            48,022
Cell area                   8,080.4 µm²       8,074.5 µm²
Power                       86.5 mW           86.5 mW
Setup, func and capture, SS +127.5 ps         +148.9 ps
Setup, shift, SS            +525.0 ps         +491.0 ps
Setup, func and capture, FF +410.3 ps         +411.7 ps
Hold, func, SS and FF       +37.7, +11.5 ps   +37.7, +11.7 ps
Hold, shift, SS and FF      +37.7, +8.0 ps    +37.7, +7.9 ps
Hold, capture, SS and FF    +37.7, +11.5 ps   +37.7, +8.1 ps
IR drop, VDD and VSS        1.73%, \-         1.73%, 1.56%
Clock latency, worst        196.9 ps          196.8 ps
Clock skew                  28.0 ps           28.1 ps
=========================== ================= =================

Against run 012 the layout has 2,159 fewer hold buffers (3,095 against
5,254, 6.4% of the placed cells against 10.4%), 2,302 fewer placed cells
and 184 µm² less cell area, at the same power. Setup at SS fell from +160.0
to +148.9 ps with the netlist of the new RTL, and hold at FF from +10.0 to
+7.9 ps. IR drop rose from 1.33% to 1.73%: the worst point is the read
clock buffer of capture ring 1 (``macro_clock_29040_rclk_buffer``), which
the legalizer placed at x 17.3 µm, west of ring 0. The clock tree stage
aims each macro clock buffer just west of its macro's pin channel, and for
rings 1 to 3 and the second FIFO column that spot lies inside the
neighbouring macro. The legalizer moved the buffers of rings 1 and 2 to
x 17.3 µm, those of ring 3 to x 73.1 µm, east of the row, and those of the
second FIFO column beside the first. Six buffers stand together at the
row's west end, where they draw their current from the same straps.

The worst ends at FF are ``axi_awready`` to ``u_axi_writer.awvalid_q/D`` in
shift (+7.9 ps), which the global route stage does not time because it
repairs func alone, and ``ring_in_data[5]`` to ``u_reg_ring.in_data_q[5]/D``
in capture (+8.1 ps). The ECO stage read both at +8.7 and +8.9 ps, above its
5 ps margin, and changed nothing.

The own checks ran on the same layout and passed, as shown below.

================================ ===================================== ==========
Check                            Result                                Limit
================================ ===================================== ==========
Insertion, worst (trc, shift)    234.9 ps at SS                        350 ps
Skew, worst (trc)                32.8 ps at SS                         80 ps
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

``make views BUILD=build/r5`` wrote the eleven hand-off files and read them
back in fresh sessions: every mode at both corners saw the four clocks and
no unconstrained endpoint, and the Liberty views, the LEF and the GDS read.
The pictures in this folder are of this layout.

3 Not Checked
=============

The design rule check read 41 of the 204 windows of the die. Power and IR
drop rest on the macros' typical Liberty and the specification's 2 mW per
macro, so they are estimates. The misplaced macro clock buffers were not
moved, since skew and IR drop are inside their limits; the clock tree stage
still aims them at a spot that a neighbouring macro covers.
