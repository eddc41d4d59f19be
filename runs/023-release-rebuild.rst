.. ===========================================================================
.. 023-release-rebuild.rst
.. Releases 1.0 and 1.1 rebuilt from their commits
.. ===========================================================================

=================================================
Run 023: Releases 1.0 and 1.1 from Their Commits
=================================================

1 Run
=====

Each release was rebuilt by ``make release`` in a folder of its own, moved
under a scratch build folder, one build at a time:

.. code-block:: text

   make release RELEASE=1.1 RELEASES=build/h_release/releases
   make release RELEASE=1.0 RELEASES=build/h_release/releases

The target wrote a ``git archive`` of the release commit (5d1dd2d for
release 1.1, e042423 for release 1.0) into the empty folder, ran the goals
of the release there at 8 threads, and compared the final DEF and GDS
with ``runs/releases.sha256``. Release 1.1 took 3 min 25 s (``make gds``
122 s, ``make eco1`` 71 s) and release 1.0 took 2 min 29 s (``make gds``
144 s), with other simulations running on the machine. Both ended with
exit status 0.

.. code-block:: text

   release 1.1: make gds took 122 s
   release 1.1: make eco1 took 71 s
   release 1.1: def build/scafell_tce/layout/results/asap7/scafell_tce/base/6_final.def matches
   release 1.1: gds build/scafell_tce/layout/results/asap7/scafell_tce/base/6_final.gds matches
   release 1.1: def build/scafell_tce/eco1/layout/results/asap7/scafell_tce/base/6_final.def matches
   release 1.1: gds build/scafell_tce/eco1/layout/results/asap7/scafell_tce/base/6_final.gds matches
   release 1.1: every file matches runs/releases.sha256

The list was written from a rebuild of release 1.1 made by hand in
another folder, with ``make gds THREADS=8`` and then ``make eco1
THREADS=8`` in a ``git archive`` of 5d1dd2d. The runs of the target are
therefore a second build of release 1.1, and a second and third build of
the release 1.0 layout, the third from its own commit.

2 Dates in the GDS
==================

The GDS of each build holds the time of its run in the BGNLIB record and
in each of the 230 BGNSTR records (for example 2026-12-25 12:57:50 in the
hand rebuild of release 1.1 and 13:06:02 in the target's). The plain
sha256 of the GDS therefore differs between two builds of one release. A
comparison of the two release 1.1 builds, record by record, found those
231 records to be the only ones that differ, in both the release 1.0 and
the release 1.1 GDS, and so did a comparison of the release 1.0 GDS from
e042423 with that of the hand rebuild. The DEF holds no date, and each
DEF was equal byte for byte to that of the hand rebuild. A gds row of the list is therefore
the sha256 of the GDS with the twelve date fields of every BGNLIB and
BGNSTR record set to zero (``scripts/gds_checksum.py``), and a def row
the sha256 of the file.

3 Checksums
===========

The checksums of the three builds are compared below. Each layout lies
under ``build/scafell_tce`` of its folder.

=================== ======== =================== =================== ===================
File                Kind     Hand rebuild        Target, 1.1         Target, 1.0
                             (5d1dd2d)           (5d1dd2d)           (e042423)
=================== ======== =================== =================== ===================
layout 6_final.def  def      d0b93fdd11e823b3    d0b93fdd11e823b3    d0b93fdd11e823b3
layout 6_final.gds  gds      367cf3e6e7a8e738    367cf3e6e7a8e738    367cf3e6e7a8e738
layout 6_final.gds  plain    eba87df70d50acb4    419b7aac91657d06    1190643bb35fa1e4
eco1 6_final.def    def      8f4ee717480cc211    8f4ee717480cc211    not built
eco1 6_final.gds    gds      803a9d09a2e88e1c    803a9d09a2e88e1c    not built
eco1 6_final.gds    plain    d314160b0561c2e6    b514ffb34e20bb41    not built
=================== ======== =================== =================== ===================

The first 16 digits are shown, and the list holds all 64. Every def and
gds checksum matched the list, and every plain GDS checksum differed.

4 Bad Inputs
============

The comparison was made to fail once on each kind of bad input, in a
scratch release folder and with a scratch list, by ``make release-check
RELEASE=1.1``:

- a release 1.0 GDS cut at 30 MB: the script stopped with "record at byte
  29999966 runs past the end of the file", and the row failed as "built
  nothing",
- a missing release 1.1 DEF: the row failed as "built nothing",
- a release 1.1 GDS with one bit of an XY record changed: the row failed
  with checksum 43debfbe9d86b835 against 803a9d09a2e88e1c,
- the good folder against a list with one digit of the release 1.1 GDS
  row changed: that row alone failed.

Each case named the file and ended with "FAIL against" the list and exit
status 2. The script alone also refused a GDS without its ENDLIB record,
a DEF given as a GDS and a missing file. The folder of the hand rebuild
(the target's default folder for release 1.1) was refused by ``make
release RELEASE=1.1`` because it exists.

5 Cell Mix of the Final Layouts
===============================

``make cell-mix PLACED_DB=`` with each final DEF, run in the release
folders, gave the figures below. Release 1.0 had been read after placement
until now, where the clock tree's 442 SLVT buffers (``BUFx12_ASAP7_75t_SL``)
are not yet placed.

=================== ============== ============== ==============
Figure              Release 1.0,   Release 1.0,   Release 1.1,
                    placed         final          final
=================== ============== ============== ==============
Standard cells      44,473         48,022         48,034
RVT                 42,829 (96.3%) 45,795 (95.4%) 45,806 (95.4%)
LVT                 1,198 (2.7%)   1,241 (2.6%)   1,242 (2.6%)
SLVT                446 (1.0%)     986 (2.1%)     986 (2.1%)
Utilization         62.7%          65.0%          65.0%
=================== ============== ============== ==============

Fill and decap cells are not counted, and taps and macros enter only the
utilization. Both final layouts pass the limit of 32% SLVT.

6 Not Checked
=============

No sign-off or own check other than the cell mix ran on these builds,
since their layouts equal those that runs 017 and 020 judged. The
checksums hold at 8 threads, and no other thread count was tried.
