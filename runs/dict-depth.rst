.. ===========================================================================
.. dict-depth.rst
.. Dictionary depth against the planned cell count
.. ===========================================================================

=====================================
Run Record: Dictionary Depth
=====================================

The dictionary depth is the one parameter that moves the block's size. The
plan asks for the depth in the accepted range of 4 to 12 that comes nearest
50,000 placed cells.

Synthesis was run three times on the same RTL (commit 9f5265b), at the slow
corner with registers kept, changing only the default of ``DICT_DEPTH`` in a
scratch copy of the top. The cell counts are the synthesis tool's own, before
scan, placement and repair. The placed count at depth 8 comes from the first
placement of that RTL, which added 3,080 cells (tie, buffer and repair cells)
to the synthesized netlist.

The results are listed below.

===== ============ =========== ================== ========================
Depth Synth cells  Registers   Synth slack (est.) Placed cells
===== ============ =========== ================== ========================
4     36,689       9,904       -19 ps (clk_trc)   not placed
8     39,346       10,952      -9 ps (clk_trc)    42,423
12    42,140       12,000      -3 ps (clk_trc)    not placed; about 45,200
===== ============ =========== ================== ========================

Each step of depth adds about 680 cells over the four channels. No depth in
the range reaches 50,000 placed cells. Depth 12 comes nearest, at about 45,000,
so it is chosen, and its E1 loop still met the clock in the synthesis
estimate. The design is not padded to reach the planned count. The placed
count at depth 12 is given by the placement runs in the run table.
