.. ===========================================================================
.. 028-signoff-release-2-1-clean.rst
.. Clean make signoff of the release 2.1 commit
.. ===========================================================================

==========================================
Run 028: Clean Sign-off of Release 2.1
==========================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of the release commit
d4db252, with an empty HOME and an empty build folder, in 74 min 50 s. It
rebuilt release 2.0 from commit 073b183 with ``make release`` (``make gds``
in 130 s, both checksums matched), made release 2.1 on it with ``make
eco2``, and ran both sign-offs, the layer comparison and the own checks.
The final DEF and GDS of release 2.1 are those of runs 026 and 027, by the
checksums of ``runs/releases.sha256``.

.. code-block:: text

   release 2.0: every file matches runs/releases.sha256
   signoff: release 2.0
   SIGNOFF PASS scafell_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock-tree-all: PASS
   signoff: release 2.1 (metal-only ECO)
   SIGNOFF PASS scafell_tce_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   gds_layers: 45 layers compared, 12 differ, in 26.0 s
   gds_layers: PASS, every layer that differs is allowed
   clock-tree-all: PASS
   cell_mix_report: PASS
   own-checks: PASS
   signoff: sign-off and every own check passed on both releases

The release 2.0 run read the RTL and testbench of its own commit from the
release folder, and its record check compared its figures with the rows of
run 024. The release 2.1 run passed the lock, frozen, goals, both planted
faults and the record against run 027.

2 Clock trees
=============

The trc tree of both layouts, read by ``clock-tree-all`` from the final DEF
and SPEF of each, is given below in ps.

=================== ================ ================
Figure              Release 2.0      Release 2.1
=================== ================ ================
Sinks               10,160           10,161
Insertion, SS func  228.5            228.5
Insertion, SS shift 235.2            235.2
Earliest, SS func   166.9            167.0
Skew, SS            61.5             61.5
Insertion, FF shift 150.3            150.2
Skew, FF            47.0             47.0
=================== ================ ================

3 Own checks
============

Every own check passed on the release 2.1 netlist and chain file, with the
counts of run 027: OCC 637 on RTL and 70 and 322 on the netlist, reset 8 on
RTL and 8 on the netlist, scan shift 16 of 16 chains in both simulators,
and capture determinism 32 and 96 runs on RTL and 16 and 256 unloads on
the netlist.
