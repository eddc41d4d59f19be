.. ===========================================================================
.. 040-signoff-release-4-0-clean.rst
.. make signoff of the release 4.0 commit from a clean checkout
.. ===========================================================================

=============================================
Run 040: Clean Sign-off of Release 4.0
=============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
the release 4.0 commit cb25afa, with an empty HOME and an empty build
folder, and passed in 140 min 19 s. The commit differs from d981d74 (run 039)
only in the utilization window of the cell mix check, now 76% to 84%, and
in documents, so the run built the same layout: the final DEF has the
sha256 1e06b386b6c3dd16... of the release 4.0 rows of
``runs/releases.sha256``. CI ran beside it for part of the time.
Section 1 of run 039 lists the other runs of the release.

The closing lines of the two sign-off runs and of the target are given
below. Every figure that sign-off wrote equals that of run 039 but the
time of the RTL simulation, and ``runs/signoff.csv``, which this run wrote
again, did not change.

.. code-block:: text

   SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock-tree-all: PASS
   own-checks: PASS
   clock-tree-all: PASS
   own-checks: PASS
   cell_mix_report: PASS
   empty_sites: PASS: every site of 936 rows is covered
   signoff: SIGNOFF PASS and every own check passed at both grades
   make signoff exit 0 after 8419 s

2 Results
=========

Run 039 gives the layout, the worst slack of every mode and corner, the
IR drop, the clock tree and the own checks, which this run gave again
with the same counts, and the power by group at 1.1 GHz. The power of
this layout at 1.0 GHz, split by group with ``make power-breakdown
GRADE=1000 THREADS=2`` on the 1.0 GHz sign-off of run 039, is given below
in mW at TT, beside the 1.1 GHz split.

============================================ ======== ========
Group                                        1.1 GHz  1.0 GHz
============================================ ======== ========
macro fakeram_256x64, u_index_table          0.144    0.144
macro fakeregfile_128x64, u_capture_ring     0.949    0.899
macro fakeregfile_128x64, u_spill_fifo       9.978    9.568
macro allowance                              18.000   18.000
clock tree buffers                           4.106    3.742
clock gates                                  0.200    0.186
OCC and clock muxes                          0.042    0.038
flop clock pins                              8.538    7.764
registers                                    3.270    3.042
logic gates                                  4.212    3.925
repair buffers                               1.349    1.259
port buffers                                 0.218    0.204
tie cells                                    0.000    0.000
hold buffers                                 0.295    0.269
spare cells                                  0.000    0.000
fill, decap and tap                          0.000    0.000
total                                        51.302   49.039
============================================ ======== ========

Not run here: the planted faults, the period sweep, the mutant tests and
the testbench loop check, which no file of this release changes.
