.. ===========================================================================
.. 008-signoff-second.rst
.. Whole sign-off run on the layout of run 007
.. ===========================================================================

===============================
Run 008: Second Whole Sign-off
===============================

1 Run
=====

``signoff run signoff/scafell_tce.toml -j 8`` on the routed design of run
007 (dictionary depth 12, 52,559 placed cells). It took 842 s. The testbench
now builds, so the simulation checks ran for the first time on a layout:

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.765 synth_cells=42131
   die_area_um2=18260 core_area_um2=17070 cell_area_um2=8408.6 wire_length_um=3.2726e+05
   power_mw=86.583 period_ns=1 setup_slack_ns=-3.6975 hold_slack_ns=0.00894 timed_endpoints=75926
   exceptions=33 excepted_endpoints=17846 max_delays_ns=17.75
   SIGNOFF FAIL scafell_tce (not signed off): 22 passed; failed: mutants, rtl, structure,
   crossings, ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Passed
========

Bench, coverage, gate-level simulation, power, goals, equivalence, every
layout check, DRC (41 of 204 windows), LVS, electrical, clocks, SDC,
constraints and exceptions passed. The clock and timing figures of the run
are given in the next table.

=========================== ============ ============
Figure                      Value        Limit
=========================== ============ ============
Setup slack, func, SS       +133.3 ps    0
Hold slack, func, FF        +9.7 ps      0
Hold slack, shift, FF       +8.9 ps      0
Clock latency, worst        203.5 ps     350 ps
Clock skew                  27.6 ps      80 ps
Clock slew at TT            28.4 ps      60 ps
Port skew                   9.5 ps
Router and DRC violations   0            0
Utilization                 67.0%
Power                       86.6 mW
=========================== ============ ============

3 Failed
========

Each failing check is listed below with its figure.

============ ===================================================================
Check        Figure and cause
============ ===================================================================
ir           3.82% on VDD and 3.89% on VSS against 3%, both at the north
             capture ring macros (27.2 mV at ``u_capture_ring_2``). The supply
             reaches the four macros of that row, 2 mW each, through their M5
             straps, the M6 straps and the M7 to M9 mesh.
slack        Shift mode, every corner: -3.698 ns at SS from ``rst_noc_n`` to
             ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``. This is the
             constraint conflict of run 005, and the path itself takes about
             150 ps.
rtl          ``u_decimator.paused_q``: its next state differs from the RTL in
             one of 12,004 registers.
mutants      80% caught against 85% (24 of 30).
structure    65 constant outputs not listed under ``[[allow]]``.
crossings    250 crossings with no ``[[crossing]]`` entry.
record       ``runs/signoff.csv`` has no row, since the run was made without
             ``--record``.
============ ===================================================================

4 Open
======

Only ir belongs to the layout. A denser M7 mesh over the north macro row,
or more M9 supply pins there, is the next step, and its effect has not been
estimated. The shift setup miss needs a change of the reset bounds in the
constraints. The remaining failures concern the RTL, the testbench and the
sign-off configuration.
