.. ===========================================================================
.. 006-shift-repair.rst
.. Shift mode hold repair and scan port buffers
.. ===========================================================================

=====================================
Run 006: Shift Mode Repair
=====================================

1 Run
=====

``make gds THREADS=8`` with the two fixes of run 005, then
``signoff run signoff/scafell_tce.toml --only slack,electrical,clocks --out
build/signoff/timing -j 8``. The RTL had meanwhile moved to a dictionary depth
of 12, so the run began at synthesis, and the design grew from 48,624 to
53,446 placed cells.

The clock tree hook now reads the shift constraints as a second mode after
the func repair, and repairs hold there with the same 15 ps margin. The scan
port buffers are marked untouchable when the chains are stitched, and freed
for the shift repair alone.

2 Result
========

The shift repair found 1,057 ends under the margin and added 1,182 hold
buffers (0.9% of area). Sign-off's hold and port buffer items passed in every
mode. Run 007 showed that the new scene had no wire parasitics when it was
repaired, so this repair padded more than it needed. Two failures were left:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 290 s
         fail slew/func/SS: 27 pins over; worst u_trace_in.sample_data_q[34]$_DFF_P_/SE
         0.3425 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed, 291 s
         fail output_setup/shift/SS: -3.6908 ns (at least 0), rst_noc_n to axi_awvalid

Global routing ended one M6 edge a track over the reserve, beside a FIFO
macro, and detailed routing closed with no violation.

3 Diagnosis
===========

All 27 slew misses hang on one branch of the scan_en tree (``rebuffer1573``
and the two buffers it drives), at the same value in every mode. scan_en is
held by case analysis in every mode, so no repair of the flow looks at the
slew of its tree. The shift setup miss is the constraint conflict of run 005.

4 Fix
=====

In the shift mode of the clock tree hook, scan_en is freed for one
``repair_design`` with 20% margins on slew and load, before the shift hold
repair. Global routing keeps 15% of M6 back in place of 25%
(``flow/pre_global_route.tcl``), because M6 was the only layer over the
reserve in every run and detailed routing closed those places each time.

5 Figures
=========

The table gives the flow's slack after routing (extracted, func mode) for
this run and for run 004, whose RTL had a dictionary depth of 8.

================== ============ ============
Figure             Run 004      Run 006
================== ============ ============
clk_trc WNS (ps)   +118.7       +118.8
clk_noc WNS (ps)   +301.0       +149.2
Hold WNS, FF (ps)  +11.8        +14.1
Cells              48,624       53,446
Cell area (µm²)    7,699.8      8,481.7
Utilization        66.7%        67.5%
================== ============ ============
