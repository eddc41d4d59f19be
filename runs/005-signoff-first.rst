.. ===========================================================================
.. 005-signoff-first.rst
.. First whole sign-off run on the routed design
.. ===========================================================================

==============================
Run 005: First Whole Sign-off
==============================

1 Run
=====

``signoff run signoff/scafell_tce.toml -j 8`` on the routed design of run
004 (``6_final.def``, ``6_final.gds`` and the synthesized netlist). It took
828 s. The verdict and the figures were:

.. code-block:: text

   figures: synth_cells=39264 die_area_um2=17239 core_area_um2=16066 cell_area_um2=7699.8
   wire_length_um=2.986e+05 period_ns=1 setup_slack_ns=-3.5196 hold_slack_ns=-0.055592
   timed_endpoints=69578 exceptions=33 excepted_endpoints=17720 max_delays_ns=17.75
   SIGNOFF FAIL scafell_tce (not signed off): 17 passed; failed: bench, coverage, mutants,
   gatesim, structure, crossings, power, ir, slack, electrical, goals, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

2 Passed
========

The layout checks passed: placement, macros (with the register file LEF of
run 004), grid, routing (no router violation), DRC (no judged marker, on 36
of 176 windows), LVS, parasitics, corners, clocks, SDC, constraints and
exceptions. Equivalence passed with scan_en at 0. The clock figures that the
check reports are given in the next table.

======================== ========== ==========
Figure                   Value      Limit
======================== ========== ==========
Clock latency, worst     198.3 ps   350 ps
Clock skew               24.2 ps    80 ps
Clock slew at TT         34.0 ps    60 ps
Port skew                14.9 ps
Utilization              66.7%
======================== ========== ==========

3 Failed
========

Each failing check is listed below with its figure and owner.

============ ===================================================================
Check        Figure and cause
============ ===================================================================
bench        The testbench does not build in Verilator (``tb/scafell_tce_tb.sv``
             line 235, reference to ``tce_test`` before its declaration).
             coverage, mutants, gatesim, power, ir and goals fail from the same
             cause and were not judged on this layout.
structure    65 constant outputs not listed under ``[[allow]]``, among them
             ``axi_awaddr[0]`` to ``axi_awaddr[4]``. This is a matter of the
             RTL and the configuration.
crossings    250 crossings with no ``[[crossing]]`` entry, among them chain
             ends on scan_out from clk_trc and clk_noc registers. Drafts are in
             ``crossings/unlisted.toml`` of the run.
slack        Shift mode only, at every corner. Setup: -3.520 ns at SS from
             ``rst_noc_n`` to ``axi_awvalid``, ``axi_wvalid`` and
             ``axi_bready``. Hold: -55.6 ps at SS from ``scan_in[13]`` to the
             head of chain 13, 16 ends, one for each chain.
electrical   16 ports meet logic with no buffer: every ``scan_in`` port.
record       ``runs/signoff.csv`` has no row yet, since the run was made
             without ``--record``.
============ ===================================================================

4 Diagnosis
===========

The shift setup miss is not a path of the layout: the path takes 144 ps. In
shift mode the reset synchronizer is bypassed, so ``rst_noc_n`` reaches the
AXI valid outputs through gates alone, and the reset's bound of 1.25 ns
(``set_max_delay -from rst_noc_n``) meets the 4.5 ns output budget of shift
mode, which leaves a required time of -3.25 ns. The constraints must settle
this.

The hold miss and the missing buffers come from the flow. The flow times
func mode, where every ``scan_in`` port is held low, so the timing repair
after the tree saw the scan input buffers on untimed nets and removed them,
and no repair padded the chain heads for shift.

5 Fix
=====

The scan port buffers are now marked untouchable when the chains are
stitched. After the func repair, the hook of the clock tree stage reads the
shift constraints as a second mode, repairs hold there at the fast corner
with the same margin, and reads func again for the stages that follow. The
setup miss, the structure and crossing lists and the testbench are left to
their owners.
