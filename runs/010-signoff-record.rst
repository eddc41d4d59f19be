.. ===========================================================================
.. 010-signoff-record.rst
.. Whole sign-off run with the frozen outline, recorded
.. ===========================================================================

==================================
Run 010: Recorded Whole Sign-off
==================================

1 Run
=====

``make gds THREADS=8`` from synthesis on commit d7bc62b, with the grid and
constraint changes of run 009, the outline frozen in ``flow/config.mk``, the
scan enable hook and the configuration's include of ``signoff/logic.toml``
in the working tree. Then ``signoff run signoff/scafell_tce.toml -j 8
--record``, which took 17 minutes and wrote ``runs/signoff.csv``.

The frozen outline gave the same floorplan as before, 395 rows in a core of
160.056 x 106.650 µm. The RTL of that commit builds the reset
synchronizer's test bypass from kit cells, and synthesis gave 41,173 cells
against 42,131 in run 008.

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.765 synth_cells=41173
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8377.3 wire_length_um=3.2926e+05
   power_mw=86.511 period_ns=1 setup_slack_ns=0.16169 hold_slack_ns=0.01224 timed_endpoints=75926
   exceptions=33 excepted_endpoints=12244 max_delays_ns=17.75
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Results
=========

Every check passed. Global routing left one M6 gcell edge a track over the
reserve beside the south FIFO column (x 137, y 8), as in runs 006 and 007,
and detailed routing closed with no violation. The sign-off figures are
given in the next table.

=========================== ================= ================= =========
Figure                      Run 008           Run 010           Limit
=========================== ================= ================= =========
IR drop, VDD                3.82%             1.40% (9.83 mV)   3%
IR drop, VSS                3.89%             1.38% (9.66 mV)   3%
Setup, func, SS             +133.3 ps         +161.7 ps         0
Setup, shift, SS            -3.698 ns         +0.558 ns         0
Setup, capture, SS          +133.3 ps         +161.7 ps         0
Hold, func, FF              +9.7 ps           +12.5 ps          0
Hold, shift, FF             +8.9 ps           +12.2 ps          0
Clock latency, worst        203.5 ps          204.1 ps          350 ps
Clock skew                  27.6 ps           29.0 ps           80 ps
Clock slew at TT            28.4 ps           34.2 ps           60 ps
Placed cells                52,559            51,924
Cell area                   8,408.6 µm²       8,377.3 µm²
Utilization                 67.0%             66.8%
Power                       86.6 mW           86.5 mW
Mutants caught              80%               90%               85%
=========================== ================= ================= =========

The worst drop is at the macro clock buffers beside the north edge, no
longer over the macros. The reset paths from ``rst_noc_n`` to the AXI valid
outputs hold +5.19 ns in shift and +0.38 ns in capture at SS.

The clock trees were measured again with ``make clock-tree-all`` on the
routed DEF and its SPEF. Insertion and skew are given in ps below. The ring
figures of func mode are now the clocked arrivals alone.

======= ======= ================ ================ ================ ===========
Corner  Mode    trc ins. / skew  noc ins. / skew  ring ins. / skew Ring root
======= ======= ================ ================ ================ ===========
SS      func    220.9 / 32.2     147.7 / 16.9     138.8 / 5.6      clk_ring
SS      shift   231.8 / 32.2     222.7 / 16.9     201.7 / 5.6      scan_clk
SS      capture 220.9 / 32.2     147.7 / 16.9     201.7 / 5.6      scan_clk
FF      func    143.6 / 29.9     96.5 / 15.9      85.4 / 6.2       clk_ring
FF      shift   148.5 / 29.9     144.3 / 15.9     123.5 / 6.2      scan_clk
FF      capture 143.6 / 29.9     96.5 / 15.9      123.5 / 6.2      scan_clk
======= ======= ================ ================ ================ ===========

3 Clock Tree Script
===================

In func mode the script frees ``scan_mode`` so that the OCC gates pass an
edge, and it read each sink's arrival from the pin property, which also
counts data arrivals. The freed port reached the ring tree through the
select of the ring clock mux, and the ring domain read that arrival
(307.9 ps at SS on the layout of run 007) in place of its clock arrival. The
script now takes only the clock paths of the domain's clock at each sink
and at the root. On the same layout the ring domain reads 142.5 ps, and the
trc and noc figures are unchanged. On the placed DEF, which has no tree,
the script failed every domain on insertion and skew.

4 Views
=======

``make views`` wrote the abstract (164.42 x 111.059 µm, 687 pins), the
netlist, the SPEF of each corner, the Liberty view of each corner and the
constraints of the three modes to ``build/scafell_tce/views``. The slow view
gives ``axi_awvalid`` a clock-to-output of 321 ps and the fast view 173 ps.
The timing model leaves out exceptions with ``-through`` or ``-to``, which
the tool warns may make it too tight. The target failed as it should when
asked for a view that was not written.

5 Not Checked
=============

``make scan-shift`` on the final netlist passed all 16 chains. The OCC
simulation on this netlist was not run here.
Power and IR drop rest on the macros' typical Liberty and the
specification's 2 mW per macro, so they are estimates. Drc ran on 41 of the
204 windows that sign-off draws.
