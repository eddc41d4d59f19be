.. ===========================================================================
.. 030-first-layout-1-1-ghz.rst
.. First layout at the 1.1 GHz grade's constraints
.. ===========================================================================

===============================================
Run 030: First Layout at the 1.1 GHz Grade
===============================================

1 Run
=====

``make gds BUILD=build/g1 THREADS=8 GRADE=1100`` built the layout from
commit 66ec91b with the grade variable of the constraints and the sign-off
configurations of the working tree, which were committed unchanged as
dc00936. The flow was that of release 2.0 otherwise: no clock slots, and
the repairs after the tree and global routing at a setup margin of 0. The
build took 1 min 45 s from synthesis. ``signoff run --only
slack,electrical,clocks`` then ran on it with both configurations, each
with its own ``--out``, in about 17 minutes, and
``scripts/setup_classes.tcl`` timed the placed database (ideal clocks) and
the final one (the flow's SPEF) at the grade.

2 Placement and final layout
============================

Synthesis at the grade's constraints reported -91.2 ps against its own
estimate, where the release 2.0 synthesis at 1000 ps reported -103.1 ps.
The worst ends of each class at placement and on the final layout are
given below, in ps at SS in func mode at 909 / 1136 ps.

================= ============ ============ ==================
Class             Placement    Final        Release 2.0 final
                  (ideal)      (flow SPEF)  (run 029)
================= ============ ============ ==================
E1 delta          +116.1       +101.4       -26.3
E1 dictionary     +125.5       +90.0        -21.5
P1 offset loop    +142.1       +124.7       +0.5
P5 write loop     +94.7        +81.9        +9.1
Timestamps        +132.5       above +150   +39.0
Other             +46.1        +75.7        +9.4
================= ============ ============ ==================

At placement the worst end is a capture ring's read pointer, and on the
final layout the FIFO's write pointer synchronizer into the fill count,
``u_spill_fifo.u_trc_sync.sync_q[11]`` to ``u_spill_fifo.fill_q[7]``.
Neither E1 class fails. The repairs after the tree and after global routing
found no setup end under their zero margin (``RSZ-0098`` in both logs), so
the gain comes from synthesis at 909 ps alone.

3 Sign-off
==========

Both grades passed slack, electrical and clocks on this layout.

.. code-block:: text

   scafell_tce_1100: PASS electrical 19 of 19, slack 54 of 54, clocks 27 of 27
   figures: period_ns=0.909 setup_slack_ns=0.079206 hold_slack_ns=0.010101
   scafell_tce:      PASS electrical 19 of 19, slack 54 of 54, clocks 27 of 27
   figures: period_ns=1 setup_slack_ns=0.17021 hold_slack_ns=0.010101

Sign-off read a skew of 36.0 ps, a latency of 202.9 ps and a clock slew of
33.5 ps at TT. The macro clock gates stood where release 2.0 had them,
3.1 to 6.3 µm from the pins of the south macros and the index table and
33.7 to 36.7 µm from those of the north macros.

4 Not run
=========

The whole sign-off, power, the own checks and the floorplan check were not
run on this layout. It has no clock slots, and run 031 takes it on.
