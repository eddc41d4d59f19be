.. ===========================================================================
.. 015-hold-margins.rst
.. Hold margins by class of end, and the post-route ECO stage
.. ===========================================================================

======================================
Run 015: Hold Margins by Class, ECO
======================================

1 Run
=====

Run 012 carried 5,254 hold buffers, 9% of its placed cells, with every end
padded to 15 ps above the 8 ps hold uncertainty on placement estimates.
``scripts/hold_classes.tcl`` timed every hold end of run 012's layout by
class, once on the clock tree stage's database with the placement estimate
and once on the final layout with the sign-off SPEF, and joined the two end
by end. Its extracted figures equal sign-off's in every mode. The class
table and the margins derived from it are in the specification, section
12.5.

.. code-block:: text

   class      ends    p99   max   (estimate minus extracted, ends within 30 ps, func FF, ps)
   scan_in    8,627   2.6   6.1
   data         674   5.0   7.3
   macro        525   6.2   9.4
   chain head    16         14.0  (shift FF)

The same measurement charged each buffer to the end with the least slack
that it serves. In the flow's own view, 2,341 of the 4,592 buffers of the
clock tree stage served ring registers on hold checks from ``clk_ring`` to
``scan_clk``. These existed only because the flow left ``scan_mode`` free
in func mode (``LAYOUT_FREE_SCAN_MODE``), so that the ring mux passed both
clocks. The router's timer passes a clock gate held open by case analysis,
so the flow now holds ``scan_mode`` low as sign-off does.

Layout r4 (``make gds BUILD=build/r4 THREADS=6``, commit 10eb499 with the
flow changes of commits e006c76 and 166dacb in the working tree) used the
derived margins: 12 ps for flops, 15 ps for macro inputs and 20 ps for the
chain heads, the last two as hold uncertainty on their clock pins in the
flow alone, and ran the new ECO stage after routing at a 5 ps margin. The
whole sign-off took 17 min 26 s.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 8080.4, recorded as 8258.9 (within 165)
           fail setup_slack_ns: 0.12754, recorded as 0.15999 (within 0.02)
   SIGNOFF FAIL scafell_tce (not signed off): 27 passed; failed: mutants, record

2 Results
=========

Every check of the layout passed, and the gate-level bench passed 24 of
24. The record check compares with run 012, and the mutant bar waits for
the bench's check of the ring domain's capture edges (run 016). The figures
are compared with run 012 below.

=========================== ================= =================
Figure                      Run 012           Run 015 (r4)
=========================== ================= =================
Hold buffers, clock tree    4,592 + 103       2,435 + 132
Hold buffers, global route  559               586
Hold buffers, ECO           none              1
Hold buffers, total         5,254             3,154
Placed cells                50,324            48,080
Cell area                   8,258.9 µm²       8,080.4 µm²
Utilization                 66.1%             65.1%
Power                       86.4 mW           86.5 mW
Setup, func and capture, SS +160.0 ps         +127.5 ps
Setup, shift, SS            +552.0 ps         +525.0 ps
Setup, func and capture, FF +424.6 ps         +410.3 ps
Hold, func and capture, SS  +36.0 ps          +37.7 ps
Hold, func and capture, FF  +13.1 ps          +11.5 ps
Hold, shift, SS             +35.5 ps          +37.7 ps
Hold, shift, FF             +10.0 ps          +8.0 ps
IR drop, worst rail         1.33%             1.73%
Clock latency, worst        204.0 ps          196.9 ps
Clock skew                  28.7 ps           28.0 ps
=========================== ================= =================

The worst setup path at SS is now ``u_packer.write_position[2]`` to
``u_packer.backlog_high``, in the packer's offset loop. Run 014, with the
flow of run 012 and the new RTL, read +128.8 ps too, so the loss follows
the netlist of the new RTL and not the margins.

The ECO stage found one end under its margin, ``u_reg_ring.in_valid_q/D``
at -3.9 ps in capture, and padded it with one buffer. Timed in capture
alone, that end has +105.5 ps: the ECO had read all three modes' constraints
into one session, where the ring port budgets found a trc register as
their reference. The global route stage's 586 buffers included 73 on nine
ring input ports for the same kind of cause in the clock tree stage. Both
are mended in run 016.

The ECO stage was also tried on a copy of run 012's routed layout with
``ECO_HOLD_MARGIN=15``, to see it work on ends that routing had left under
its margin. It added 12 buffers, resized 78 cells and routed 180 nets
again, and the router ended with no violation. Its own extracted hold at FF
rose from +12.9 to +15.1 ps in func and capture and from +8.9 to +15.1 ps in
shift, and ``signoff run --only slack`` on the result passed with a worst
hold of +13.5 ps, at a register file data pin in ``u_spill_fifo`` that the
ECO's timer put at +15.1 ps. Without the router's option for missed ends
only, the same margin cost 689 buffers and 1,979 resized cells.

3 Not Checked
=============

The own checks were not run on this layout, apart from the capture
determinism simulation of its final netlist (256 passed, 0 failed).
