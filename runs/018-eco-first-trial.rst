.. ===========================================================================
.. 018-eco-first-trial.rst
.. First sign-off of the release 1.1 ECO layout
.. ===========================================================================

=================================
Run 018: First Trial of the ECO
=================================

1 Run
=====

The first ECO layout (commit 6bb1acd with the ECO stage of the working
tree) was judged by a whole sign-off run of ``signoff/scafell_tce_eco1.toml``
without the release 1.1 testbench, which was not yet written. The patch
then held scan_mode at 0 as well as scan_en while it matched nets.

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  equiv        5 of 6 items passed
           fail registers: 4 of 12007 registers' next states differ from the synthesised
           netlist: u_reg_ring.access_data_q[0], u_reg_ring.access_data_q[1],
           u_trace_in.decimated, u_trace_in.pause_written
   FAIL  goals        5 of 8 items passed
           fail nets_rerouted: 122 (at most 120)
   SIGNOFF FAIL scafell_tce_eco1 (not signed off): 19 passed; failed: bench, coverage,
   mutants, gatesim, equiv, rtl, frozen, power, ir, goals, record

Every layout, timing and deck check passed. The bench and the checks that
run it (coverage, mutants, gatesim, power, ir) failed at start-up on
``ID reads 5443453100000c02``, because the release 1.0 testbench expects
revision 1.

2 Diagnosis and Fixes
=====================

Equivalence. The patch cut the copied cones at routed nets whose values
matched the new netlist's in simulation with scan_mode held at 0. Some of
them were reset nets that equal the new ones only in functional mode, and
the equivalence check holds scan_en alone, so four registers differed.
With scan_mode free, the decimated and pause_written cones passed, but
access_data_q[1:0] still differed on a case that no random value set
reached. Every cut is now proved by SAT on the two cones before it is used:
of 30 cuts one failed the proof and the copy went one gate further down.
equiv, rtl and frozen then passed (``--only``, 2 min 9 s).

Fill. Sign-off does not count fill cells among the cells of the release,
so the ``FILLER_*`` entry matched nothing and was taken out of ``except``.

Nets rerouted. The goal of at most 120 was set from the plan before this
run: 95 nets to route, and a quarter more. Sign-off counts every net whose
pins or wires changed, the 16 nets of the swept gates and the release nets
that the router moved to make way. The router's first pass left 21
violations at the pins of the new cells and moved 12 untouched nets to
clear them. Two sites of padding around each new cell left it 6 to move,
and the two new registers now share one chain hop, one clock leaf and one
scan enable net. The count fell from 126 to 117, counted from the DEFs as
sign-off counts it. The goal was not changed.

3 Figures
=========

=================== =============== ================
Figure              Run 018         Run 019
=================== =============== ================
Gates copied        25              26
Registers added     2               2
Gates swept         16              16
Cells moved         0               0
Cells resized       0               0
Nets rerouted       122             117
Registers differing 4               0
=================== =============== ================
