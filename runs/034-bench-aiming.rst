.. ===========================================================================
.. 034-bench-aiming.rst
.. Testbench aiming at the 1.1 GHz grade's clocks
.. ===========================================================================

=================================================
Run 034: Testbench Aiming at the 1.1 GHz Grade
=================================================

1 Failure
=========

At the 1.1 GHz grade (clk_trc 0.909 ns, clk_noc 1.136 ns) the register_ring
run failed on the release 3.0 RTL, and coverage, mutants and both netlist
runs stopped on it (run 032). The whole sign-off of the release 3.0 layout
at that grade was repeated on this machine with the release 3.0 testbench
and read the same way, with every other check passed:

.. code-block:: text

   OPEN  bench        17 of 18 items passed, 798 s
           fail run/test=register_ring,noc_period_ns=1.136: BENCH FAIL 93205.700 ns:
           STATUS 0000000000020062 in ARMED after an accepted arm with the pin in its
           cycle: Trigger pin seen 0, expected 1 (interface specification 3.3), after:
           90935.700 ns: no ring cycle sends the frame at the calibrated cl...
   SIGNOFF OPEN scafell_tce_1100 (not signed off): 25 passed; open: bench, coverage,
           mutants, gatesim

2 Cause
=======

The testbench measured the latency from an arm frame to ARMED, or from a
command to its action, on a calibrating frame, recorded the phases of
clk_trc and clk_noc at the time the frame's byte 10 was driven, and sent
every aimed frame in a ring cycle within 200 that met those phases within
1 ps. At 0.909 ns the clk_trc phase of a ring edge moves by 1 ps a ring
cycle and only comes back after 909 cycles, so no ring cycle came nearer
than 0.178 ns, and the frame went out at another phase. The synchronizers
between clk_ring, clk_trc and clk_noc then took it a cycle earlier or later,
and the pin pulse missed the arm's cycle by one. The clocks themselves were
also not exact: each was made from two half periods rounded to the 1 ps
step, so 0.909 ns ran as 0.910 ns.

A two-stage synchronizer in a simulation without delays takes a change at
the first destination edge after the source edge, so its latency depends
only on the order of the source and destination edges, not on their exact
phases. That is the basis of the fix.

3 Fix
=====

The release 3.1 testbench makes each clock from whole-ps high and low
times, so every period is exact, and prints and checks the period between
rising edges of every clock. An aimed frame is sent in a ring cycle in which
the clk_trc edges fall in the same order among the clk_ring edges around the
ring edge that takes byte 10, and for an arm also among the clk_noc edges up
to ARMED, as in its calibrating frame, with no two edges closer than 2 ps.
The search covers 1,000 ring cycles, more than the 909 after which every
phase recurs at 0.909 ns. A frame that cannot be aimed fails the run, and
the cycle of each aimed trigger command and each aimed ARMED is checked at
the ports. clk_noc now starts at 0.274 ns instead of 0.3 ns, because at 0.3
ns its edges met clk_trc's exactly at nine pairs of the sweep, where no edge
order can be kept. Verification plan section 10.1 derives the method, and
section 10.2 lists every changed check.

4 Results
=========

The period sweep (``scripts/bench_periods.sh``, 16 pairs, seeds 1 to 3, on
the release 3.0 RTL in Verilator) gave the results below. The cells that
failed with the release 3.0 testbench are shown, in seeds passed out of 3.
Every other cell passed all three seeds with both testbenches. The release
3.0 figures are those of verification plan section 9.

================ ========= ========= =========== ========== =========
Run              Testbench 0.909/1.0 0.909/1.136 0.909/1.25 0.909/2.5
================ ========= ========= =========== ========== =========
capture_history  3.0       0         0           3          0
capture_history  3.1       3         3           3          3
register_ring    3.0       3         0           0          1
register_ring    3.1       3         3           3          3
================ ========= ========= =========== ========== =========

=============================== ================= =================
Figure                          Release 3.0 bench Release 3.1 bench
=============================== ================= =================
Period sweep                    559 of 576        576 of 576
Sign-off bench at 1.1 GHz       17 of 18 items    18 of 18 items
Coverage and mutants at 1.1 GHz stopped on the    997 of 997 lines,
                                failing run       477 of 477
                                                  branches, 28 of 30
                                                  and 18 of 20
=============================== ================= =================

The whole sign-off at 1.1 GHz with the release 3.1 testbench (before the
changes from its review) then passed every check except gatesim, whose two
register_ring rows in ``signoff/pending`` no longer failed:

.. code-block:: text

   FAIL  gatesim      24 of 26 items passed, 1221 s
           fail pending/synth/test=register_ring,noc_period_ns=1.136: nothing fails
           under the pending row ...: remove the row

The rows were removed, and ``signoff/pending`` holds none. Run 035 gives
the sign-off of the release commit.

5 Not Checked
=============

The sweep was not run again with the release 3.0 testbench on this
machine. The seeds vary only the data, so each pair of the sweep tests the
aiming at one clock relation. The arm of register_ring and the sampling
cycle of a STATUS read are not visible at the ports, and are checked through
the trigger command's order and offset.
