.. ===========================================================================
.. 001-clock-tree-macro-pins.rst
.. First clock tree and the macro clock pins
.. ===========================================================================

=========================================
Run 001: Clock Tree and Macro Clock Pins
=========================================

1 Run
=====

``make cts THREADS=8`` on the placed design of 42,423 cells. The tree was
built with SLVT BUFx12 cells, clock wires estimated on M5 and a skew bound of
40 ps. Each OCC was moved next to its clock pin before the tree, and the
macro clock pins were taken off and hung on the output net of the nearest
leaf buffer afterwards. Insertion and skew were measured with
``make clock-tree-all`` on ``4_cts.def``, with parasitics estimated from
placement.

2 Result
========

The register trees came out within 17 ps (clk_trc) and 9 ps (clk_noc) by the
tree builder's own count, but every macro clock pin was late:

.. code-block:: text

   trc    clk_trc   clk_trc      9107      13       280.3       206.5      73.8  u_spill_fifo.g_macro[3].u_ram.u_regfile/wclk
   noc    clk_noc   clk_noc      1188       4       202.2       133.6      68.6  u_spill_fifo.g_macro[0].u_ram.u_regfile/rclk

The capture clock path of ``u_spill_fifo.g_macro[3]`` showed the cause. Its
leaf buffer drove 31 register pins and the long wire to the macro's west
edge, 81 fF in all, so the slew at ``wclk`` was 154 ps and the wire alone
took 64 ps. The late macros also cost hold: 3,507 ends failed before repair,
the worst at macro inputs (-57.7 ps at ``wmask_in[58]``), and repair added
7,664 hold buffers.

3 Fix
=====

Each macro clock pin now gets a BUFx12 SLVT buffer of its own, placed just
west of its pin channel and fed from the net above the nearest leaf buffer
(``flow/post_cts.tcl``). The macro then sees one buffer stage and a short
wire, as the registers do.

4 Figures
=========

The table compares the two trees at SS in func mode, with parasitics
estimated from placement.

=============================== =========== ===========
Figure                          Leaf nets   Own buffer
=============================== =========== ===========
clk_trc insertion (ps)          280.3       245.2
clk_trc skew (ps)               73.8        51.6
clk_noc insertion (ps)          202.2       166.3
clk_noc skew (ps)               68.6        30.7
Hold buffers at the tree        7,664       5,420
Utilization after the tree      67.6%       66.4%
=============================== =========== ===========

5 Open
======

The macros are still the latest sinks of clk_trc, about 50 ps after the
earliest register. The fast-corner and shift figures of the second tree were
taken from the estimate only, and the routed figures are in run 004.

The scan chains account for most of the remaining hold buffers: 1,758 of the
first tree's buffers fed an SI pin directly. Stitching the chains by leaf
buffer after the tree would remove most of them and was not tried.

The insertion script reports the ring tree in func mode from the latest
arrival at each register clock pin, and with scan_mode left free that
arrival includes the unclocked path from the scan_mode port through the ring
mux select. The script read 368.0 ps for the first tree, where the clock
arrival alone was 141.5 to 163.8 ps (``report_arrival`` on
``u_reg_ring.u_noc_handshake.request_toggle_q``). The ring figures of func
mode are therefore not tree figures.
