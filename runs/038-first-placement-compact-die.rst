.. ===========================================================================
.. 038-first-placement-compact-die.rst
.. First placement of the compact die, setup by class
.. ===========================================================================

==================================================
Run 038: First Placement of the Compact Die
==================================================

1 Run
=====

The release 4.0 build (``build/scafell_tce``, ``make gds THREADS=8`` at
commit d981d74) holds the 80% outline of run 037 at a placement density of
0.91, with the slot blockages of run 037, section 6.2. Its placed database
(``3_place.def``) and that of release 3.0 (run 032) were timed with
``scripts/setup_classes.tcl`` in OpenROAD (``-threads 3``), each in about
35 s, with these inputs:

- sign-off's SS Liberty set, the ICG arcs made unconditional in copies that
  the script writes, as ``mk/views.mk`` makes them,
- ``constraints/func.sdc`` with ``GRADE=1100`` (909 / 1136 ps),
- ideal clocks (``IDEAL=1``) and placement estimates from
  ``flow/set_rc.tcl``,
- slack bounds of 150 and 1200 ps.

The final databases were then timed the same way from ``6_final.def`` and
the flow's ``6_final.spef``, with propagated clocks, in 60 to 81 s each. In
both layouts that SPEF is byte for byte ``5_4_eco_slow.spef``. Every run
found the same 73 registers without a setup check and was given
``UNCHECKED_MAX=73``. They are the 64 spare flops, eight flops of the two
OCCs and the one tied-low bit of ``u_reg_ring.noc_answer_data`` that heads
scan chain 13.

2 Placement
===========

The flow's own placement report (``3_place_worst.rpt``, the worst end of
each group at SS with ideal clocks) is compared below for both layouts.

========= ================================================= ========= ===============================================
Group     Worst end, R3.0                                   R3.0 (ps) Worst end, R4.0 and slack (ps)
========= ================================================= ========= ===============================================
clk_trc   ``u_trace_in.history_time[47]``                   +95.7     ``u_trace_in.history_time[39]``, +61.7
clk_noc   ``axi_wvalid``                                    +204.7    ``axi_bready``, +182.2
clk_ring  ``ring_out_valid``                                +4703.7   ``ring_out_valid``, +4677.7
path      ``u_reg_ring.u_trc_handshake.u_target_sync``      +320.3    ``u_spill_fifo.u_trc_sync``, +513.1
scan_clk  ``u_ring_scan_clock.u_gate.u_icg/ENA``            +9550.7   ``u_ring_scan_clock.u_gate.u_icg/ENA``, +9551.8
========= ================================================= ========= ===============================================

The class script reads the same clk_trc end at +149.2 ps. The path
(``u_trace_in.state[1]`` through six FAx1 carry stages to
``history_time[39]``) was timed again in both timers with the same SS
Liberty set and ``3_place.sdc``. The flow's timer gives each FAx1 carry
output 10.6 to 16.7 ps more than OpenROAD, 77.7 ps in all, and the whole
path 87.5 ps more. The 77.5% layout showed the same gap (83 ps on seven
stages). The flow's placement report is therefore pessimistic on adder
chains, and the classes below compare the two layouts in one timer. The
classes are described in the block specification, section 17.3.

The worst slack of each class is listed below in ps, with the number of
ends under 150 ps in parentheses where there are any.

================= ============ ============ ============ ============
Class             R3.0         R4.0         R3.0         R4.0
                  placement    placement    final        final
================= ============ ============ ============ ============
E1 delta          +120.4 (13)  +94.5 (50)   +133.0 (16)  +122.5 (16)
E1 dictionary     +127.7 (4)   +87.4 (38)   +137.9 (9)   +134.7 (18)
E2 code select    +167.5       +184.3       +123.4 (3)   +122.7 (4)
P1 offset loop    +144.7 (1)   +157.0       +136.5 (1)   +109.0 (8)
P2 compaction     +224.2       +184.0       +161.7       +153.4
P3 rotation       +176.3       +148.8 (3)   +172.8       +158.3
P4 merge          +223.1       +186.4       +171.3       +156.5
P5 write loop     +110.1 (2)   +80.4 (3)    +175.4       +114.4 (2)
Timestamps        +118.5 (27)  +112.1 (14)  +152.9       +142.2 (1)
Reset tree        +200.5       +174.2       +175.8       +165.1
AXI ready         +233.3       +221.4       +215.7       +197.2
Macro read        +594.1       +592.9       +615.0       +619.0
Other             +113.6 (5)   +113.3 (7)   +150.8       +95.9 (15)
All ends          +110.1 (52)  +80.4 (115)  +123.4 (29)  +95.9 (64)
================= ============ ============ ============ ============

The script's summary of the release 4.0 placement, with the bound at 150 ps:

.. code-block:: text

   setup_classes: 73 registers without a setup check
   setup_classes: 115 ends under 150.0 ps, 80.4 ps worst
   setup_classes:   p5_write_loop        3 ends  worst    80.4 ps  u_packer.write_position[7]$_SDFF_PP0_/QN -> u_packer.backlog_high$_SDFF_PP0_/D
   setup_classes:   e1_dictionary       38 ends  worst    87.4 ps  u_trace_in.sample_data_q[221]$_DFF_P_/QN -> u_encoder_3.pointer[1]$_SDFFE_PP0P_/D
   setup_classes:   e1_delta            50 ends  worst    94.5 ps  u_encoder_3.base[0]$_SDFFE_PP0P_/QN -> u_encoder_3.delta_e2[19]$_DFF_P_/D
   ...
   setup_classes:   p3_rotation          3 ends  worst   148.8 ps  u_packer.offset_p3[2]$_DFF_P_/QN -> u_packer.rotated_p4[370]$_DFF_P_/D

The placed layout is drawn below from ``3_place.def`` by
``flow/picture.tcl`` (``WIDTH=700``), cut to 32 colours.

.. image:: place-compact-die.png

3 Final Layout
==============

The worst end of the release 4.0 final layout is the segment counter,
whose capture clock arrives 38.4 ps before its launch clock:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                         219.5  219.5   clock network delay (propagated)
        6    6.0   86.3  132.6  352.2 v u_segment.segment_count[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        3    1.9   21.7   58.6  410.8 v _50042_/Y (OR2x2_ASAP7_75t_R)
       ...
        5    3.2   28.1   48.1  763.5 v _50089_/Y (OR2x2_ASAP7_75t_R)
        3    2.2   35.5   58.7  822.2 v _50097_/Y (OR3x1_ASAP7_75t_R)
        1    0.6   15.9   48.7  900.7 v _50106_/Y (XOR2x2_ASAP7_75t_R)
        1    0.6   14.5   14.7  961.3 ^ _50108_/Y (INVx1_ASAP7_75t_R)
                         181.1 1090.1   clock network delay (propagated)
                         -30.0 1060.1   clock uncertainty
                          26.2 1086.4   clock reconvergence pessimism
                         -29.1 1057.2   library setup time
                                 95.9   slack (MET)

It runs from bit 0 of the saturating 16-bit ``segment_count`` through nine
OR2x2 gates of its increment to bit 13, all in RVT cells.

4 Reading
=========

Placed in the 80% die, the netlist is 29.7 ps worse at its worst end than in
release 3.0 and has more ends near it, 115 under 150 ps against 52. The
worst placed end is the packer's backlog flag, whose path fans out through
an INVx4 and an AND2x4 to 48 and 40 loads. Most of the near ends belong to
the encoders, 50 delta and 38 dictionary ends. The tree, the setup repairs
after the tree and after global routing (margin 50 ps) and the ECO stage
then lift every class above +95 ps. The final worst end is 27.5 ps under
release 3.0, with 64 ends under 150 ps against 29. Of these, 16 are
delta registers (``delta_e2``), 10 the enables of the dictionary entry gates
(``u_entry_gate.u_icg/ENA``), 8 belong to the packer's P1 loop and 8 to the
segment's ``append_page``. Against release 3.0, the P1 loop loses 27.5 ps
and the P5 write loop 61.0 ps on the final layout. No class fails at the
grade.

The 77.5% layout of the earlier release 4.0 build (r77 in run 037) read
+87.3 ps with 23 ends under 150 ps when placed, and +107.9 ps with 107 ends
when final, in the same script. The 80% layout is 12.0 ps lower at its final
worst end, but has 43 fewer ends under 150 ps.

5 Not Run
=========

Only func mode at SS was timed here. Capture and shift mode, hold at FF and
the 1.0 GHz grade were not, and neither were other placement seeds. These
figures come from the class script in OpenROAD and are not sign-off's. The
release 4.0 layout has had no sign-off run yet.
