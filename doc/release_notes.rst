.. ===========================================================================
.. release_notes.rst
.. Scafell-TCE releases, checksums and results
.. ===========================================================================

=========================
Scafell-TCE Release Notes
=========================

Releases 1.0 to 2.1 of Scafell-TCE were each signed off by a clean ``make
signoff``. Release 1.0 is the layout of run 016. Release 1.1 adds two
sticky loss flags to STATUS and reads revision 2 in ID (interface
specification, section 3.3), as an ECO of the release 1.0 routed database.
Release 2.0 is a new layout of the release 1.1 function at lower power: a
clock gate on every macro clock pin and on ten register groups cuts the
workload power from 86.41 mW to 49.39 mW, 480 spare cells stand ready for
metal-only ECOs, and every layout session holds one corner with sign-off's
Liberty. Release 2.1 adds the Trigger pin seen flag (STATUS bit 36) and
reads revision 3 in ID, as a metal-only ECO of the release 2.0 layout: six
spare cells are wired in, no cell is added, removed, moved or resized, and
only the masks of M2 to M7 and V1 to V6 change. It gave SIGNOFF PASS in all
three modes at SS and FF (run 027), and ``make signoff`` from a clean
checkout of its release commit rebuilt both layouts and passed both
sign-offs and every own check (run 028). Release 3.0 is a new layout of
the release 2.1 function for the 1.1 GHz grade, signed off at 1.0 GHz and
open at 1.1 GHz on one testbench run (run 033). Release 3.1 keeps that
layout and mends the testbench, and is signed off at both grades (run 035).
Release 4.0 places the release 3.1 function in a die of 80% of the earlier
area, and is signed off at both grades by a clean ``make signoff`` of its
release commit (run 040). Release 5.0 adds the deep-history part
``scafell_tce_h256``, with 256 samples of history per channel in 13 macros,
beside the base part, which keeps the release 4.0 layout. Both parts are
signed off at both grades (runs 043 to 045).

1 Release 5.0
=============

Release 5.0 is commit 8f8a911. It holds two parts with the same ports and
registers, which one chip library can hold side by side:

- The base part ``scafell_tce`` keeps 128 samples of history per channel.
  Its RTL takes the history depth as a parameter now, but synthesis gives
  the same netlist as release 4.0, byte for byte, so the release 4.0 layout
  stands and ``make gds`` rebuilds its DEF and GDS.
- The deep-history part ``scafell_tce_h256`` keeps 256 samples per channel
  for products that need a longer window before the trigger. Each capture
  ring holds two ``fakeregfile_128x64`` banks, so the part has 13 macros. It
  has a layout of its own in a die of 159.680 x 106.450 µm (16,997.9 µm²),
  under its limit of 17,000 µm², built at the 1.1 GHz grade's constraints
  and judged by sign-off at both grades. Its plan is section 19 of the
  block specification, with the arrangement trials of run 041.

.. image:: ../runs/release-5-0-h256.png
   :width: 560
   :alt: Routed layout of the deep-history part

The changes against release 4.0 are listed below.

- ``tce_capture_ring`` takes the parameter ``DEPTH``, 128 or 256, and any
  other value stops elaboration. At 256 the ring holds two banks on the top
  address bit, 256 valid-bit flops, a 9-bit fill count that saturates at 256
  and a read-out of ``min(fill, 256)`` groups oldest first across both banks
  and the wrap (block specification, section 19.1). ``scafell_tce_h256`` is
  a top module of its own that instantiates ``scafell_tce`` with
  ``HISTORY_DEPTH`` at 256, so every flat instance name of its netlist
  starts with ``u_core.``.
- The count field of the history record is bits 62:54, 0 to 256, and bit 63
  stays 0. STATUS bit 37 is bit 8 of the fill count, and ID bits 17:16 give
  the history depth, 0 in the base part and 1 in the deep-history part
  (interface specification, section 3.4). The base part reads 0 in both
  fields, as before, so its software view is that of release 4.0.
- The model and the testbench serve both depths, with directed runs for the
  fills, bank boundaries and read-out cases of the review (design review,
  DR-54 to DR-57, and verification plan, section 11). Coverage and mutants
  are run for both parts.
- The deep-history layout takes macro arrangement B, channels 0 and 1 along
  the north edge and channels 2 and 3 along the south edge, with the FIFO
  columns at the base part's 12.16 µm AXI band (run 041). Its ``clk_trc``
  pin and OCC A stand near x 77 µm, east of the south capture row.
- Every make target takes ``PART``. ``make signoff`` signs off both parts
  side by side, and CI runs the bench of both parts and the flow of both
  through placement with the early sign-off at 1.1 GHz. The cell mix check
  holds each part's final utilization to 76% to 84%, around 81% in the base
  part and 80% in the deep-history part.

The checksums (sha256) of the final layouts of release 5.0 are given below.
The base part's are those of release 4.0. ``make release RELEASE=5.0``
rebuilds both parts and compares them with ``runs/releases.sha256``.

================ ============================ ================================================================
Part             File                         sha256
================ ============================ ================================================================
scafell_tce      ``6_final.def``              1e06b386b6c3dd169ee60034b54afd6e103eb097f6f8483ac3bc58b84fdb636b
scafell_tce      ``6_final.gds``, dates zero  4c937563a9e1d62e7cb5c1771a0c34015685527b514db88bf8d527b777eb34fd
scafell_tce_h256 ``6_final.def``              20c4204ec5f222e7ce54c0d9005594f2e7b5ee53e2d373b20900cae2fbb586a7
scafell_tce_h256 ``6_final.gds``, dates zero  1431bc82ea0f10b56c73edae96716a621421d5629ab5c090c8f0d93fd3c3a413
================ ============================ ================================================================

Each part's files lie in ``build/PART/layout/results/asap7/PART/base``.
The deep-history layout was signed off in run 043 and the base part with
the release 5.0 RTL and testbench in run 044, each with ``signoff run
CONFIG -D build=build/PART -j 8 --record`` at 1.1 GHz. Run 045, one clean
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of a fresh clone of
commit 8f8a911, rebuilt both layouts with the final DEFs above and gave
SIGNOFF PASS for both parts at both grades, with the figures of runs 043
and 044 at 1.1 GHz. ``make views PART=scafell_tce_h256`` wrote the
hand-off set of the deep-history part and read it back (run 043).

The results of both parts are compared below. Setup is the worst at SS and
hold the worst at FF over the three modes. The sign-off figures are those
of run 045, the clock tree figures those of its own checks, and the cell
counts and ECO room those of run 043 and of the release 4.0 records.

============================= ============= ============= ============= =============
Figure                        Base,         Base,         Deep history, Deep history,
                              1.1 GHz       1.0 GHz       1.1 GHz       1.0 GHz
============================= ============= ============= ============= =============
Sign-off verdict, run 045     SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Checks passed                 28            28            28            28
Setup slack, SS               +101.3 ps     +192.3 ps     +93.0 ps      +184.0 ps
Hold slack, FF                +8.7 ps       +8.7 ps       +9.8 ps       +9.8 ps
Workload power                51.30 mW      49.04 mW      60.73 mW      58.34 mW
Power goal                    57.0 mW       none          65.0 mW       none
Static IR drop, worse rail    0.69%         0.67%         0.76%         0.70%
AXI write throughput          26.156 GB/s   23.76 GB/s    26.156 GB/s   23.76 GB/s
Skew, trc, SS (own)           56.6 ps       56.6 ps       74.8 ps       74.8 ps
Insertion, worst, SS (own)    240.8 ps      240.8 ps      252.3 ps      252.3 ps
Die area                      14,606.6 µm²  14,606.6 µm²  16,997.9 µm²  16,997.9 µm²
Macros                        9             9             13            13
Utilization, final            81.1%         81.1%         79.6%         79.6%
SLVT share                    3.2%          3.2%          4.3%          4.3%
Wire length                   290,729 µm    290,729 µm    320,943 µm    320,943 µm
Function cells, spare cells   45,720, 480   45,720, 480   49,043, 480   49,043, 480
Cells after synthesis         41,366        41,366        43,648        43,648
Padded ECO registers in place 247           247           128           128
Lines, branches covered       997, 477      997, 477      1,001, 481    1,001, 481
Mutants caught, all, control  93.3%, 90%    93.3%, 90%    90%, 85%      90%, 85%
============================= ============= ============= ============= =============

The deep-history part draws 9.43 mW more than the base part at 1.1 GHz,
8.00 mW of it the allowance of 2 mW for each added macro. The other
1.43 mW are the capture ring macros (0.59 mW), the clock tree buffers
(0.43 mW), the repair buffers (0.17 mW), the flops' clock pins and
registers (0.19 mW) and the hold buffers (0.05 mW), while the other groups
together change by less than 0.01 mW (run 043, section 6). At 1.0 GHz it
draws 9.30 mW more, 1.30 mW beyond the allowance, in the same groups. The
power of the base part is that of release 4.0.

The items below are open at release 5.0. Those of release 4.0 still hold
for the base part, and hold for the deep-history part where they name no
layout.

- Hold at FF in the deep-history part. The ECO stage reached its own
  margin of 11 ps in every mode, but sign-off reads +9.8 ps at worst, at a
  scan path end, and 15 to 20 ends of each mode under 11 ps, on its own
  extraction. The trace port timing and the repair after the final
  extraction that block specification, section 19.9 plans for the stage
  are not in the flow (run 043, section 4).
- The trc skew of the deep-history part is 74.8 ps at SS, 5.2 ps under its
  limit, against 56.6 ps in the base part, and its cause was not traced.
- The deep-history trace band is 97.5% full after the hold stage, as in B2
  of run 041, which left 40.8 µm² free, and no check holds it after
  placement.
- The free rows of the deep-history layout hold 128 padded ECO registers,
  about half of the base part's 247, and no ECO was replayed on it.
- Three of the six mutants that survive in the deep-history part's draw
  (91, 93 and 103) are not analysed. The period sweep, the planted faults,
  the mutant tests and the check of locals build the testbench for the base
  part alone (verification plan, sections 11.5 and 11.6).
- The design rule check of sign-off read 36 of the 176 windows of the
  deep-history die with its default seed.
- The deep-history layout was built with one placement seed and one thread
  count.

2 Release 4.0
=============

Release 4.0 is commit cb25afa, whose layout files are those of commit
d981d74. It is a new layout of the release 3.1 RTL
and testbench, both unchanged, in a die of 148.020 x 98.680 µm
(14,606.6 µm²) instead of 164.420 x 111.059 µm (18,260.3 µm²). The die
area is pure cost for this block, and its limit for this release is
15,521.2 µm², 85% of the earlier die. The layout is built at the 1.1 GHz
grade's constraints and judged by sign-off at both grades, as for release
3.0. The plan of the compact die is
section 18 of the block specification, and the outline trials are recorded
in run 037.

.. image:: ../runs/release-4-0-route.png
   :width: 560
   :alt: Routed layout of release 4.0

The changes against release 3.1 are listed below.

- The outline is 80% of the earlier die at a placement density of 0.91
  (``flow/config.mk``). The macros keep their order and orientation, and
  the pins their edges, layers and order, but every macro and pin moves
  (integration notes, sections 1, 4.1 and 15).
- The 77.5% outline also closed and passed sign-off at 1.1 GHz, but was
  dropped. Its trace band had under 5 µm² left after the hold stage, its
  rows had room in place for only 59 new registers, and its final layout
  left 24 row sites empty beside the index table's clock slot (run 037,
  design review, DR-48 to DR-53).
- The floorplan check holds the trace band, the rows west of the first pin
  channel, to at most 92% full after placement (90.1% here). The blockage
  beside the taps in the index table's clock slot is removed with the slot
  at the tree stage, and ``make signoff`` counts the row sites that no cell
  covers in the final layout (``make empty-sites``).
- The 480 spare cells keep their 32 groups and mix, and 17 group names
  change with the region around them (integration notes, section 10).

The checksums (sha256) of the final layout of release 4.0 are given below.
Both files lie in ``build/scafell_tce/layout/results/asap7/scafell_tce/base``,
and ``make release RELEASE=4.0`` rebuilds and compares them.

============================ ================================================================
File                         sha256
============================ ================================================================
``6_final.def``              1e06b386b6c3dd169ee60034b54afd6e103eb097f6f8483ac3bc58b84fdb636b
``6_final.gds``, dates zero  4c937563a9e1d62e7cb5c1771a0c34015685527b514db88bf8d527b777eb34fd
============================ ================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
the release commit cb25afa (run 040) passed in 140 min 19 s. It rebuilt the layout
with the checksums above, gave SIGNOFF PASS at both grades with the figures
of run 039, and passed every own check, the cell mix and the empty site
count included.

The first clean run, of commit d981d74 (run 039, 126 min 44 s), rebuilt the layout with the
checksums above and gave SIGNOFF PASS at both grades, 28 checks passed at
each. The clock tree report of every mode and corner, the OCC, reset, scan
shift and capture determinism runs at both grades' clocks and the empty
site count passed. The cell mix check failed, and with it the target:

.. code-block:: text

   utilization                   81.1%  target 56%, allowed 55% to 66%
   SLVT share                     3.2%  at most 32%
   cell_mix_report: FAIL: utilization 81.1% outside 55% to 66%
   signoff: FAIL in cell-mix
   make signoff exit 2 after 7604 s

At the release commit the check holds the final utilization to the window
of the original die, set for its starting utilization of 56%, while the
81.1% is the planned figure of the compact die (block specification,
section 18.1). Commit cb25afa, after the release commit, holds the compact
die to 76% to 84% around the planned 81%. No clean ``make signoff`` has run
with that check until run 040. ``make release RELEASE=4.0`` rebuilt release 4.0 from commit cb25afa in
137 s, and ``RELEASE=3.1`` release 3.1 in 115 s, both to their checksums.
``make views`` wrote the hand-off set of the release 4.0 layout and read it
back (run 039).

The results of release 4.0 are compared below with release 3.1 (run 035).
Setup is the worst at SS and hold the worst at FF over the three modes.

=============================== ============ ============ ============ ============
Figure                          4.0, 1.1 GHz 4.0, 1.0 GHz 3.1, 1.1 GHz 3.1, 1.0 GHz
=============================== ============ ============ ============ ============
Sign-off verdict                SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
``make signoff``                passed       passed       passed       passed
Checks passed                   28           28           28           28
Setup slack, SS                 +101.3 ps    +192.3 ps    +127.8 ps    +218.8 ps
Hold slack, FF                  +8.7 ps      +8.7 ps      +10.0 ps     +10.0 ps
Workload power                  51.30 mW     49.04 mW     51.67 mW     49.38 mW
Static IR drop, worse rail      0.69%        0.67%        0.68%        0.67%
AXI write throughput            26.156 GB/s  23.76 GB/s   26.156 GB/s  23.76 GB/s
Skew, trc, SS (own)             56.6 ps      56.6 ps      65.7 ps      65.7 ps
Insertion, worst, SS (own)      240.8 ps     240.8 ps     243.8 ps     243.8 ps
Die area                        14,606.6 µm² 14,606.6 µm² 18,260.3 µm² 18,260.3 µm²
Utilization, final              81.1%        81.1%        64.6%        64.6%
SLVT share                      3.2%         3.2%         2.9%         2.9%
Wire length                     290,729 µm   290,729 µm   315,756 µm   315,756 µm
Function cells, spare cells     45,720, 480  45,720, 480  46,164, 480  46,164, 480
Cells after synthesis           41,366       41,366       41,366       41,366
=============================== ============ ============ ============ ============

Power at 1.1 GHz falls by 0.37 mW from the release 3.0 layout, which release
3.1 shares. ``make power-breakdown GRADE=1100`` splits both layouts' power
by group, from the activity, parasitics and macro views of a sign-off run
on each, in mW at TT below. The release 4.0 figures rest on run 039.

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

The clock tree of release 4.0 has 448 buffers against 469 and draws
0.24 mW less, the register data 0.11 mW less, and the 951 hold buffers,
against 1,227, 0.06 mW less. The logic gates draw 0.14 mW more, of which
the four encoders take 0.10 mW and the trace input 0.07 mW, while the
packer's logic draws 0.02 mW less. The power at 1.0 GHz was not split by
group.

The items below are open at release 4.0. Those of release 3.1 still hold.

- Hold slack at FF in shift mode is 8.7 ps, against 10.0 ps in release
  3.1. The ECO stage ended at 8.8 ps, under its own margin of 11 ps, and
  sign-off passes it at both grades (block specification, section 18.7).
- The free rows hold 247 scan flops with the padding of a functional ECO,
  against 3,078 in release 3.1, and no ECO was replayed on the compact die
  (block specification, section 18.1).
- The names of 17 spare groups differ from release 3.1, and no check
  compares them (integration notes, section 10).
- The design rule check of sign-off read 36 of the 150 windows of the die
  with its default seed.
- The compact die was laid out with one placement seed and one thread
  count, and its power was split by group at 1.1 GHz only.

3 Release 3.1
=============

Release 3.1 is commit 2c53da5. It is the release 3.0 layout with a changed
testbench, and ``make gds`` builds the same final DEF and GDS as release
3.0. The RTL, the constraints, the flow and its settings are unchanged, so
nothing changes for the die (integration notes, section 14). With this
release both grades are signed off on one layout.

The changes are in the testbench and its records (verification plan,
section 10):

- Every clock of the testbench runs at exactly the period that it is given,
  to the 1 ps step, and each log prints and checks the period between
  rising edges of every clock. 0.909 ns ran as 0.910 ns before.
- A ``trc_trigger`` pulse aimed at the cycle of an arm, a clear or a read is
  aimed by the order of the clock edges around the ring access, which holds
  at every clock relation, and no longer by calibrated clock phases, which
  could not be met again at 0.909 / 1.136 ns. A run that cannot aim fails
  with its reason, and each aim is checked where the ports show it.
- ``make bench-faults`` plants four faults in copies of the RTL (the
  Trigger pin seen flag one cycle early and one late, the history count
  one sample short, and the CLEARING settle fault), and each fails the
  top-level testbench at both grades.
- ``make mutant-tests`` kills or proves the surviving mutants where it can,
  and ``make locals-check`` checks every loop of the testbench that sets
  locals for the simulator fault of release 2.1.
- The changed testbench was reviewed against the interface specification
  and the verification plan, and the seven findings were fixed (design
  review, DR-41 to DR-47).

The results of the release 3.1 testbench on the release 3.0 RTL are given
below (verification plan, section 10.5, and run 035).

=============================== ======================= =======================
Figure                          1.1 GHz                 1.0 GHz
=============================== ======================= =======================
Verdict (run 035)               SIGNOFF PASS                 SIGNOFF PASS
Testbench runs (sign-off)       18 of 18 items          18 of 18 items
Lines and branches covered      997 of 997, 477 of 477  997 of 997, 477 of 477
Mutants caught, all, control    28 of 30, 18 of 20      28 of 30, 18 of 20
Period sweep, 16 pairs, 3 seeds 576 of 576              576 of 576
Planted faults failing          4 of 4                  4 of 4
AXI write throughput            26.156 GB/s             23.76 GB/s
=============================== ======================= =======================

``make signoff`` from a clean checkout of the release commit (run 035,
150 min 58 s) rebuilt the layout with the final DEF and GDS of release 3.0, gave
SIGNOFF PASS at both grades, and passed every own check at both grades. ``make release
RELEASE=3.0`` and ``RELEASE=3.1`` rebuilt both releases to their checksums
(run 035). The aiming fault, its cause and the sweep before and after are
recorded in run 034.

The items below stay open at release 3.1.

- Two mutants survive with neither a test nor a proof (verification plan,
  section 10.6). The reset age of the FIFO write pointer stuck at 0 changes
  only when a stalled clear ends, by 3 clk_noc cycles, which the
  specification leaves free. Bit 12 of an index offset needs an offset of
  4,096 bits, and the largest in any run was 1,315 bits, but the bound is
  not proved.
- No specification gives a minimum time that a reset pin must stay high
  before it is asserted again. The proof of the FIFO pointer rule needs
  eight cycles, and a shorter gap was not simulated (verification plan,
  section 10.6).
- A copy of the RTL in which only a STATUS read shows the pin in its own
  cycle passes every top-level run, because the interface specification
  leaves the sampling cycle of a read open at the ports. The unit testbench
  of the flag fails it (verification plan, sections 8.4 and 10.3).
- Where the keep ratio steps down in the last live cycles, the stream does
  not show whether those cycles were dropped. This is a property of the
  stream format (verification plan, section 5).

4 Release 3.0
=============

Release 3.0 is commit eaaebbc. It is one new layout of the release 2.1
function, built at the 1.1 GHz grade's constraints (clk_trc 0.909 ns,
clk_noc 1.136 ns) and judged by sign-off at both the 1.1 GHz and the 1.0 GHz grade,
so that one mask set serves both (block specification, section 17). The RTL
and the testbench are those of release 2.1. The layout differs from release
2.0's flow in three ways: synthesis and layout read the grade's
constraints, the setup repair after the tree and after global routing keeps
a 50 ps margin, and each macro clock gate stands in a clock slot of its pin
channel, 1.8 to 2.0 µm from its pin instead of up to 37.1 µm.

.. image:: ../runs/release-3-0-route.png
   :width: 560
   :alt: Routed layout of release 3.0

The sign-off of each grade is given below (run 032). ``make release
RELEASE=3.0`` rebuilds the layout from the commit with ``make gds
THREADS=8`` and compares its final DEF and GDS with ``runs/releases.sha256``.

=============================== ======================= =======================
Figure                          1.1 GHz                 1.0 GHz
=============================== ======================= =======================
Verdict                         open, one locked bench  SIGNOFF PASS
                                run listed as pending
Setup slack, SS                 +127.8 ps               +218.8 ps
Hold slack, FF                  +10.0 ps                +10.0 ps
Workload power                  51.64 mW                49.38 mW
AXI write throughput            26.12 GB/s              23.76 GB/s
Skew, trc, SS (own)             65.7 ps                 65.7 ps
Insertion, worst, SS (own)      243.8 ps                243.8 ps
SLVT share, utilization         2.9%, 64.6%             2.9%, 64.6%
=============================== ======================= =======================

At the 1.1 GHz grade the register_ring run of the locked testbench fails,
and coverage, mutants and the netlist runs stop on it. The run aims a pin
pulse at an arm's cycle from calibrated clock phases that it does not find
again at 0.909 ns (run 032, verification plan, section 9). Release 3.0 is
therefore signed off at the 1.0 GHz grade only. ``make signoff`` from a
clean checkout of the release commit (run 033, 118 min 18 s) rebuilt the
layout with the same final DEF (sha256 49a22331102a9ca9...) and GDS (dates
zero, b264156b9e93c091...), gave SIGNOFF OPEN at 1.1 GHz and SIGNOFF PASS at
1.0 GHz, and passed every own check at both grades. ``make release
RELEASE=2.0`` and ``RELEASE=2.1`` rebuilt both earlier releases to their
checksums from their commits in 4 min 43 s, and ``RELEASE=3.0`` release 3.0
in 2 min 9 s (run 033).

5 Release 2.1
=============

Release 2.1 is commit d4db252. It adds the Trigger pin seen flag of
STATUS bit 36 and ID revision 3 (interface specification, sections 3.2 and
3.3) as a metal-only ECO of the release 2.0 layout (block specification,
section 16). ``make eco2`` synthesizes the release 2.1 RTL, lists the
points where the release 2.0 netlist differs from the new one by an
equivalence check, builds each point from spare cells, proves the patched
netlist equal to the new one, and routes the 24 touched nets in a session
that holds every other net as fixed metal. Six spares are used: the flag's
scan flop, on an ungated clk_trc leaf and on chain 10, two NOR2, an AOI21
and two AO22 (integration notes, section 12).

.. image:: ../runs/eco2.png
   :width: 560
   :alt: The spares used by release 2.1 and the nets routed again

The picture shows the part of the die around the patch in run 026: the six
spares in red, the new nets in blue and the nets routed again in orange.

Its sign-off configuration, ``signoff/scafell_tce_eco2.toml``, includes the
same locked limits and a frozen table against the release 2.0 database
(ports, pins, pin order, outline, placement, base layers and clock tree,
and the layers V0, V7 to V9, M8, M9 and the pads), with goals of no cell
added, removed, moved or resized and at most 24 nets routed again, and two
planted faults that sign-off caught: a resized cell (frozen) and the flag's
clear left on its tie (equivalence). It gave SIGNOFF PASS with 30 checks
passed (run 027), and every own check passed on the release 2.1 netlist.
``scripts/gds_layers.py`` finds 12 layers changed, M2 to M7 and V1 to V6,
and the 33 others equal, M1 and every base layer among them.

The checksums (sha256) of the final layout of release 2.1 are given below.
Both files lie in
``build/scafell_tce/eco2/layout/results/asap7/scafell_tce/base``, and
``make release RELEASE=2.1`` rebuilds release 2.0 in a folder of its own,
then the ECO, and compares them (3 min 23 s on an existing release 2.0
build).

============================ ================================================================
File                         sha256
============================ ================================================================
``6_final.def``              e76fcbc5c8afa4021f6aabfeeef602ef4f5718fca6e46b58c02ed2f310fd7d9b
``6_final.gds``, dates zero  bfb9c60e01c1c47dcf483891f921675a5b855a6dfcf9d122902aaaa87fe9ed97
============================ ================================================================

``make signoff THREADS=8`` from a clean checkout of commit d4db252, with
an empty HOME (run 028), rebuilt release 2.0 from its commit with equal
checksums and release 2.1 on it with the checksums above, gave SIGNOFF PASS
for release 2.0 (29 checks passed, the record included) and for release
2.1 (31 passed, frozen, goals, both faults and the record included), found
only the twelve planned layers changed, and passed every own check, in 74
min 50 s. ``make views ECO=2`` wrote the hand-off set of release 2.1 and
read it back (run 027). Later commits change only documents, run records,
log excerpts and the release list of ``make release``.

At release 2.1, ``make check`` ran the document check, the sign-off
command's lock, design, bench, coverage and mutant checks in the release
2.1 configuration, the unit testbench of the Trigger pin seen flag, the
OCC and four-state reset simulations on RTL, the flow through placement
with the floorplan and spare cell checks, equivalence of the placed netlist
with the RTL and the early sign-off of the placed design. A run from an
empty build folder in a fresh clone of commit 6f70092, with an empty HOME,
took 7 min 6 s while a ``make signoff`` ran on the same machine, and ended
with 9 passed, 0 failed.

6 Release 2.0
=============

Release 2.0 is commit 073b183, a new layout of the release 1.1 function
inside the frozen outline, with the pins, pin order and abstract of
release 1.1. Its changes are listed below, each with the section of the
block specification that gives it.

- A clock gate on each of the 17 macro clock pins, opened by the enable of
  its port, and on ten register groups that seldom load, behind the clock
  gate wrapper with ``scan_en`` as test enable (section 8.5). The power
  plan that chose them rests on the breakdown of release 1.1 (section 14,
  run 021).
- Every macro clock driver fixed on a site of its own pin channel found by
  query (section 8.6).
- Every layout session holding one corner, with the Liberty set that
  sign-off reads, and every stage failing on a timing group passed by at
  link time. Hold is repaired at FF in a stage of its own after the clock
  tree, with margins derived again by class of end, and in an FF session
  of the ECO stage after routing (section 12.5, run 022).
- 480 spare cells in 32 groups, placed and fixed after global placement
  (section 15). The integration notes list them.

.. image:: ../runs/spares.png
   :width: 560
   :alt: The routed release 2.0 layout with its 32 spare cell groups framed

The picture shows the routed layout of run 024 with each spare cell group
framed in red and numbered, drawn by ``make pictures``.

The checksums (sha256) of the final layout of release 2.0 are given below.
Both files lie in ``build/scafell_tce/layout/results/asap7/scafell_tce/base``,
and ``make release RELEASE=2.0`` rebuilds and compares them.

============================ ================================================================
File                         sha256
============================ ================================================================
``6_final.def``              17952d251b59f8dcda498284232e5e6b4efade475482e6224c90137556399e52
``6_final.gds``, dates zero  02a80602ffd515f2265d1cc354ff260c8250d5986973d5e8f27c64f640f56418
============================ ================================================================

``make signoff THREADS=8`` from a clean checkout of commit 073b183, with
an empty HOME (run 025), rebuilt the layout of run 024 exactly, by both
checksums, gave SIGNOFF PASS with 29 checks passed, the lock, the goals
and the record included, and passed every own check, in 65 min 19 s.
``make views`` wrote the hand-off set of the same layout and read it back,
with one SDC per mode and corner and no session holding both corners. A
first clean run, of commit 249574f, passed sign-off too and was stopped
in its own checks, because run 024 had meanwhile shown that the capture
determinism check could not read the spare flops (fixed in 073b183).
Later commits change only documents, run records, log excerpts and the
commit that ``make release`` builds for release 2.0.

7 Release 1.1
=============

Release 1.1 is commit 5d1dd2d. It adds the Decimated and Paused flags of
STATUS bits 34 and 35 and ID revision 2 as an ECO of the release 1.0
routed database: ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a
copy, the copy is synthesized, the cones of the four registers whose next
state changed are copied into the database and the gates that only the old
cones used are swept, and only the new cells are placed and routed. The two
new registers joined scan chain 12. Its sign-off configuration,
``signoff/scafell_tce_eco1.toml``, includes the same locked limits and a
frozen table against release 1.0 (ports, pins, pin order, outline,
placement and clock tree), and gave SIGNOFF PASS with 30 checks passed in
run 019, frozen, equivalence, goals and two planted faults included.

.. image:: ../runs/eco1.png
   :width: 560
   :alt: The new cells of release 1.1 in their part of the die

The picture shows the part of the die around the ECO's cells in run 019:
new gates in red, the two new registers in blue, the places of the swept
gates framed in orange.

``make signoff THREADS=8`` from a clean checkout of commit 5d1dd2d (run
020) rebuilt both layouts exactly, gave SIGNOFF PASS for release 1.0 (29
checks passed) and for release 1.1 (31 passed, frozen, goals, faults and the
record included), and passed every own check on both layouts, in 110 min
46 s. ``make views ECO=1`` wrote the hand-off set of release 1.1 and read it
back. The commits after it up to 88d7e03 change only documents, run
records, log excerpts, two comments in the ECO's scripts and the ECO's
picture script. Commit fa1afc4 folds both patches into ``rtl/`` and
``tb/`` and removes ``eco/``, and a later checkout builds neither release.

``make release RELEASE=1.1`` rebuilds the release from its commit as
described in section 7, with ``make gds THREADS=8`` and then
``make eco1 THREADS=8`` as in run 020. Its folder then holds the release
1.0 database that the ECO starts from as well, and the list checks both
layouts. The checksums (sha256) of the final layout of release 1.1 are
given below. Both files lie in
``build/scafell_tce/eco1/layout/results/asap7/scafell_tce/base`` of the
release folder.

============================ ================================================================
File                         sha256
============================ ================================================================
``6_final.def``              8f4ee717480cc211cf0f640a8aafdb9d469367ff7d3f83ec85c502f54c8e09b9
``6_final.gds``, dates zero  803a9d09a2e88e1ca82612621f91795b43004681f44eb2e285e3e47fbf13d030
============================ ================================================================

In run 023 the target rebuilt release 1.1 from its commit in 3 min 25 s,
and all four files matched, as they did in a rebuild made by hand with
the same commands in another folder. The GDS files of the two builds
differ only in their 231 dated records. The final layout holds 986 SLVT
cells of 48,034 (2.1%), read by ``make cell-mix`` on its DEF.

8 Release 1.0
=============

Release 1.0 is commit e042423. ``make signoff THREADS=8`` from a clean
checkout of it (run 017) rebuilt the layout of run 016 exactly, gave
SIGNOFF PASS with 29 checks passed, the lock and the record included, and
passed every own check, in 43 min 49 s. ``make views`` in the same
checkout wrote the hand-off set and read it back. The commits up to the
release 1.1 commit leave the inputs of the release 1.0 layout as they
were. They change the testbench (clock periods), move the part of the
sign-off configuration that both releases share into
``signoff/implementation.toml``, make the views read sign-off's Liberty
files, and add release 1.1. Commit fa1afc4 folds the patches of release
1.1 into ``rtl/`` and ``tb/``, and ``make gds`` in a later checkout no
longer builds the release 1.0 database.

The release closes the hold repair by class of end with its derived
margins (block specification, section 12.5), the ECO stage after routing,
the ring domain's single capture edge with its capture determinism
simulation (DR-23), CI from an empty build folder, the hand-off views with
their readback and the integration notes.

Each release is rebuilt from its own commit by ``make release
RELEASE=1.0`` (or ``1.1``). The target writes a ``git archive`` of the
release commit into a new folder, ``build/releases/1.0`` unless
``RELEASES`` names another parent folder, and runs there the make goals of
the release at the thread count that built it, ``make gds THREADS=8`` for
release 1.0 as in run 017. It then compares the final DEF and GDS with the
checksums in ``runs/releases.sha256``, and fails on any difference, naming
the file. A folder that already exists is refused, and ``make
release-check`` compares one that is already built. The DEF holds no date
and is compared whole. The GDS holds the time of its run in its BGNLIB
and BGNSTR records, so its checksum is taken with those dates set to zero
(``scripts/gds_checksum.py``).

The checksums (sha256) of the final layout of release 1.0 are given below.
Both files lie in ``build/scafell_tce/layout/results/asap7/scafell_tce/base``
of the release folder.

============================ ================================================================
File                         sha256
============================ ================================================================
``6_final.def``              d0b93fdd11e823b384f157e4ceecf4ae5b3b1f4ec6e535b0ae8b1d336f35c0c7
``6_final.gds``, dates zero  367cf3e6e7a8e738b858b770c144e631f8424dbcfb129286a026b451585a9c5c
============================ ================================================================

In run 023 the target rebuilt release 1.0 from its commit in 2 min 29 s,
and both files matched. Two builds of release 1.1 from its own commit, the
target's and one made by hand, gave the same release 1.0 files on the way.
The final layout holds 986 SLVT cells of 48,022 (2.1%), read by ``make
cell-mix`` on its DEF. After placement the share was 1.0% (446 of 44,473),
and the 442 SLVT buffers of the clock tree make up most of the rise.

9 Targets and Results of Releases 2.0 and 2.1
=============================================

The targets of the statement of work are compared below with the figures
of release 2.0 (run 024) and of release 2.1 (run 027, the metal-only ECO of
the release 2.0 layout). The last rows are the goals and open items of
release 2.0 and the goals of the metal-only ECO.
"Sign-off" is the figure of the ``signoff`` command, and "own" that of a
project script named in the source column.

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 24 14

   * - Target
     - Limit
     - Release 2.0, run 024
     - Release 2.1, run 027
     - Source
   * - Setup, func, SS and FF
     - 0 ps
     - +71.7 ps, +415.0 ps
     - +71.7 ps, +415.0 ps
     - sign-off
   * - Setup, shift, SS and FF
     - 0 ps
     - +503.1 ps, +753.9 ps
     - +503.1 ps, +753.9 ps
     - sign-off
   * - Setup, capture, SS and FF
     - 0 ps
     - +71.7 ps, +415.0 ps
     - +71.7 ps, +415.0 ps
     - sign-off
   * - Hold, func, SS and FF
     - 0 ps
     - +27.2 ps, +10.4 ps
     - +27.2 ps, +10.4 ps
     - sign-off
   * - Hold, shift, SS and FF
     - 0 ps
     - +27.2 ps, +7.1 ps
     - +27.2 ps, +7.1 ps
     - sign-off
   * - Hold, capture, SS and FF
     - 0 ps
     - +27.2 ps, +10.4 ps
     - +27.2 ps, +10.4 ps
     - sign-off
   * - Trace port input delay
     - 450 ps
     - held in every mode
     - held in every mode
     - sign-off
   * - AXI port input and output delay
     - 500 ps, 560 ps
     - held
     - held
     - sign-off
   * - Ring input and output delay
     - 4.0 ns, 4.5 ns
     - held
     - held
     - sign-off
   * - Setup uncertainty, clk_trc, clk_noc, 100 MHz clocks
     - 30, 38, 300 ps
     - held in every mode
     - held in every mode
     - sign-off
   * - Hold uncertainty
     - 8 ps
     - held in every mode
     - held in every mode
     - sign-off
   * - Skew within each domain, macro clock pins included
     - 80 ps
     - 61.5 ps (trc, SS)
     - 61.5 ps (trc, SS)
     - own (``clock-tree-all``)
   * - Insertion delay from each clock pin, OCC included
     - 350 ps
     - 235.2 ps (trc, shift, SS)
     - 235.2 ps (trc, shift, SS)
     - own (``clock-tree-all``)
   * - Clock slew at the clock pins, TT
     - 60 ps
     - 34.2 ps
     - 34.2 ps
     - sign-off
   * - Starting utilization, aspect ratio
     - 56%, 1.5
     - 64.5% final, spare cells included
     - 64.5% final, spare cells included
     - own (``cell-mix``), sign-off
   * - Die area (frozen outline)
     - 18,260.4 um2
     - 18,260.3 um2
     - 18,260.3 um2
     - sign-off
   * - SLVT share of cells
     - 32%
     - 1.7%, 807 of 46,152 function cells (final layout)
     - 1.7%, 807 of 46,152 function cells (final layout)
     - own (``cell-mix``)
   * - Static IR drop per rail, 2 mW per macro
     - 3%
     - 0.74% VDD, 0.68% VSS
     - 0.74% VDD, 0.68% VSS
     - sign-off
   * - Signal routing layers
     - up to M7
     - M2 to M7, no net above M7
     - M2 to M7, no net above M7
     - sign-off
   * - Placed cells
     - about 50,000
     - 46,152 and 480 spare cells (41,398 after synthesis)
     - 46,152 and 480 spare cells, 6 of them in use (41,463 after
       synthesis of the 2.1 RTL)
     - own (``cell-mix``), sign-off
   * - Encoded sample bits per clk_trc cycle
     - 256
     - 256
     - 256
     - bench, workload run
   * - AXI write throughput of the workload
     - 23.0 GB/s
     - 23.76 GB/s
     - 23.76 GB/s
     - bench, workload run
   * - Trace port to FIFO write
     - 14 cycles
     - held on every live group
     - held on every live group
     - RTL assertion, every bench run
   * - OCC pulses at full rate, RTL and final netlist
     - exact count
     - exact in every capture; 637, 70 and 322 checks passed
     - exact in every capture; 637, 70 and 322 checks passed
     - own (``occ-sim``, ``occ-netlist``)
   * - Scan chains
     - every chain shifts
     - 16 of 16 (chain 12 at 781 flops)
     - 16 of 16 (chain 10 at 781 flops)
     - own (``scan-shift``)
   * - Capture determinism at eight phases
     - no flop differs
     - none on RTL (96 runs) or final netlist (256 unloads)
     - none on RTL (96 runs) or final netlist (256 unloads)
     - own (``capture-determinism``)
   * - DRC and LVS
     - no violation
     - 0 violations, LVS passed
     - 0 violations, LVS passed
     - sign-off
   * - Coverage of lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
     - sign-off
   * - Mutants caught, general and control
     - 85%, 70%
     - 93.3%, 90%
     - 93.3%, 90%
     - sign-off
   * - Workload power at TT, 2 mW per macro included
     - goal 79.5 mW
     - 49.39 mW
     - 49.40 mW
     - sign-off
   * - Hold buffers
     - none set
     - 1,341
     - 1,341, none added
     - own (``hold_classes.tcl``)
   * - Largest move of a macro clock driver by the legalizer
     - a few sites
     - 0 sites
     - 0 sites, no cell moved
     - flow log
   * - Liberty groups passed by in a layout stage log
     - none
     - 0 in every log
     - 0 in every log of the ECO
     - flow log
   * - Masks made again
     - metal and vias only
     - every mask (new layout)
     - M2 to M7 and V1 to V6; M1 and every base layer equal
     - own (``gds_layers.py``)
   * - Cells added, removed, moved, resized
     - 0
     - \-
     - 0, 0, 0, 0
     - sign-off (frozen)
   * - Nets routed again
     - at most 24, the patch's estimate
     - \-
     - 24
     - sign-off (frozen)

Figures that rest on the SRAM macros' timing or power are estimates,
because the kit gives those macros a typical view only (derated by 10% at
every corner). The worst ends in the table are named in the run record of
run 016.

10 Workload Power of Releases 1.1 and 2.0
=========================================

Sign-off measures power at TT on the workload run of the testbench and
adds the specification's 2 mW for each of the nine macros. ``make
power-breakdown`` splits the figure by group from the same activity,
parasitics and macro views, and its groups add up to sign-off's total.
The breakdown of release 1.1 (run 021) and of release 2.0 (run 024) is
given below in mW.

=============================== ============ ============
Group                           Release 1.1  Release 2.0
=============================== ============ ============
Macros, Liberty                 44.81        10.61
Macro allowance, 2 mW each      18.00        18.00
Clock tree, gates and OCCs      4.92         4.16
Flops' clock pins               9.42         7.75
Registers (data)                3.02         3.09
Logic, repair and port buffers  5.45         5.33
Hold buffers                    0.79         0.45
Total                           86.41        49.39
=============================== ============ ============

The macro clock gates saved 34.2 mW, the ten register gates 2.5 mW at the
flops' clock pins and in the tree below them, and the smaller hold repair
0.3 mW (run 024). The plan with each saving and its estimate is section
14 of the block specification. Release 2.1 reads 49.397 mW against 49.395
mW (run 027): its flag's flop is one more clock sink and its spares switch
only when the flag or a read changes.

11 Open Items at Release 2.1
============================

The items below were open at release 2.1, and none of them failed a
sign-off check.

- The design rule check of the sign-off command reads 41 of the 204 windows
  of the die, as it does for every die of this size.
- Four mutants survive the bench. Each changes behaviour only in conditions
  that the ports cannot reach in normal use, and each is listed with its
  reason in the verification plan. The bench does not check the ring
  domain's edges in shift. The clock-period sweep runs on RTL only (324 of
  324 passed on the release 2.1 RTL); the gate-level runs of sign-off use
  the sign-off periods, except the capture_history run at 0.9 and 2.5 ns.
- Where the keep ratio steps down in the last live cycles, the stream does
  not show whether those cycles were dropped (verification plan, section
  5). An end record that carries the ratio in force would show it; that is
  a change of the stream format.
- The macros' typical-only timing views make every figure that rests on
  them an estimate, the power figures included.
- The functional ECO flow (``make eco1``) writes its constraints one
  corner a session, as the layout flow does, but has not been run since
  release 1.1, because ``eco/`` holds no patch. It finds the registers whose
  next state changed by random simulation, where the metal-only ECO of
  release 2.1 finds them by an equivalence check.
- In release 2.1 the nets that gained or lost a pin were routed again whole,
  so the M6 and M7 wires that some of them had are gone and the M6, M7, V5
  and V6 masks change, although every new wire lies on M2 to M5. A route
  that kept the old wiring of those nets and added only the new branches
  would have left those four masks as they were.
- The patch stage's own proof of the patched netlist rests on the netlist
  synthesized from the release 2.1 RTL. Against a word-level reference of
  the RTL, the equivalence checker left it undecided after 810 to 920 s in
  three trials. Sign-off's RTL check proved every register of the release
  2.1 netlist equal to the RTL (run 027).
- A copy of the RTL in which the flag is seen in the cycle of the pin
  passes all twelve top-level bench runs, because no port shows the cycle
  in which a STATUS read samples; the unit bench of the flag fails it
  (verification plan, section 8). In one bench task the simulator read
  integer locals set in a timed loop as their start values, and the task
  was rewritten to collect its results in an array; other bench code that
  sets locals in timed loops was not checked for the same fault.
- The floorplan check runs on the placed layout before any ECO, and was not
  run on release 2.1, where a used spare is a function cell (DR-27).
- The macro clock drivers of the north macros stand at the open end of
  their pin channels, about 34 um from their pins, because the channels
  hold no rows beside the macros (run 022). Skew is 61.5 ps of the 80 ps
  limit, at a register behind the trace input's time gate.
- Setup slack at SS is +71.7 ps, against +148.9 ps in release 1.1, because
  the flow no longer resizes every cell after global routing (run 022).
- The trace path clock could be stopped while no capture runs, for about
  4.7 mW more (block specification, section 14.5). It was held in reserve,
  because the goal is met without it.
