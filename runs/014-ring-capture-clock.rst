.. ===========================================================================
.. 014-ring-capture-clock.rst
.. First layout with the ring domain clocked at E0 alone
.. ===========================================================================

==========================================
Run 014: Ring Domain at E0, First Layout
==========================================

1 Run
=====

Layout r2 was built with ``make gds BUILD=build/r2 THREADS=4`` from commit
9baf7c2 with the first form of ``tce_ring_scan_clock`` (DR-23) in the
working tree: a flop of its own on ``scan_clk``, set by E0, closed the
ring tree's clock gate until ``scan_en`` rose. The flow was that of run 012.
The whole sign-off then ran with ``signoff run signoff/scafell_tce.toml -D
build=build/r2 -j 6`` and took 23 min 44 s.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1243 s
           fail synth/test=test_modes: fails from seed1, seed2, seed3, ones: BENCH FAIL 4455.700 ns:
           TEST_CONTROL 0: NOC_STATUS 0000000400000008 after the capture window,
           0000000400000009 expected for 1 pulses of OCC B
   FAIL  mutants      1 of 2 items passed, 1420 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL scafell_tce (not signed off): 25 passed; failed: mutants, gatesim, exceptions, record

2 Diagnosis
===========

The testbench passed test_modes on the RTL and on the same netlist in the
simulator with the kit's cell models, but failed it in the sign-off's
gate-level bench on the synthesized and the final netlist. A probe in a
rebuild of that bench showed that no OCC pulse was issued: OCC A's trigger
flop and the new flop had the same input net (``scan_mode & ~scan_en``),
synthesis built it once, and in that simulation the net kept the value 0
while ``scan_mode`` was 1 and ``scan_en`` 0. Neither flop was ever set. The
two flops are equal by construction, so the ring gate now closes on OCC A's
trigger flop itself, which the OCC exports as ``capture_started``
(commit 10eb499). The gate-level bench then passed 24 of 24 on layout r4.

The exception check failed because ``constraints/func.sdc`` and
``common.sdc`` were edited while the run read them, and passed in run 015.
The record check compares with run 012 and fails on any new layout until
the record is written again. The three new surviving mutants sit in the
ring gate's enable: the bench never counted the ring domain's edges in a
capture window, so it got a check for that.

3 Results
=========

=========================== ================= =================
Figure                      Run 012           Run 014
=========================== ================= =================
Setup, worst, SS            +160.0 ps         +128.8 ps
Hold, worst, FF             +10.0 ps          +8.7 ps
Hold buffers                5,254             5,027
Placed cells                50,324            49,776
Cell area                   8,258.9 µm²       8,229.8 µm²
IR drop, worst rail         1.33%             1.67%
=========================== ================= =================

4 Not Checked
=============

The capture determinism simulation did not yet exist, and the own checks
were not run on this layout.
