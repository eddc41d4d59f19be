.. ===========================================================================
.. 039-signoff-release-4-0.rst
.. make signoff of release 4.0 from a clean checkout
.. ===========================================================================

==========================================================
Run 039: Clean Sign-off of Release 4.0, Failed on Cell Mix
==========================================================

1 Runs
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone
of the release 4.0 commit d981d74, with an empty HOME and an empty build
folder. It built the layout from synthesis in the 80% outline
(148.020 x 98.680 µm, placement density 0.91), ran both grades' sign-offs
with ``--record``, the clock tree report of every mode and corner at each
grade, every own check at each grade's clocks, the cell mix and the empty
site count. Everything passed but the cell mix, the last check but one, and
the target failed after 126 min 44 s (section 3). Release 4.0 is therefore
not signed off. The final DEF and GDS equal the release 4.0 rows of
``runs/releases.sha256`` (DEF sha256 1e06b386b6c3dd16..., GDS with dates
zero 4c937563a9e1d62e...). ``runs/signoff.csv`` holds the figures that the
two sign-off runs wrote.

A first clean run, of commit 2d2efaa with the 77.5% outline, passed
sign-off at 1.1 GHz and was stopped in its own checks when that outline
was dropped. Its figures are those of the 77.5% layout in run 037,
section 3.

The other runs of the release are listed below. Each read a layout whose
final DEF has the checksum above.

- ``make release RELEASE=4.0 RELEASES=build/releases40b`` rebuilt release
  4.0 from commit d981d74 in 158 s, and ``make release RELEASE=3.1
  RELEASES=build/releases40`` rebuilt release 3.1 from commit 2c53da5 in
  115 s. Both final DEFs and GDS files matched ``runs/releases.sha256``.
- ``make views THREADS=2`` wrote the hand-off set of release 4.0 (GDS, LEF,
  Liberty, netlist, SPEF and the twelve SDC files) and read it back in
  about 7 min. Every timing session of both grades, both Liberty views,
  the abstract and the GDS passed (``views_readback: PASS``).
- ``make power-breakdown GRADE=1100 THREADS=2`` split the power of this
  run's 1.1 GHz sign-off by group in 2 min 46 s. Its groups add up to
  sign-off's 51.302 mW.
- ``scripts/pin_table.py`` wrote the pin table of the integration notes
  from the LEF of the views and the release 3.1 final DEF.

2 Final Layout
==============

The routed layout is drawn below by ``make pictures``, and the floorplan
with its macros and pin edges is the picture of the README.

.. image:: release-4-0-route.png
   :width: 560
   :alt: Routed layout of release 4.0

The 32 spare cell groups are framed in red and numbered below.

.. image:: spares-release-4-0.png
   :width: 560
   :alt: Spare cell groups of release 4.0

The layout is compared below with release 3.1, whose layout is that of
release 3.0. The figures are sign-off's unless a source is named.

=================================== ==================== ====================
Figure                              Release 4.0          Release 3.1
                                    (run 039)            (run 035)
=================================== ==================== ====================
Die                                 148.020 x 98.680 µm  164.420 x 111.059 µm
Die area                            14,606.6 µm²         18,260.3 µm²
Core area                           13,535.2 µm²         17,070.0 µm²
Cell area                           7,961.7 µm²          8,001.3 µm²
Utilization after placement         79.7%                63.2%
(detailed placement log)
Utilization, final                  81.1%                64.6%
Wire length                         290,729 µm           315,756 µm
Cells after synthesis               41,366               41,366
Function cells, spare cells         45,720, 480          46,164, 480
(cell mix)
SLVT share (cell mix)               3.2%, 1,484 cells    2.9%, 1,348 cells
Empty row sites (empty site count)  none in 936 rows     not counted
Macro clock gates from their pins   1.8 to 2.0 µm        1.8 to 2.0 µm
(tree stage, FLW-0943)
=================================== ==================== ====================

3 Sign-off
==========

Both grades read SIGNOFF PASS. The closing lines of the two runs and of
the target are given below, with the failing cell mix check.

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=26.156 synth_cells=41366
            die_area_um2=14607 core_area_um2=13535 cell_area_um2=7961.7 wire_length_um=2.9073e+05
            power_mw=51.302 period_ns=0.909 setup_slack_ns=0.10128 hold_slack_ns=0.008723
   SIGNOFF PASS scafell_tce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=41366
            die_area_um2=14607 core_area_um2=13535 cell_area_um2=7961.7 wire_length_um=2.9073e+05
            power_mw=49.039 period_ns=1 setup_slack_ns=0.19228 hold_slack_ns=0.008723
   SIGNOFF PASS scafell_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   utilization                   81.1%  target 56%, allowed 55% to 66%
   SLVT share                     3.2%  at most 32%
   cell_mix_report: FAIL: utilization 81.1% outside 55% to 66%
   empty_sites: PASS: every site of 936 rows is covered
   signoff: FAIL in cell-mix
   make signoff exit 2 after 7604 s

At the release commit the cell mix check (``scripts/cell_mix_report.tcl``)
holds the final utilization between 55% and 66%, around the 56% starting
utilization of the original die. It had not been changed for the compact
die, whose planned utilization after routing is 81.1% (block
specification, section 18.1), the figure that sign-off reads too. The
floorplan check, which was changed for the compact die, holds placement to
at most 83%. The SLVT share of the same check passed at 3.2%.

The fix came after this run. Commit cb25afa holds the final utilization of
the compact die between 76% and 84%, around the planned 81%. The 81.1% of
this layout lies inside that window, but the check was not run with it
here, and release 4.0 is signed off only when a clean ``make signoff`` of a
commit with it passes.

The record check was not compared, because ``--record`` writes the figures
instead (``15 figures were written to runs/signoff.csv, not compared``).
The goals held at 1.1 GHz: 256 bits a cycle, 26.156 GB/s against 25.3,
14,607 µm² against 15,521 and 51.302 mW against 57. At 1.0 GHz they held
with 256 bits a cycle, 23.76 GB/s against 23.0 and the same area.

Sign-off's worst slack per mode and corner is given below, setup / hold in
ps, at each grade.

========= ================= ================= =================
Mode      SS                TT                FF
========= ================= ================= =================
1.1 GHz
func      +101.3 / +30.6    +294.4 / +18.5    +326.9 / +9.7
shift     +262.7 / +30.6    +484.5 / +18.5    +606.9 / +8.7
capture   +101.3 / +30.6    +294.4 / +18.5    +326.9 / +9.7
1.0 GHz
func      +192.3 / +30.6    +385.4 / +18.5    +417.9 / +9.7
shift     +353.7 / +30.6    +575.5 / +18.5    +697.9 / +8.7
capture   +192.3 / +30.6    +385.4 / +18.5    +417.9 / +9.7
========= ================= ================= =================

Against release 3.1 at 1.1 GHz, setup at SS is 26.5 ps lower (+127.8 ps)
and hold at FF 1.3 ps lower in shift mode (+10.0 ps). The worst hold end
at FF is in shift mode, where the ECO stage had ended at +8.8 ps, under
its own margin of 11 ps (block specification, section 18.7).

The static IR drop and the clock figures of sign-off are given below.

.. code-block:: text

   drop/VDD pass 0.68614 % (at most 3), 4.8 mV at u_spill_fifo.g_macro[2].u_ram.u_regfile (129.46, 79.728)
   drop/VSS pass 0.68443 % (at most 3), 4.79 mV at u_spill_fifo.g_macro[2].u_ram.u_regfile (129.46, 79.344)
   slew/func/TT pass 35.673 ps (at most 60), u_packer.rotated_p4[514]$_DFF_P_/CLK; 0 of 12003 pins over

The worst drop lies at the macro of FIFO lane 2, as in trial t80, and not at
the row ends east of the second FIFO column, where both 77.5% layouts had
theirs (block specification, section 18.4). At 1.0 GHz the drop is 0.669%
(4.68 mV) on VDD and 0.667% on VSS at the same macro. The DRC deck ran on 36
of the die's 150 windows with the default seed, and found no violation
outside the 13 rules that stock blocks break too (32,472 markers).

4 Clock Tree and Own Checks
===========================

The clock tree report gives the figures below in ps, insertion / skew per
domain. Insertion is the worst over the three modes (shift), and skew is
the same in every mode. The reports of the two grades give the same figures.

======================== ================= ================= =================
Layout, corner           trc               noc               ring
======================== ================= ================= =================
Release 4.0, SS          240.8 / 56.6      223.4 / 14.4      210.1 / 6.7
Release 4.0, FF          150.4 / 43.9      139.5 / 15.5      127.6 / 6.2
Release 3.1, SS, run 033 243.8 / 65.7      222.1 / 16.8      213.4 / 4.4
Release 3.1, FF, run 033 154.6 / 50.6      141.4 / 18.1      129.2 / 4.9
======================== ================= ================= =================

At SS in func mode trc insertion is 226.9 ps, and its latest sink is
``u_packer.window[3][159]``. Release 4.0 keeps 23.4 ps of the 80 ps skew
limit and 109.2 ps of the 350 ps insertion limit. The own checks gave the
counts below, the same at both grades and the same as in run 035.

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

5 Power
=======

``make power-breakdown GRADE=1100`` splits the workload power at TT by
group. The release 3.0 figures come from the same script on the release 3.0
layout, with the activity of a sign-off run of that layout at 1.1 GHz
outside the numbered runs. Its power check passed with the 51.67 mW of run
035, and its verdict was SIGNOFF FAIL on the gate-level runs, which do not
enter the power. The figures are given below in mW.

=============================== ============ ============ ========
Group                           Release 3.0  Release 4.0  Change
=============================== ============ ============ ========
Capture ring macros, Liberty    0.949        0.949        0
Spill FIFO macros, Liberty      9.993        9.978        -0.015
Index macro, Liberty            0.144        0.144        0
Macro allowance, 2 mW each      18.000       18.000       0
Clock tree buffers              4.343        4.106        -0.237
Clock gates                     0.205        0.200        -0.005
OCC and clock muxes             0.044        0.042        -0.002
Flops' clock pins               8.572        8.538        -0.034
Registers (data)                3.377        3.270        -0.107
Logic gates                     4.075        4.212        +0.137
Repair buffers                  1.406        1.349        -0.057
Port buffers                    0.209        0.218        +0.009
Hold buffers                    0.356        0.295        -0.061
Spare cells                     0.000        0.000        0
Total                           51.672       51.302       -0.370
=============================== ============ ============ ========

The cell counts of the groups are those of each layout's netlist: 448
clock tree buffers against 469, 951 hold buffers against 1,227 and 2,241
repair buffers against 2,325. By unit, the four encoders' logic draws
0.10 mW more and the trace input's 0.07 mW more, and the packer's 0.02 mW
less. The closing lines of the script are given below.

.. code-block:: text

   power_breakdown: total 51.302 mW, of which 18.000 mW is the macro allowance
   power_breakdown: clock network without the flops' clock pins 4.349 mW
   power_breakdown: sign-off gives 51.302 mW, the difference is +0.0000 mW

6 Not Run
=========

The items below were not run for this record.

- ``.ci/run`` on the release commit.
- ``make bench-faults``, the period sweep, ``make mutant-tests`` and
  ``make locals-check``, which are not part of ``make signoff``. The RTL
  and the testbench are those of release 3.1, on which they ran (run 035
  and the verification plan, sections 10.6 and 10.7).
- ``make views`` and ``make pictures`` in the clean checkout. Both ran on
  another build whose final DEF has the release checksum.
- The power breakdown at 1.0 GHz, and the DRC windows that the default
  seed did not draw (114 of 150).
- Other placement seeds and thread counts, and an ECO replayed on the
  compact die.
