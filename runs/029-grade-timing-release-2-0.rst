.. ===========================================================================
.. 029-grade-timing-release-2-0.rst
.. Release 2.0 layout timed at the 1.1 GHz grade
.. ===========================================================================

===================================================
Run 029: Release 2.0 Layout at the 1.1 GHz Grade
===================================================

1 Run
=====

The release 2.0 final database (``build/releases/2.0``, rebuilt from commit
073b183) was timed at SS at 909 and 1136 ps with
``scripts/setup_classes.tcl`` in OpenROAD, from its DEF and the flow's
final SPEF, with sign-off's SS Liberty set (the ICG arcs made unconditional
as sign-off reads them), the project's constraints with ``GRADE=1100`` and
propagated clocks. Func and capture modes were run, with slack bounds of
0, 150, 400 and 1200 ps. The placed database (``3_place.def``) was timed
the same way with ideal clocks and placement estimates. No sign-off run was
made on this layout at the grade.

2 Failing ends
==============

22 ends fail in func mode, and the same 22 in capture mode. Every one ends
in the E1 stage of an encoder.

.. code-block:: text

   setup_classes: 22 ends under 0.0 ps, -26.3 ps worst
   setup_classes:   e1_delta        9 ends  worst -26.3 ps  u_encoder_0.base[0] -> u_encoder_0.delta_e2[54]
   setup_classes:   e1_dictionary  13 ends  worst -21.5 ps  u_trace_in.sample_data_q[91] -> u_encoder_1.pointer[1]

The worst path of each class with the bound at 1200 ps is given below, in
ps. The block specification, section 17.3, gives each class's path and
fix.

================= ======= ======== ================= ======= ========
Class             Ends    Worst    Class             Ends    Worst
================= ======= ======== ================= ======= ========
E1 delta          768     -26.3    P3 rotation       1,168   +65.9
E1 dictionary     216     -21.5    P2 compaction     658     +77.1
P1 offset loop    748     +0.5     Reset tree        769     +82.6
P5 write loop     1,060   +9.1     P4 merge          2,059   +97.7
Other             14,453  +9.4     AXI ready         521     +185.0
E2 code select    1,110   +15.9    Macro read        320     +615.2
Timestamps        331     +39.0
================= ======= ======== ================= ======= ========

3 Causes
========

The worst delta path runs through a chain of FAx1 and AO32 cells, all RVT
or LVT at the sizes of synthesis, and its capture clock arrives 30 ps
before its launch clock:

.. code-block:: text

      199.9  199.9   clock network delay (propagated)
      110.5  310.4 v u_encoder_0.base[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
       43.8  456.3 v _51626_/CON (FAx1_ASAP7_75t_R)
       58.1  570.8 v _51633_/CON (FAx1_ASAP7_75t_R)
       ...
       21.5 1058.4 ^ u_encoder_0.delta_e2[54]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      169.5 1078.5   clock network delay (propagated)
                -26.3   slack (VIOLATED)

The worst dictionary path starts from an SDFHx1 whose QN drives seven loads
with 112 ps of slew, and spends 234 ps before its first XNOR2. Placed with
ideal clocks the layout had +17.5 ps on the delta class and +43.9 ps on the
dictionary class at the grade, so routing and the tree's skew took about
45 ps from each. No stage after the tree had sized these paths, because at
1000 ps none was under the zero setup margin of the repair (run 022).

4 Not run
=========

No layout was made in this run, and the release 2.0 layout was not signed
off at the grade. Hold was not timed here, since it does not depend on the
period.
