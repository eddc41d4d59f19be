.. ===========================================================================
.. 043-signoff-h256.rst
.. Sign-off of the deep-history layout at both grades
.. ===========================================================================

==============================================
Run 043: Sign-off of the Deep-History Layout
==============================================

1 Runs
======

The layout of ``scafell_tce_h256`` was built by ``make gds
PART=scafell_tce_h256 THREADS=8`` on main at commit b8a4c93, from synthesis
to GDS in 2 min 23 s. It is arrangement B2 of run 041 in the die of block
specification, section 19.4: 159.680 x 106.450 µm (16,997.9 µm²), the core
from (2.160, 2.160) to (157.464, 104.220) µm, a placement density of 0.91
and the default placement seed. Its final DEF has the sha256
20c4204ec5f222e7... The runs on this layout are listed below.

- ``signoff run signoff/scafell_tce_h256_1100.toml -D
  build=build/scafell_tce_h256 -j 8 --record`` (clk_trc 909 ps, clk_noc
  1136 ps) passed in 23 min 14 s in the same checkout.
- ``signoff run signoff/scafell_tce_h256.toml`` (1000 / 1250 ps) ran in
  run 045, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of a fresh
  clone of commit 8f8a911, which rebuilt this layout with the same final
  DEF and ran both parts side by side at 7 threads each. It passed. The
  1.1 GHz run of run 045 gave every figure of the run above again.
- ``make clock-tree-all PART=scafell_tce_h256 GRADE=1100`` passed on this
  build. The clock tree report at 1.0 GHz and the OCC, reset, scan shift
  and capture determinism runs at both grades' clocks (``make own-checks``)
  are those of run 045. The own checks started by hand on this build were
  stopped before they finished and are not counted.
- ``make cell-mix PART=scafell_tce_h256 PLACED_DB=.../6_final.def`` (9 s)
  and ``make empty-sites PART=scafell_tce_h256`` (1 s) passed.
- ``make eco-room DEF=.../6_final.def ECO_ROOM_BANDS=`` counted the room for
  ECO cells in 2 s, and gave release 4.0's figures again on its final DEF.
- ``make power-breakdown PART=scafell_tce_h256 GRADE=1100 THREADS=2`` split
  the power of the 1.1 GHz sign-off by group, and ``GRADE=1000`` that of the
  1.0 GHz sign-off of run 045. Both add up to sign-off's power to the
  printed digit.
- ``make views PART=scafell_tce_h256 THREADS=2`` wrote the hand-off set
  (integration notes, section 7) and read it back in 7 min 50 s
  (``views_readback: PASS``), and ``make pictures PART=scafell_tce_h256
  THREADS=2`` drew the layout in 27 s. Both ran in another checkout of commit
  d4c42e4, which changes no input of the layout, with ``BUILD`` naming this
  layout's folder and their output in that checkout's build folder.

2 Final Layout
==============

The floorplan and the routed layout are drawn below by ``make pictures``.

.. image:: release-5-0-h256-floorplan.png
   :width: 560
   :alt: Floorplan of the deep-history layout with its 13 macros and pin edges

.. image:: release-5-0-h256.png
   :width: 560
   :alt: Routed deep-history layout

The layout is compared below with release 4.0, whose layout the base part
keeps. The figures are sign-off's at 1.1 GHz unless a source is named.

=================================== ==================== ====================
Figure                              Deep history         Release 4.0
                                    (run 043)            (run 039)
=================================== ==================== ====================
Die                                 159.680 x 106.450 µm 148.020 x 98.680 µm
Die area                            16,997.9 µm²         14,606.6 µm²
Core area                           15,850.3 µm²         13,535.2 µm²
Macros                              13 (4,073.0 µm²)     9 (2,949.4 µm²)
Cell area                           8,459.0 µm²          7,961.7 µm²
Utilization after placement         78.1%                79.7%
(detailed placement log)
Utilization, final (cell mix)       79.6%, window 76%    81.1%, window 76%
                                    to 84%               to 84%
Wire length                         320,943 µm           290,729 µm
Cells after synthesis               43,648               41,366
Function cells, spare cells         49,043, 480          45,720, 480
(cell mix)
SLVT share (cell mix)               4.3%, 2,085 cells    3.2%, 1,484 cells
Clock tree, repair and hold         516, 2,696, 1,214    448, 2,241, 951
buffers (power breakdown)
Empty row sites                     none in 1,118 rows   none in 936 rows
Macro clock gates from their pins   1.8 to 2.0 µm,       1.8 to 2.0 µm,
(tree stage, FLW-0943)              all 25               all 17
Padded SDFHx1 that fit in place     128                  247
(ECO room)
=================================== ==================== ====================

The final utilization lies inside the cell mix window of the part, 76% to
84% around 80%, and 0.6 points over the 79% of the plan (block
specification, section 19.4). The die is 2.1 µm² under its limit of
17,000 µm².

The trace band, the rows west of the first pin channel, is 90.6% full after
placement and 97.5% after the hold stage by the rule of the floorplan check
(``scripts/check_floorplan.tcl`` on ``3_place.odb`` and ``4_cts.odb``, as in
run 041), the figures of B2. The check's limit of 92% holds after
placement, where it applies.

3 Sign-off
==========

Both grades read SIGNOFF PASS. The closing lines of the two runs are given
below.

.. code-block:: text

   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=26.156 synth_cells=43648
            die_area_um2=16998 core_area_um2=15850 cell_area_um2=8459 wire_length_um=3.2094e+05
            power_mw=60.73 period_ns=0.909 setup_slack_ns=0.092991 hold_slack_ns=0.009848
   SIGNOFF PASS scafell_tce_h256_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_encoded_bits_per_cycle=256 bench_axi_write_gbytes_per_s=23.76 synth_cells=43648
            die_area_um2=16998 core_area_um2=15850 cell_area_um2=8459 wire_length_um=3.2094e+05
            power_mw=58.339 period_ns=1 setup_slack_ns=0.18399 hold_slack_ns=0.009848
   SIGNOFF PASS scafell_tce_h256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals held at 1.1 GHz: 256 bits a cycle, 26.156 GB/s against 25.3,
16,998 µm² against 17,000 and 60.73 mW against 65.0. At 1.0 GHz they held
with 256 bits a cycle, 23.76 GB/s against 23.0 and the same area, and the
power has no goal at that grade. At each grade line and branch coverage
were 100% (1,001 and 481 points), and the mutant run caught 27 of 30
mutants over all modules and 17 of 20 in control logic, against bars of
85% and 70%. Every gate-level run passed on the synthesized and the final
netlist (24 of 24), and the equivalence and RTL checks proved all 12,570
registers and 365 outputs equal.

Sign-off's worst slack per mode and corner is given below, setup / hold in
ps, at each grade.

========= ================= ================= =================
Mode      SS                TT                FF
========= ================= ================= =================
1.1 GHz
func      +93.0 / +28.0     +285.0 / +18.7    +318.1 / +9.8
shift     +468.8 / +28.0    +609.8 / +18.7    +690.6 / +9.8
capture   +93.0 / +28.0     +285.0 / +18.7    +318.1 / +9.8
1.0 GHz
func      +184.0 / +28.0    +376.0 / +18.7    +409.1 / +9.8
shift     +559.8 / +28.0    +700.8 / +18.7    +781.6 / +9.8
capture   +184.0 / +28.0    +376.0 / +18.7    +409.1 / +9.8
========= ================= ================= =================

The worst setup end at SS is ``u_core.u_encoder_0.delta_e2[62]``, from the
trace input's restart flag ``group_restart_q``, in the E1 delta class of run
042. Against release 4.0 at 1.1 GHz, setup at SS is 8.3 ps under its
+101.3 ps and hold at FF 1.1 ps over its +8.7 ps. In shift mode the worst
setup at SS is +468.8 ps, at the OCC's pulse counter, against +262.7 ps in
release 4.0.

The static IR drop and the clock slew of sign-off at 1.1 GHz are given
below.

.. code-block:: text

   drop/VDD pass 0.69386 % (at most 3), 4.86 mV at u_core.u_spill_fifo.g_macro[2].u_ram.u_regfile (141.124, 87.552)
   drop/VSS pass 0.76386 % (at most 3), 5.35 mV at u_core.u_packer.record_time_p2[0]$_DFF_P_ (81.405, 42.66)
   slew/func/TT pass 29.098 ps (at most 60), u_core.u_reg_ring.buffer_copy_q[30]$_DFF_P_/CLK; 0 of 12540 pins over

The VDD drop lies at the macro of FIFO lane 2, the north-east FIFO macro, as
the plan expected (block specification, section 19.7). The worse rail is
VSS, whose worst point is a packer register beside the north-west corner of
the index table, 0.08 points over release 4.0's 0.686%. Both lie far under
the plan's worked bound of 1.8% and the limit of 3%. At 1.0 GHz the drop is
0.673% (4.71 mV) on VDD and 0.698% (4.88 mV) on VSS at the same points.
The DRC deck ran on 36 of the die's 176 windows with the default seed and
found no violation outside the 14 rules that stock blocks break too
(33,181 markers).

4 Hold at FF and the ECO Stage
==============================

The ECO stage repairs hold at FF in all three modes on its own extraction
of the routed layout, with a margin of 11 ps (``HOLD_MARGIN_ECO``), and then
setup at SS. Its report (``5_4_eco_fast.rpt``) shows that it reached its
margin in every mode, with 20 hold buffers and one resized cell:

.. code-block:: text

   Hold repair at FF on 5_3_fillcell.odb with a hold margin of 11 ps
   cells added                20
   cells resized               1
   scene            setup_before  setup_after  hold_before   hold_after
   func_fast               315.5        315.5          8.1         11.1
   shift_fast              687.6        687.6          1.3         11.1
   capture_fast            315.5        315.5          8.1         11.1

Release 4.0 ended the same stage at +8.8 ps in shift mode, under its own
margin (block specification, section 18.7). The SS session changed no cell
and read +71.6 ps of setup and +28.4 ps of hold. The worst hold at FF of
each mode is compared below between the stage and sign-off, in ps.

======== ============= ============ =============== =============== ====================================
Mode     Stage, before Stage, after Sign-off,       Sign-off,       Worst end in sign-off
                                    1.1 GHz         1.0 GHz
======== ============= ============ =============== =============== ====================================
func     +8.1          +11.1        +9.8            +9.8            ``u_encoder_0.g_entry[0].entry[32]``
                                                                    SI
shift    +1.3          +11.1        +9.8            +9.8            the same
capture  +8.1          +11.1        +9.8            +9.8            the same
======== ============= ============ =============== =============== ====================================

The last row of the stage's repair names ``u_core.u_packer.rotated_p4[490]``
SI as its worst end after the repair, at +11.100 ps, where sign-off reads
+10.9 ps.

Sign-off reads less. Its worst hold end at FF is the same in all three modes
and at both grades: the scan path from
``u_core.u_encoder_0.g_entry[11].entry[31]`` to the SI pin of
``u_core.u_encoder_0.g_entry[0].entry[32]``, at +9.8 ps, 1.3 ps under the
stage's 11.1 ps. The QN pin of one dictionary flop drives
the SI pin of the next in the chain with no cell between, and the two
flops hang on different entry clock gates, whose leaves reach the capture
flop 28 ps after the launch flop in shift mode. The ends that sign-off
reads under 11 ps at FF are counted below. They are the same at both
grades.

============ ===== ===== ======= ===============================================
Kind of end  func  shift capture Examples
============ ===== ===== ======= ===============================================
Scan path SI 14    14    14      ``g_entry[0].entry[32]`` +9.8 ps,
                                 ``u_encoder_1.g_entry[7].entry[34]`` +10.2 ps
Macro input  1     1     1       ``u_capture_ring_2.g_bank_1`` ``raddr_in[3]``
                                 +9.9 ps, an estimate
Chain head   \-    2     \-      ``u_trace_in.port_data[192]`` SI from
                                 ``scan_in[0]`` +10.3 ps
Trace port   \-    3     \-      ``u_trace_in.port_data[65]`` D from
                                 ``trc_data[65]`` +10.0 ps
Ring port    \-    \-    2       ``u_reg_ring.in_data_q[5]`` D +10.6 ps
All          15    20    17
============ ===== ===== ======= ===============================================

The stage saw none of these under its margin, and the readback of ``make
views`` reads within 0.2 ps of it. That readback times the layout in
OpenSTA, as sign-off does, but with the router's extraction that the views
carry and the constraints that the views hold, and its worst hold at FF is
+11.1 ps in func and shift mode and +10.9 ps in capture mode at both
grades. The 1.3 ps therefore lie in sign-off's own extraction and its
reading of the constraints, which the flow does not see.
``flow/config.mk`` sets the margin of 11 ps for this, since sign-off has
read up to 2.3 ps less than the stage at the same end, and here it read
1.3 ps less. No end was mended after the stage. Every
end keeps at least 9.8 ps at FF, 1.1 ps more than release 4.0 signed off
with. The two changes that block specification, section 19.9 planned for the
stage (the trace port ends timed from sign-off's reference registers and a
repair after the final extraction) are not in the flow. The trace port ends
read +10.0 ps in sign-off, and the stage had them at or above 11.1 ps.

5 Clock Tree and Own Checks
===========================

The clock tree report (``make clock-tree-all``) gives the figures below in
ps, insertion / skew per domain, from the final DEF and SPEF. Insertion is
the worst over the three modes (shift), and skew is the same in every mode.
The reports of the two grades give the same figures.

======================== ================= ================= =================
Layout, corner           trc               noc               ring
======================== ================= ================= =================
Deep history, SS         252.3 / 74.8      239.7 / 14.3      228.3 / 3.6
Deep history, FF         158.2 / 49.5      153.2 / 14.5      141.5 / 4.6
Release 4.0, SS, run 039 240.8 / 56.6      223.4 / 14.4      210.1 / 6.7
Release 4.0, FF, run 039 150.4 / 43.9      139.5 / 15.5      127.6 / 6.2
======================== ================= ================= =================

The trc tree has 10,706 sinks, 21 of them macro clock pins. At SS in func
mode its earliest sink arrives at 175.2 ps and its latest,
``u_core.u_trace_in.sample_data_q[9]``, at 250.0 ps, so the skew of 74.8 ps
keeps 5.2 ps of the 80 ps limit, against 23.4 ps in release 4.0. There the
earliest sink was the index table's clock pin at 170.3 ps and the latest
register arrived at 226.9 ps, so the early end moved 4.9 ps and the late
end 23.1 ps. The plan expected a skew near release 4.0's (block
specification, section 19.6). The tree stage read 22.3 ps between its
registers on its own estimate (latency 204.1 to 226.3 ps), before the macro
gates were hung on the tree and the wires routed. Why the latest register
arrives so much later on the extracted layout was not traced. The worst
insertion keeps 97.7 ps of the 350 ps limit.

Each of the 25 macro clock pins is driven by its own gate in the clock slot
of the macro's pin channel. The tree stage placed every gate on the free
site of its slot nearest the pin, as listed below from its log
(``4_1_cts.log``, FLW-0943). Bank 0 of each capture ring is ``u_ram`` and
bank 1 ``g_bank_1.u_ram``.

============================================ ================== ==========
Gate                                         Place (µm)         From pin
============================================ ================== ==========
``u_capture_ring_0.u_ram`` read              (20.574, 102.330)  1.8 µm
``u_capture_ring_0.u_ram`` write             (20.574, 102.060)  1.9 µm
``u_capture_ring_0.g_bank_1.u_ram`` read     (33.966, 102.330)  1.8 µm
``u_capture_ring_0.g_bank_1.u_ram`` write    (33.966, 102.060)  1.9 µm
``u_capture_ring_1.u_ram`` read              (47.358, 102.330)  1.8 µm
``u_capture_ring_1.u_ram`` write             (47.358, 102.060)  1.9 µm
``u_capture_ring_1.g_bank_1.u_ram`` read     (60.750, 102.330)  1.8 µm
``u_capture_ring_1.g_bank_1.u_ram`` write    (60.750, 102.060)  1.9 µm
``u_capture_ring_2.u_ram`` read              (20.574, 33.750)   1.9 µm
``u_capture_ring_2.u_ram`` write             (20.574, 33.480)   2.0 µm
``u_capture_ring_2.g_bank_1.u_ram`` read     (33.966, 33.750)   1.9 µm
``u_capture_ring_2.g_bank_1.u_ram`` write    (33.966, 33.480)   2.0 µm
``u_capture_ring_3.u_ram`` read              (47.358, 33.750)   1.9 µm
``u_capture_ring_3.u_ram`` write             (47.358, 33.480)   2.0 µm
``u_capture_ring_3.g_bank_1.u_ram`` read     (60.750, 33.750)   1.9 µm
``u_capture_ring_3.g_bank_1.u_ram`` write    (60.750, 33.480)   2.0 µm
``u_index_table.u_ram``                      (84.942, 43.740)   1.8 µm
``u_spill_fifo.g_macro[0].u_ram`` read       (121.230, 102.330) 1.8 µm
``u_spill_fifo.g_macro[0].u_ram`` write      (121.230, 102.060) 1.9 µm
``u_spill_fifo.g_macro[1].u_ram`` read       (121.230, 33.750)  1.9 µm
``u_spill_fifo.g_macro[1].u_ram`` write      (121.230, 33.480)  2.0 µm
``u_spill_fifo.g_macro[2].u_ram`` read       (134.622, 102.330) 1.8 µm
``u_spill_fifo.g_macro[2].u_ram`` write      (134.622, 102.060) 1.9 µm
``u_spill_fifo.g_macro[3].u_ram`` read       (134.622, 33.750)  1.9 µm
``u_spill_fifo.g_macro[3].u_ram`` write      (134.622, 33.480)  2.0 µm
============================================ ================== ==========

Every name starts with ``u_core.`` and ends with ``u_read_gate.u_icg``,
``u_write_gate.u_icg`` or, for the index table, ``u_clock_gate.u_icg``.
Gates on the north macros stand 1.8 or 1.9 µm from their pins and those on
the south macros 1.9 or 2.0 µm, as in release 4.0.

The own checks of run 045 passed at both grades with the counts below, the
same as release 4.0 (run 039), and so did its cell mix and empty site
count.

=============================== ============================= =============================
Check                           1.1 GHz                       1.0 GHz
=============================== ============================= =============================
OCC on RTL (Icarus, simulator)  637, 637                      637, 637
OCC on the final netlist        70 (Icarus), 322 (simulator)  70 (Icarus), 322 (simulator)
Four-state reset, RTL, netlist  8, 8                          8, 8
Scan shift                      16 of 16 chains, twice        16 of 16 chains, twice
Capture determinism, RTL        32 (Icarus), 96 (simulator)   32 (Icarus), 96 (simulator)
Capture determinism, netlist    16 (Icarus), 256 (simulator)  16 (Icarus), 256 (simulator)
=============================== ============================= =============================

The scan chains hold 821 or 822 flops (chains 0 to 12, trc), 592 (13 and
14, noc) and 659 (15, ring), against 780 or 781 in the trc chains of
release 4.0, and every chain shifted.

6 Power
=======

``make power-breakdown`` splits sign-off's workload power at TT by group.
The deep-history part is compared below with release 4.0 at each grade, in
mW. The release 4.0 figures are those of runs 039 and 040.

============================== ======== ======== ======== ======== ======== ========
Group                          4.0,     Deep,    Change   4.0,     Deep,    Change
                               1.1 GHz  1.1 GHz           1.0 GHz  1.0 GHz
============================== ======== ======== ======== ======== ======== ========
Capture ring macros, Liberty   0.949    1.543    +0.594   0.899    1.495    +0.596
Spill FIFO macros, Liberty     9.978    9.995    +0.017   9.568    9.486    -0.082
Index macro, Liberty           0.144    0.144    0        0.144    0.143    -0.001
Macro allowance, 2 mW each     18.000   26.000   +8.000   18.000   26.000   +8.000
Clock tree buffers             4.106    4.540    +0.434   3.742    4.138    +0.396
Clock gates                    0.200    0.187    -0.013   0.186    0.174    -0.012
OCC and clock muxes            0.042    0.036    -0.006   0.038    0.033    -0.005
Flops' clock pins              8.538    8.655    +0.117   7.764    7.878    +0.114
Registers (data)               3.270    3.342    +0.072   3.042    3.119    +0.077
Logic gates                    4.212    4.233    +0.021   3.925    3.963    +0.038
Repair buffers                 1.349    1.515    +0.166   1.259    1.416    +0.157
Port buffers                   0.218    0.194    -0.024   0.204    0.183    -0.021
Hold buffers                   0.295    0.343    +0.048   0.269    0.312    +0.043
Total                          51.302   60.730   +9.428   49.039   58.339   +9.300
============================== ======== ======== ======== ======== ======== ========

The tie cells, spare cells and the fill, decap and tap cells draw nothing
in either layout. The closing lines of the script at 1.1 GHz are given
below.

.. code-block:: text

   power_breakdown: total 60.730 mW, of which 26.000 mW is the macro allowance
   power_breakdown: clock network without the flops' clock pins 4.763 mW
   power_breakdown: sign-off gives 60.730 mW, the difference is +0.0000 mW

At 1.1 GHz the part draws 9.43 mW more than release 4.0, of which 8.00 mW
is the allowance of 2 mW for each of the four added macros. The other
1.43 mW come from these groups:

- The capture ring macros, 0.59 mW. Eight register files leak 1.031 mW
  against 0.516 mW for four, and their internal power rises by 0.08 mW.
  Each sample is written into one bank, so the write enables of a ring's
  two banks are open 0.0151 and 0.0130 of the cycles against 0.0288 for
  the one macro of release 4.0, while each bank's read enable is open
  0.0075 of the cycles against 0.0077, since a full history is read for
  twice as long. The plan estimated 1.55 mW for the eight macros, and they
  draw 1.543 mW.
- The clock tree buffers, 0.43 mW. The tree has 516 buffers against 448
  over a core 17% larger, and with 21 macro clock pins on the trc tree
  against 13.
- The repair buffers, 0.17 mW, 2,696 against 2,241.
- The flops' clock pins, 0.12 mW, and the registers, 0.07 mW, for the 537
  registers more (12,528 against 11,991), 512 of them valid-bit flops.
- The hold buffers, 0.05 mW, 1,214 against 951.

The spill FIFO macros draw 0.02 mW more, and the clock gates, the OCCs, the
port buffers and the logic gates together 0.02 mW less. By unit, each
capture ring draws 0.58 to 0.62 mW against 0.30 to 0.34 mW: its macros
0.15 mW more, its logic 0.06 to 0.12 mW more and its clock pins 0.02 mW
more. The encoders, the packer and the spill FIFO are within 0.05 mW of
release 4.0.

At 1.0 GHz the rise is 9.30 mW, 1.30 mW beyond the allowance, in the same
groups: the capture ring macros 0.60 mW, the clock tree buffers 0.40 mW,
the repair buffers 0.16 mW, the flops' clock pins and registers 0.19 mW,
the hold buffers 0.04 mW and the logic gates 0.04 mW. The spill FIFO
macros draw 0.08 mW less than release 4.0 at this grade, and the other
groups 0.04 mW less. The estimate of 60.4 mW at 1.1 GHz and about 58.0 mW
at 1.0 GHz in block specification, section 19.7 lies 0.3 mW under both
figures.

7 ECO Room
==========

``scripts/eco_room.py`` counts the ECO cells that fit in the free row runs
of the final layout, with two sites of padding on each side of a
functional ECO's new cell, as in block specification, section 18.1. Its
totals are given below.

=============================== ============ ============
Item                            Deep history Release 4.0
=============================== ============ ============
Free rows                       662.0 µm²    733.3 µm²
Runs of free rows               9,648        9,664
SDFHx1 with padding             128          247
NAND2x1 with padding            1,558        2,005
BUFx2 without padding           5,509        6,376
=============================== ============ ============

The larger die has 71.3 µm² less free row area than release 4.0. The 13
macros with their keep-outs and pin channels take most of the larger core,
so its rows grew by less than the 497 µm² of added cells. The median run
is again three sites. The 128 registers are about half of release 4.0's
247. No ECO was replayed on this layout, and the metal-only path
through the 480 spare cells does not depend on this room.

8 Not Run
=========

The items below were not run or not checked for this record.

- Other placement seeds and thread counts.
- The DRC windows that the default seed did not draw (140 of 176).
- An ECO replayed on the layout.
- Where the trc skew of 74.8 ps comes from, and which part of sign-off's
  extraction takes 1.3 ps of hold from the scan path ends. Both figures pass
  their limits.
- ``make views`` and ``make pictures`` in the build that sign-off read. Both
  read the same layout files.
