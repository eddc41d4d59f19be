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
commit 883d6e3) holds the 77.5% outline of run 037 with slot fix 2. Its
placed database (``3_place.def``) and that of release 3.0 (run 032) were
timed with ``scripts/setup_classes.tcl`` in OpenROAD (``-threads 3``), each
in about 30 s, with these inputs:

- sign-off's SS Liberty set, the ICG arcs made unconditional in copies that
  the script writes, as ``mk/views.mk`` makes them,
- ``constraints/func.sdc`` with ``GRADE=1100`` (909 / 1136 ps),
- ideal clocks (``IDEAL=1``) and placement estimates from
  ``flow/set_rc.tcl``,
- slack bounds of 150 and 1200 ps.

The final databases were then timed the same way from ``6_final.def`` and
the flow's ``6_final.spef``, with propagated clocks, in about 65 s each. In
release 4.0 that SPEF equals ``5_4_eco_slow.spef``. Every run found the
same 73 registers without a setup check and was given ``UNCHECKED_MAX=73``.
They are the 64 spare flops, eight flops of the two OCCs and the one
tied-low bit of ``u_reg_ring.noc_answer_data`` that heads scan chain 13.

2 Placement
===========

The flow's own placement report (``3_place_worst.rpt``, the worst end of
each group at SS with ideal clocks) is compared below for both layouts.

========= ============================================= ========= =========
Group     Worst end in release 4.0                      R3.0 (ps) R4.0 (ps)
========= ============================================= ========= =========
clk_trc   ``u_trace_in.history_time[47]``               +95.7     +81.2
clk_noc   ``u_axi_writer.pop_budget_q[7]``              +204.7    +222.8
clk_ring  ``ring_out_valid``                            +4703.7   +4803.4
path      ``u_reg_ring.u_trc_handshake.u_target_sync``  +320.3    +344.1
scan_clk  ``u_ring_scan_clock.u_gate.u_icg/ENA``        +9550.7   +9550.6
========= ============================================= ========= =========

Release 3.0 has the same worst ends except in clk_noc, where its worst is
``axi_wvalid``.

The class script reads the same clk_trc end at +168.5 ps in release 4.0.
The path (``u_trace_in.state[1]`` through seven FAx1 carry stages to
``history_time[47]``) was timed again in both timers with the same SS
Liberty set and ``3_place.sdc``. The flow's timer gives each FAx1 carry output
7 to 19 ps more than OpenROAD, 83 ps in all. The flow's placement report
is therefore pessimistic on adder chains, and the classes below compare the
two layouts in one timer. The classes are described in the block
specification, section 17.3.

The worst slack of each class is listed below in ps, with the number of
ends under 150 ps in parentheses where there are any.

================= ============ ============ ============ ============
Class             R3.0         R4.0         R3.0         R4.0
                  placement    placement    final        final
================= ============ ============ ============ ============
E1 delta          +120.4 (13)  +141.0 (2)   +133.0 (16)  +107.9 (17)
E1 dictionary     +127.7 (4)   +142.8 (3)   +137.9 (9)   +123.8 (52)
E2 code select    +167.5       +193.2       +123.4 (3)   +107.9 (3)
P1 offset loop    +144.7 (1)   +134.5 (2)   +136.5 (1)   +137.1 (7)
P2 compaction     +224.2       +166.4       +161.7       +138.5 (14)
P3 rotation       +176.3       +142.6 (4)   +172.8       +135.8 (2)
P4 merge          +223.1       +207.6       +171.3       +176.6
P5 write loop     +110.1 (2)   +111.6 (2)   +175.4       +192.8
Timestamps        +118.5 (27)  +87.3 (9)    +152.9       +167.0
Reset tree        +200.5       +160.0       +175.8       +157.2
AXI ready         +233.3       +222.8       +215.7       +215.6
Macro read        +594.1       +592.9       +615.0       +623.4
Other             +113.6 (5)   +142.4 (1)   +150.8       +120.3 (12)
All ends          +110.1 (52)  +87.3 (23)   +123.4 (29)  +107.9 (107)
================= ============ ============ ============ ============

The script's summary of the release 4.0 placement, with the bound at 150 ps:

.. code-block:: text

   setup_classes: 73 registers without a setup check
   setup_classes: 23 ends under 150.0 ps, 87.3 ps worst
   setup_classes:   timestamps           9 ends  worst    87.3 ps  u_trace_in.state[1]$_SDFF_PP0_/QN -> u_trace_in.live_remaining[31]$_SDFFE_PP0P_/D
   setup_classes:   p5_write_loop        2 ends  worst   111.6 ps  u_packer.write_position[1]$_SDFF_PP0_/QN -> u_packer.backlog_low$_SDFF_PP1_/D
   ...
   setup_classes:   p3_rotation          4 ends  worst   142.6 ps  u_packer.offset_p3[0]$_DFF_P_/QN -> u_packer.rotated_p4[214]$_DFF_P_/D

The placed layout is drawn below from ``3_place.def`` by
``flow/picture.tcl``, cut to 32 colours.

.. image:: place-compact-die.png

3 Final Layout
==============

The worst end of the release 4.0 final layout is an E1 delta path, whose
capture clock arrives 34.1 ps before its launch clock:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                         198.6  198.6   clock network delay (propagated)
        7    4.7   53.0   71.7  270.2 v u_trace_in.group_valid_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
       22   31.1   54.1   48.9  319.1 v _42429_/Y (OR2x6_ASAP7_75t_SL)
       47   27.1   74.5   59.7  378.9 v rebuffer3261/Y (BUFx3_ASAP7_75t_SL)
      ...
        1    0.9   75.6   38.7  890.3 ^ _52570_/CON (FAx1_ASAP7_75t_R)
        1    0.7   49.4   32.5  922.8 v _52570_/SN (FAx1_ASAP7_75t_R)
        1    0.7   21.7   16.8  939.6 ^ _52571_/Y (INVx1_ASAP7_75t_L)
                         164.5 1073.5   clock network delay (propagated)
                         -30.0 1043.5   clock uncertainty
                          33.2 1076.7   clock reconvergence pessimism
                         -29.1 1047.6   library setup time
                               107.9   slack (MET)

It starts at the group valid flag, which an OR2x6 and a BUFx3 fan out to 22
and 47 loads, and ends in the last full adder of the delta subtractor.

4 Reading
=========

Placed in the compact die, the netlist is 22.8 ps worse at its worst end
than in release 3.0 but has fewer ends near it, 23 under 150 ps against 52.
The worst placed end is the 32-bit ``live_remaining`` down counter, whose
borrow chain of OR gates starts from ``u_trace_in.state[1]`` with a fanout
of 11. The E1 classes place better than in release 3.0, and the packer's
compaction and rotation lose 58 and 34 ps in the narrower packer band
(block specification, section 18.2). The
tree, the setup repairs after the tree and after global routing (margin
50 ps) and the ECO stage then lift every class above +107 ps. The timestamp
class gains 80 ps, and the final worst end moves to the E1 delta and E2
code select paths at +107.9 ps, 15.5 ps under release 3.0. The compact die
ends with more ends near its worst, 107 under 150 ps against 29. Of these,
45 are the enables of the dictionary entry gates
(``u_entry_gate.u_icg/ENA``, all 12 of three encoders and 9 of the fourth),
23 belong to the packer's P1 to P3 classes and 8 to the segment's
``append_page``. No class fails at the grade.

5 Not Run
=========

Only func mode at SS was timed here. Capture and shift mode, hold at FF and
the 1.0 GHz grade were not, and neither were other placement seeds. These
figures come from the class script in OpenROAD and are not sign-off's. The
sign-off of the release 4.0 layout is a later run.
