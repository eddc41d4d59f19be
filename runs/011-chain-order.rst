.. ===========================================================================
.. 011-chain-order.rst
.. Scan chains reordered by clock leaf after the tree, a trial
.. ===========================================================================

=====================================
Run 011: Chain Order by Clock Leaf
=====================================

1 Run
=====

The clock tree stage of run 010 added 6,166 hold buffers, and most of them
end on the SI pins of scan flops. The chains are stitched by location before
the tree, so two neighbours in a chain often hang on different leaf buffers,
and the short hop from QN to SI then meets the skew between the two leaves.

A scratch copy of the flow of run 010 got one more step in the tree hook,
ahead of the timing repair. It walks each chain from its ``scan_in`` buffer
and reorders the flops so that those of one leaf net follow each other, in
the order in which the chain first reaches each leaf. The head and the last
flop stay in place, so the chain lengths and the chain ends are unchanged.
This first version also passed through buffers on the chain nets, and found
none.
The copy was built with ``make gds THREADS=8`` and judged with
``signoff run --only slack,electrical,placement -j 8`` and ``make
scan-shift`` on its final netlist.

2 Result
========

All 16 chains were reordered (11,727 flops moved). They lie on 758 leaf
nets together, from 17 on chain 14 to 97 on chain 1. The figures are
compared with run 010 below.

============================= =============== ===============
Figure                        Run 010         Run 011
============================= =============== ===============
Hold ends found, func repair  3,856           2,334
Hold buffers, func repair     6,056           4,592
Hold buffers, shift repair    110             103
Placed cells                  51,924          50,324
Cell area                     8,377.3 µm²     8,258.9 µm²
Utilization                   66.8%           66.1%
Global route wire length      427,801 µm      429,773 µm
Setup, func, SS               +161.7 ps       +160.0 ps
Hold, every mode, FF          +12.2 ps        +10.0 ps
Scan shift, 16 chains         passed          passed
============================= =============== ===============

The reorder saved a quarter of the hold buffers and 1.4% of the cell area,
and slack, electrical and placement still passed. With at most 758 changes
of leaf along the chains, most of the 2,334 ends that remain must lie
between flops of one leaf. There the short QN to SI hop alone falls under
the repair's 15 ps hold margin, so the bulk of the buffers comes from that
margin and not from the chain order.

3 Outcome
=========

The step was taken into the flow (``flow/scan_order.tcl``, sourced by the
tree hook), and run 012 repeats the whole sign-off with it. A smaller hold
margin on SI ends alone would address the remaining buffers and has not
been tried.
