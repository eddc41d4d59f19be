.. ===========================================================================
.. 044-signoff-base-5-0.rst
.. Sign-off of the base part with the release 5.0 testbench
.. ===========================================================================

==============================================================
Run 044: Sign-off of the Base Part with the Release 5.0 Bench
==============================================================

1 Runs
======

Release 5.0 changes the RTL of both parts and the testbench. The capture
ring takes its depth as a parameter, ID gains the history depth field,
STATUS gains bit 37 and the history count field is 9 bits wide (block
specification, section 19, and interface specification, section 3.4). The
testbench serves both depths (verification plan, section 11). At a depth
of 128 the base part keeps the release 4.0 function, and synthesis gives
the release 4.0 netlist byte for byte, so the release 4.0 layout stands.
``make release RELEASE=5.0`` from commit 8f8a911 rebuilt the base part's
netlist equal to the release 4.0 netlist and its final DEF and GDS to the
release 4.0 checksums (DEF 1e06b386b6c3dd16..., GDS with dates zero
4c937563a9e1d62e...).

The runs are listed below. Both read the layout with that DEF checksum.

- ``signoff run signoff/scafell_tce_1100.toml -D build=build/scafell_tce
  -j 8 --record`` on main at commit d4c42e4 (clk_trc 909 ps, clk_noc
  1136 ps) gave SIGNOFF PASS in 23 min 9 s.
- Run 045, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of a fresh
  clone of commit 8f8a911, signed off the base part at both grades beside
  the deep-history part, with 7 threads for each part, and ran the clock
  tree report and the own checks of each grade. Its 1.1 GHz run gave every
  figure of the run above again.

The 1.0 GHz figures below are those of run 045.

2 Results
=========

Both grades read SIGNOFF PASS. The closing lines are given below.

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=26.156 synth_cells=41366
            die_area_um2=14607 core_area_um2=13535 cell_area_um2=7961.7 wire_length_um=2.9073e+05
            power_mw=51.302 period_ns=0.909 setup_slack_ns=0.10128 hold_slack_ns=0.008723
   SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=41366
            die_area_um2=14607 core_area_um2=13535 cell_area_um2=7961.7 wire_length_um=2.9073e+05
            power_mw=49.039 period_ns=1 setup_slack_ns=0.19228 hold_slack_ns=0.008723
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that rests on the layout equals that of run 040 to the printed
digit: the worst slack of every mode and corner (run 039, section 3), the
power of 51.302 mW and 49.039 mW, the IR drop of 0.686% and 0.669%, the
clock slew, the die, cell and wire figures and the DRC count on the same
36 windows. The clock tree report of run 045 gave the insertion and skew of
run 039 again.

The testbench figures are compared below with release 4.0 (run 040). The
new testbench runs every check of the release 4.0 testbench and the
directed cases of the deep-history review, which the base part runs at its
own depth (verification plan, section 11.3).

=============================== ===================== ===================== =====================
Figure                          5.0, 1.1 GHz          5.0, 1.0 GHz          4.0, both grades
                                (runs 044 and 045)    (run 045)             (run 040)
=============================== ===================== ===================== =====================
Testbench runs on RTL           12 of 12              12 of 12              12 of 12
Runs on the synthesized and     24 of 24              24 of 24              24 of 24
final netlists
Lines covered                   997 of 997            997 of 997            997 of 997
Branches covered                477 of 477            477 of 477            477 of 477
Mutants caught, all modules     28 of 30, 3 proved    28 of 30, 3 proved    28 of 30, 3 proved
                                equivalent            equivalent            equivalent
Mutants caught, control logic   18 of 20              18 of 20              18 of 20
Survivors                       4, 12, 97, 103        4, 12, 97, 103        4, 12, 97, 103
AXI write throughput            26.156 GB/s           23.76 GB/s            26.156, 23.76 GB/s
Encoded bits per cycle          256                   256                   256
=============================== ===================== ===================== =====================

The survivors are the four of release 4.0, in the same statements, whose
lines moved with the new RTL (``tce_trace_in.v`` line 347 and
``tce_reg_ring.v`` line 187 for mutants 97 and 103). The coverage counts
are unchanged, and sign-off does not count the code that ``DEPTH``
switches off at 128. The twelve runs took 9.5 s and 11.0 s of RTL
simulation at 1.1 GHz (runs 045 and 044) and 11.4 s at 1.0 GHz.

The own checks of run 045 at 1.1 GHz passed with the counts of release 4.0
(run 039, section 4): the OCC on RTL (637, 637) and on the final netlist
(70, 322), the four-state reset runs (8, 8), scan shift through 16 of 16
chains, and capture determinism on RTL (32, 96) and on the final netlist
(16, 256). At 1.0 GHz they passed with the same counts, and the clock tree
report, the cell mix and the empty site count passed as well.

3 Not Run
=========

The items below were not run for this record.

- The period sweep, ``make mutant-tests`` and ``make locals-check`` on the
  release 5.0 testbench (verification plan, section 11.6).
- The power breakdown, which rests on the layout and the workload's
  activity, both as in run 040.
- The DRC windows that the default seed did not draw (114 of 150).
