.. ===========================================================================
.. 012-signoff-chain-order.rst
.. Recorded whole sign-off with the chains ordered by clock leaf
.. ===========================================================================

=========================================
Run 012: Recorded Sign-off, Chain Order
=========================================

1 Run
=====

``make gds THREADS=8`` on commit 0a198ca with the changes of run 010 and the
chain order step of run 011 in the working tree, then ``signoff run
signoff/scafell_tce.toml -j 8 --record``, which took 16 minutes and wrote
``runs/signoff.csv`` again. Synthesis was not repeated, because its inputs
were those of run 010. The layout repeated the trial of run 011 exactly
(11,727 flops moved, 4,592 and 103 hold buffers).

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.765 synth_cells=41173
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8258.9 wire_length_um=3.3065e+05
   power_mw=86.436 period_ns=1 setup_slack_ns=0.15999 hold_slack_ns=0.009996 timed_endpoints=75926
   exceptions=33 excepted_endpoints=12244 max_delays_ns=17.75
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Results
=========

Every check passed again. Global routing had no overflow, and detailed
routing closed with no violation. The figures are compared with run 010
below.

=========================== ================= ================= =========
Figure                      Run 010           Run 012           Limit
=========================== ================= ================= =========
IR drop, VDD                1.40% (9.83 mV)   1.27% (8.91 mV)   3%
IR drop, VSS                1.38% (9.66 mV)   1.33% (9.28 mV)   3%
Setup, func and capture, SS +161.7 ps         +160.0 ps         0
Setup, shift, SS            +558.3 ps         +552.1 ps         0
Hold, func and capture, FF  +12.5 ps          +13.1 ps          0
Hold, shift, FF             +12.2 ps          +10.0 ps          0
``rst_noc_n`` to AXI, shift +5.19 ns          +5.19 ns          0
``rst_noc_n`` to AXI, capt. +0.38 ns          +0.38 ns          0
Clock latency, worst        204.1 ps          204.0 ps          350 ps
Clock skew                  29.0 ps           28.7 ps           80 ps
Clock slew at TT            34.2 ps           32.9 ps           60 ps
Placed cells                51,924            50,324
Cell area                   8,377.3 µm²       8,258.9 µm²
Utilization                 66.8%             66.1%
Signal wire length          329,262 µm        330,654 µm
Power                       86.5 mW           86.4 mW
=========================== ================= ================= =========

``make clock-tree-all`` on the routed DEF and its SPEF passed in every
corner and mode. The figures are given in ps below.

======= ======= ================ ================ ================ ===========
Corner  Mode    trc ins. / skew  noc ins. / skew  ring ins. / skew Ring root
======= ======= ================ ================ ================ ===========
SS      func    221.5 / 32.3     147.4 / 16.4     139.8 / 6.2      clk_ring
SS      shift   232.5 / 32.3     222.7 / 16.4     203.4 / 6.2      scan_clk
SS      capture 221.5 / 32.3     147.4 / 16.4     203.4 / 6.2      scan_clk
FF      func    144.1 / 29.4     96.1 / 15.3      86.1 / 6.4       clk_ring
FF      shift   149.0 / 29.4     143.8 / 15.3     124.6 / 6.4      scan_clk
FF      capture 144.1 / 29.4     96.1 / 15.3      124.6 / 6.4      scan_clk
======= ======= ================ ================ ================ ===========

``make scan-shift`` on the final netlist passed all 16 chains. ``make
views`` wrote the ten hand-off files from this layout. The slow view gives
``axi_awvalid`` a clock-to-output of 322 ps and the fast view 174 ps. The
pictures in this folder are of this layout, drawn by ``make pictures``.

3 Not Checked
=============

The OCC and four-state simulations on this netlist were not run here. Power
and IR drop rest on the macros' typical Liberty and the specification's
2 mW per macro, so they are estimates. Drc ran on 41 of the 204 windows that
sign-off draws.
