.. ===========================================================================
.. 042-first-placement-h256.rst
.. First placement of the deep-history part, setup by class
.. ===========================================================================

==================================================
Run 042: First Placement of the Deep-History Part
==================================================

1 Run
=====

The layout B2 of run 041 (``make grt PART=scafell_tce_h256 THREADS=6`` at
commit f19dc3b, in ``build/scafell_tce_h256``) is the first placement of the
deep-history part in the arrangement that it keeps. Its placed database
(``3_place.def``), that of trial B of run 041 and that of release 4.0 were
timed with ``scripts/setup_classes.tcl`` in OpenROAD at two threads, each in
about 50 s, with these inputs:

- the SS Liberty set of ``flow/config_h256.mk`` (``SLOW_LIB_FILES``, which is
  sign-off's), with the ICG arcs made unconditional in copies that the
  script writes,
- ``constraints/func.sdc`` with ``GRADE=1100`` (909 / 1136 ps),
- ideal clocks (``IDEAL=1``) and placement estimates from
  ``flow/set_rc.tcl``,
- slack bounds of 150 and 1200 ps.

.. code-block:: text

   R=build/scafell_tce_h256/layout/results/asap7/scafell_tce_h256/base
   DB=$R/3_place.def MODE=func GRADE=1100 IDEAL=1 SLACK_BOUND=150 UNCHECKED_MAX=73 \
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RC_TCL=flow/set_rc.tcl COPIES=build/lib_copies \
   LIBS="$SLOW_LIB_FILES" LEFS="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS" OUT=build/setup_classes_place.tsv \
       openroad -exit -no_init -threads 2 scripts/setup_classes.tcl

Both deep-history layouts have the same 72 registers without a setup check,
the 64 spare flops and eight flops of the two OCCs. The run on trial B
repeated the figures of run 041 (+65.6 ps, 166 ends under 150 ps), and the
run on release 4.0 repeated every class of run 038.

2 Placement
===========

The flow's own placement report (``3_place_worst.rpt``, the worst end of
each group at SS with ideal clocks) is compared below.

========= ====================================================== ========= ========= =========
Group     Worst end, B2                                          B2 (ps)   B (ps)    R4.0 (ps)
========= ====================================================== ========= ========= =========
clk_trc   ``u_core.u_packer.backlog_high``                       +61.0     +65.0     +61.7
clk_noc   ``axi_bready``                                         +105.6    +232.0    +182.2
clk_ring  ``ring_out_valid``                                     +4754.2   +4848.7   +4677.7
path      ``u_core.u_reg_ring.u_trc_handshake.u_target_sync``    +514.0    +614.4    +513.1
scan_clk  ``u_core.u_ring_scan_clock.u_gate.u_icg/ENA``          +9550.3   +9551.9   +9551.8
========= ====================================================== ========= ========= =========

The class script reads the same clk_trc end at +61.7 ps, so on this end the
two timers agree, unlike the adder chain of run 038. The worst slack of each
class is listed below in ps, with the number of ends under 150 ps in
parentheses where there are any. The classes are described in the block
specification, section 17.3.

================= ============ ============ ============
Class             R4.0         B            B2
                  placement    placement    placement
================= ============ ============ ============
E1 delta          +94.5 (50)   +89.8 (46)   +79.4 (47)
E1 dictionary     +87.4 (38)   +65.6 (26)   +105.5 (9)
E2 code select    +184.3       +138.9 (2)   +134.1 (2)
P1 offset loop    +157.0       +69.0 (14)   +79.3 (64)
P2 compaction     +184.0       +117.9 (45)  +121.6 (33)
P3 rotation       +148.8 (3)   +179.7       +167.0
P4 merge          +186.4       +166.4       +223.8
P5 write loop     +80.4 (3)    +76.2 (2)    +61.7 (5)
Timestamps        +112.1 (14)  +119.8 (9)   +138.5 (6)
Reset tree        +174.2       +195.6       +103.0 (1)
AXI ready         +221.4       +231.9       +227.9
Macro read        +592.9       +459.8       +457.7
Other             +113.3 (7)   +66.4 (22)   +96.1 (22)
All ends          +80.4 (115)  +65.6 (166)  +61.7 (189)
================= ============ ============ ============

The script's summary of B2 with the bound at 150 ps:

.. code-block:: text

   setup_classes: 72 registers without a setup check
   setup_classes: 189 ends under 150.0 ps, 61.7 ps worst
   setup_classes:   reset_tree           1 ends  worst   103.0 ps  u_core.u_reset_sync_noc.reset_q$_DFF_P_/QN -> axi_bready
   setup_classes:   p5_write_loop        5 ends  worst    61.7 ps  u_core.u_packer.end_start[4]$_DFFE_PP_/QN -> u_core.u_packer.backlog_high$_SDFF_PP0_/D
   setup_classes:   p1_offset_loop      64 ends  worst    79.3 ps  u_core.u_encoder_1.code_length[0]$_DFF_P_/QN -> u_core.u_packer.append_position[13]$_SDFFE_PP0P_/D
   setup_classes:   e1_delta            47 ends  worst    79.4 ps  u_core.u_trace_in.group_restart_q$_SDFF_PP0_/QN -> u_core.u_encoder_1.delta_e2[63]$_DFF_P_/D
   setup_classes:   other               22 ends  worst    96.1 ps  u_core.u_encoder_1.code_length[0]$_DFF_P_/QN -> u_core.u_segment.append_page[1]$_SDFFE_PP0P_/D
   setup_classes:   e1_dictionary        9 ends  worst   105.5 ps  u_core.u_trace_in.sample_data_q[152]$_DFF_P_/QN -> u_core.u_encoder_2.pointer[1]$_SDFFE_PP0P_/D
   ...
   setup_classes:   timestamps           6 ends  worst   138.5 ps  u_core.u_trace_in.state[0]$_SDFF_PP0_/QN -> u_core.u_trace_in.record_time_q[14]$_DFF_P_/D

The placed layout is drawn below from ``3_place.def`` by
``flow/picture.tcl`` (``WIDTH=700``), cut to 32 colours.

.. image:: place-h256.png

3 Worst Paths
=============

The worst end is the packer's backlog flag, as in release 4.0. Its path runs
from ``end_start[4]`` through 21 gates, two of them full adders, and ends on
an SDFHx2:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4    3.3   59.7   98.7   98.7 v u_core.u_packer.end_start[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        2    1.3   15.6   39.1  137.8 v _052009_/Y (OR2x2_ASAP7_75t_L)
       ...
       10    6.1   49.5   28.6  319.7 v _052026_/Y (INVx1_ASAP7_75t_SL)
        6    3.0   46.4   34.5  354.2 ^ rebuffer3739/Y (INVx1_ASAP7_75t_L)
       ...
        1    1.6   51.1   23.6  634.5 v _072245_/CON (FAx1_ASAP7_75t_SL)
        1    0.9   53.3   31.1  665.6 ^ _072246_/CON (FAx1_ASAP7_75t_SL)
        1    1.1   16.6   65.6  731.2 v _072248_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.5   37.8   22.4  753.6 ^ _072249_/Y (NAND2x1_ASAP7_75t_R)
        1    0.5   16.0   24.3  777.9 ^ _072268_/Y (AO32x1_ASAP7_75t_SL)
                          -39.4  839.6   library setup time
                                  61.7   slack (MET)

The worst delta end starts at the restart flag of the trace input, which
fans out through an INVx3 with 16 loads and a BUFx3 with 35, and is
184.9 ps into the path after them. The P1 loop has 64 ends under 150 ps
against 14 in B. Fourteen are those of B, from ``u_encoder_1.code_length``
to ``append_position``, ``end_p2`` and ``span_p2``, whose worst path runs
through seven FAx1 carry stages. The other 50 are ``pair_high_p2`` from
``u_encoder_2.code_length``, at +94.2 to +149.8 ps, which were +165.8 ps at
worst in B.

Two classes moved for reasons of the deep-history part itself. The macro
read paths lost 135 ps against release 4.0. There the read data went from
the macro's pin to the register with no gate between. Here they pass the
bank multiplexer of block specification, section 19.1, an AO32x1 that
drives 10.3 fF with a slew of 163 ps, which adds 102.4 ps and raises the
register's setup time to 68.7 ps:

.. code-block:: text

        1    4.6    8.8  239.8  239.8 ^ u_core.u_capture_ring_3.u_ram.u_regfile/rdata_out[43] (fakeregfile_128x64)
        1   10.3  163.0  102.4  342.2 ^ _056968_/Y (AO32x1_ASAP7_75t_R)
                  164.9   10.4  352.6 ^ u_core.u_capture_ring_3.data_present[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                          -68.7  810.3   library setup time
                                 457.7   slack (MET)

The reset tree class fell from +174.2 ps to +103.0 ps at ``axi_bready``,
an output that the noc reset drives. The pin stands at the south-east corner,
and the path from ``u_reset_sync_noc`` runs through five levels of the
reset's buffer tree, with fanouts up to 23, to the port buffer beside the
pin. In B the same path read +291.6 ps, with that reset synchronizer 11.6 µm
further north.

4 Reading
=========

The deep-history netlist placed in arrangement B2 is 18.7 ps worse at its
worst end than release 4.0 at placement in the class script, and 0.7 ps
worse in the flow's report. It has 189 ends under 150 ps, against 115, most
of them in the encoders (47 delta and 9 dictionary ends), the packer's P1
loop (64) and P2 compaction (33). B differs from B2 only in the FIFO
columns, 3.5 µm further west, and in the thread count, yet the dictionary
ends gained 39.9 ps in B2 and the P5 write loop and the reset tree lost
14.5 ps and 92.6 ps, which shows how far one placement moves these classes.
These are placement estimates with ideal clocks, which the tree, the
repairs after the tree and after global routing (margin 50 ps) and the ECO
stage then change. The global route of B2 ended at +64.7 ps after its
repair, at ``u_core.u_encoder_3.payload_e3[0]`` (run 041). No class fails
at the grade.

5 Not Run
=========

Only func mode at SS was timed here, at placement. Capture and shift mode,
hold at FF, the 1.0 GHz grade and other placement seeds were not. The
figures come from the class script in OpenROAD and are not sign-off's. The
ECO stage's setup and hold figures of this layout are not known yet. The
detailed route, the ECO stage and sign-off of the layout follow in later
records.
