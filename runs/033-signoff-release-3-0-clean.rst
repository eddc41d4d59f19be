.. ===========================================================================
.. 033-signoff-release-3-0-clean.rst
.. make signoff of release 3.0 from a clean checkout, and the release rebuilds
.. ===========================================================================

=====================================================
Run 033: Clean Sign-off of Release 3.0, Rebuilds
=====================================================

1 Runs
======

``make signoff THREADS=8`` ran from a fresh clone of the release 3.0 commit
eaaebbc, with an empty HOME and an empty build folder, in 118 min 18 s. It
built the layout from synthesis, ran both grades' sign-offs, the clock tree
report of every mode and corner at each grade, every own check at each
grade's clocks and the cell mix. The final DEF and GDS equal those of run
032 (DEF sha256 49a22331102a9ca9..., GDS with dates zero b264156b9e93c091...).

``make release RELEASE=2.1 RELEASES=build/relcheck`` then rebuilt release
2.0 from commit 073b183 and release 2.1 from commit d4db252 beside it in
4 min 43 s, and ``make release RELEASE=3.0 RELEASES=build/relcheck`` rebuilt
release 3.0 in 2 min 9 s. Every DEF and GDS matched ``runs/releases.sha256``.
``.ci/run`` from a fresh clone of commit 5ce2955 with an empty HOME passed
9 of 9 steps in 4 min 40 s, and from a fresh clone of commit 414f01b, whose
bench step also judges coverage and mutants at the base grade, 9 of 9 in
9 min 32 s.

2 Results
=========

.. code-block:: text

   SIGNOFF OPEN scafell_tce_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS scafell_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock-tree-all: PASS (grade 1100)    own-checks: PASS (grade 1100)
   clock-tree-all: PASS (grade 1000)    own-checks: PASS (grade 1000)
   cell_mix_report: PASS
   signoff: sign-off and every own check passed at both grades

The target's last line, from the Makefile of the release commit, did not
tell the open grade from the passed one, and its exit status was 0, as
sign-off's is for an open verdict. Commit a3deb5f makes the target read
each grade's verdict and name the grades that are not signed off. The 1.1 GHz grade is open on the one locked bench run of run 032 and the
three checks that stop on it, which ``signoff/pending`` lists. The record
check passed at both grades against the rows of run 032. The own checks
gave the counts below at each grade, the same at both.

=============================== =============================
Check                           Passed at 1.1 and at 1.0 GHz
=============================== =============================
OCC on RTL (Icarus, simulator)  637, 637
OCC on the final netlist        70 (Icarus), 322 (simulator)
Four-state reset, RTL, netlist  8, 8
Scan shift                      16 of 16 chains, twice
Capture determinism, RTL        32 (Icarus), 96 (simulator)
Capture determinism, netlist    16 (Icarus), 256 (simulator)
=============================== =============================

The clock tree report gives the same figures at both grades, in ps.

======= ================= ================= =================
Corner  trc ins. / skew   noc ins. / skew   ring ins. / skew
======= ================= ================= =================
SS      243.8 / 65.7      222.1 / 16.8      213.4 / 4.4
FF      154.6 / 50.6      141.4 / 18.1      129.2 / 4.9
======= ================= ================= =================

Insertion is the worst over the three modes (shift), and skew is the same
in every mode. The cell mix reads 46,164 function cells and 480 spares,
2.9% SLVT and 64.6% utilization.

3 Not run
=========

The period sweep is not part of ``make signoff``. It ran on the same RTL on
the 4 x 4 grid (559 of 576, verification plan, section 9). ``make views``
ran on the layout of run 032, which equals this one, and read back every
view of both grades in 5 min 17 s.
