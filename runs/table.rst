.. ===========================================================================
.. table.rst
.. Layout and sign-off runs of scafell_tce
.. ===========================================================================

=====================
Runs of scafell_tce
=====================

1 Runs
======

Every run that decided something is listed below, with its record in this
folder. Setup slack is the worst slack (WNS) and total negative slack (TNS)
per clock in ps at SS in func mode, except for scan_clk, which is given in
shift mode. Hold is the worst hold slack in ps at FF over all modes that the
run timed. The cts and gds rows are timed by the flow's constraints (func
mode with scan_mode free), on placement estimates after the tree and on the
extracted SPEF after routing. The signoff and timing rows are the sign-off
command's own timing. Overflow counts
gcell edges over the reserved capacity at the end of global routing, and DRC
counts the detailed router's violations. Runs 001 to 005 were made on commit
d5d2539 with the stream engine's RTL and the flow changes of the working
tree, and runs 006 and 007 on commit db9ddd4 with the flow changes of the
working tree. Run 009 was made on commit 7b89161, runs 010 and 011 on
commit d7bc62b and run 012 on commit 0a198ca, each with the flow and
constraint changes of the working tree; those of run 012 were then committed
as 28d044e. Run 000 is the first placement of the full RTL (DICT_DEPTH 8,
commit 54f8417), and the place rows are the flow's own placement report,
timed with ideal clocks. Run 013 is ``make signoff`` from a clean checkout
of commit bb0fb2d, and run 017 of the release commit e042423. Runs 018
and 019 judge the ECO layout of release 1.1, made on commit 6bb1acd with
the ECO stage of the working tree and on commit 14c8418, and run 020 is
``make signoff`` of both releases from a clean checkout of 5d1dd2d. A dash marks a
figure that the run did not measure.

===== =========== ============ ============ ============ ============ ====== ======== ====== ========= ======
Run   Stage       clk_trc      clk_noc      clk_ring     scan_clk     Hold   Overflow DRC    Cell area Util.
                  WNS / TNS    WNS / TNS    WNS / TNS    WNS / TNS    FF     (edges)         (µm²)     (%)
===== =========== ============ ============ ============ ============ ====== ======== ====== ========= ======
000   place       +75.9 / 0    +169.4 / 0   +4557.4 / 0  +5566.2 / 0  \-     \-       \-     7,110.9   63.2
001   cts         \-           \-           \-           \-           +15.0  \-       \-     \-        67.6
002   route, DRC  \-           \-           \-           \-           \-     2        2,740  \-        66.5
003   route, cut  \-           \-           \-           \-           \-     2        4,727  \-        \-
004   cts         +30.1 / 0    +287.6 / 0   +4588.8 / 0  +5502.0 / 0  +13.4  \-       \-     7,633.8   66.4
004   gds         +118.7 / 0   +301.0 / 0   +4597.7 / 0  +5475.0 / 0  +11.8  0        0      7,699.8   66.7
005   signoff     +135.7 / 0   +308.0 / 0   +4702.4 / 0  +4706.0 / 0  -40.4  0        0      7,699.8   66.7
006   cts         +109.0 / 0   +145.9 / 0   +4486.9 / 0  +5507.4 / 0  +13.8  \-       \-     8,446.8   67.3
006   gds         +118.8 / 0   +149.2 / 0   +4497.7 / 0  +5224.3 / 0  +14.1  1        0      8,481.7   67.5
007   cts         +109.0 / 0   +145.4 / 0   +4486.3 / 0  +5507.3 / 0  +14.4  \-       \-     8,353.6   67.1
007   gds         +118.9 / 0   +149.5 / 0   +4500.0 / 0  +5225.0 / 0  +10.9  1        0      8,408.6   67.1
007   timing      +133.3 / 0   +160.5 / 0   +4594.6 / 0  +4602.1 / 0  +8.9   1        0      8,408.6   67.1
008   signoff     +133.3 / 0   +160.5 / 0   +4594.6 / 0  +4602.1 / 0  +8.9   1        0      8,408.6   67.0
009   ir, timing  +95.9 / 0    +217.6 / 0   +4527.9 / 0  +4517.9 / 0  +11.1  0        0      \-        \-
010   signoff     +161.7 / 0   +286.6 / 0   +4852.3 / 0  +4924.1 / 0  +12.2  1        0      8,377.3   66.8
011   timing      +160.0 / 0   +284.0 / 0   +4790.2 / 0  +4925.2 / 0  +10.0  0        0      8,258.9   66.1
012   place       +67.2 / 0    +257.6 / 0   +4853.6 / 0  +5570.8 / 0  \-     \-       \-     7,674.6   62.7
012   signoff     +160.0 / 0   +284.0 / 0   +4790.2 / 0  +4925.2 / 0  +10.0  0        0      8,258.9   66.1
013   signoff     +160.0 / 0   +284.0 / 0   +4790.2 / 0  +4925.2 / 0  +10.0  0        0      8,258.9   66.1
014   signoff     +128.7 / 0   +259.9 / 0   +4705.8 / 0  +4910.0 / 0  +8.7   0        0      8,229.8   65.9
015   signoff     +127.5 / 0   +253.7 / 0   +4592.9 / 0  +4929.0 / 0  +8.0   0        0      8,080.4   65.1
016   signoff     +148.9 / 0   +254.0 / 0   +4594.6 / 0  +4932.0 / 0  +7.9   0        0      8,074.5   65.0
017   signoff     +148.9 / 0   +254.0 / 0   +4594.6 / 0  +4932.0 / 0  +7.9   0        0      8,074.5   65.0
018   signoff     +148.9 / 0   +254.0 / 0   +4549.7 / 0  +4931.8 / 0  +7.9   \-       0      8,076.3   65.0
019   signoff     +148.9 / 0   +254.0 / 0   +4594.6 / 0  +4933.9 / 0  +7.9   \-       0      8,076.4   65.0
020   signoff     +148.9 / 0   +254.0 / 0   +4594.6 / 0  +4933.9 / 0  +7.9   \-       0      8,076.4   65.0
022   timing      +108.6 / 0   \-           \-           \-           +9.9   \-       \-     \-        \-
024   signoff     +71.7 / 0    \-           \-           +503.1 / 0   +7.1   \-       0      7,990.4   64.5
025   signoff     +71.7 / 0    \-           \-           +503.1 / 0   +7.1   \-       0      7,990.4   64.5
026   timing      +64.6 / 0    \-           \-           +480.3 / 0   +9.7   \-       0      \-        \-
026   signoff     +71.7 / 0    \-           \-           +503.1 / 0   +7.1   \-       0      7,990.4   64.5
027   signoff     +71.7 / 0    \-           \-           +503.1 / 0   +7.1   \-       0      7,990.4   64.5
028   signoff     +71.7 / 0    \-           \-           +503.1 / 0   +7.1   \-       0      7,990.4   64.5
029   timing      -26.3 / -249 \-           \-           \-           \-     \-       \-     \-        \-
030   place       +46.1 / 0    \-           \-           \-           \-     \-       \-     \-        \-
030   signoff     +79.2 / 0    \-           \-           \-           +10.1  \-       \-     \-        \-
031   signoff     +151.6 / 0   \-           \-           \-           +10.2  \-       \-     \-        \-
032   signoff     +127.8 / 0   \-           \-           +264.8 / 0   +10.0  \-       0      8,001.3   64.6
033   signoff     +127.8 / 0   \-           \-           +264.8 / 0   +10.0  \-       0      8,001.3   64.6
034   signoff     +127.8 / 0   \-           \-           +264.8 / 0   +10.0  \-       0      8,001.3   64.6
035   signoff     +127.8 / 0   \-           \-           +264.8 / 0   +10.0  \-       0      8,001.3   64.6
036   proofs      \-           \-           \-           \-           \-     \-       \-     \-        \-
037   place       +76.5 / 0    +233.8 / 0   +4742.3 / 0  +9552.1 / 0  \-     \-       \-     7,755.8   79.7
037   route       \-           \-           \-           \-           \-     0        0      \-        81.5
037   signoff     +112.6 / 0   \-           \-           +417.2 / 0   +9.8   0        0      7,974.7   84.0
038   place       +61.7 / 0    +182.2 / 0   +4677.7 / 0  +9551.8 / 0  \-     \-       \-     7,751.5   79.7
038   timing      +95.9 / 0    \-           \-           \-           \-     0        0      \-        \-
039   signoff     +101.3 / 0   \-           \-           +262.7 / 0   +8.7   \-       0      7,961.7   81.1
040   signoff     +101.3 / 0   \-           \-           +262.7 / 0   +8.7   \-       0      7,961.7   81.1
041   place A     +19.8 / 0    +25.1 / 0    +4773.7 / 0  +9551.6 / 0  \-     \-       \-     8,207.3   78.0
041   grt A       +88.3 / 0    \-           \-           \-           \-     7        \-     \-        79.8
041   place B     +65.0 / 0    +232.0 / 0   +4848.7 / 0  +9551.9 / 0  \-     \-       \-     8,192.7   78.0
041   grt B       +65.4 / 0    \-           \-           \-           \-     5        \-     \-        79.6
041   place B2    +61.0 / 0    +105.6 / 0   +4754.2 / 0  +9550.3 / 0  \-     \-       \-     8,200.2   78.1
041   grt B2      +64.7 / 0    \-           \-           \-           \-     0        \-     \-        79.7
042   timing      +61.7 / 0    \-           \-           \-           \-     \-       \-     \-        \-
043   signoff     +93.0 / 0    \-           \-           +468.8 / 0   +9.8   \-       0      8,459.0   79.6
044   signoff     +101.3 / 0   \-           \-           +262.7 / 0   +8.7   \-       0      7,961.7   81.1
045   signoff B   +101.3 / 0   \-           \-           +262.7 / 0   +8.7   \-       0      7,961.7   81.1
045   signoff H   +93.0 / 0    \-           \-           +468.8 / 0   +9.8   \-       0      8,459.0   79.6
046   slack B     +84.2 / 0    \-           \-           \-           +9.0   \-       \-     \-        \-
046   slack H     +132.9 / 0   \-           \-           \-           +9.4   \-       \-     \-        \-
047   signoff B   +93.2 / 0    \-           \-           +323.2 / 0   +10.4  \-       0      8,007.7   81.4
047   signoff H   +133.6 / 0   \-           \-           +279.0 / 0   +9.8   \-       0      8,485.9   79.7
===== =========== ============ ============ ============ ============ ====== ======== ====== ========= ======

Notes on the rows:

* 001: the hold figure is the flow's own at the end of its repair, over
  both corners, and the worst setup slack over all clocks was +49.2 ps.
* 003: stopped in the fourteenth round of detailed routing, the count no
  longer falling.
* 005: the hold figure is shift mode (``scan_in[13]`` to the head of chain
  13), and func mode held +10.8 ps at FF. Shift setup missed by 3,519.6 ps
  on the reset to AXI output paths, which the ``path`` group carries, not
  scan_clk. The same miss stands in every later sign-off timing run.
* 006 onwards: the RTL has a dictionary depth of 12. The overflow of one
  edge appears only after the reroute that follows the routing stage's
  repair, and the first global route of each run had none.
* 007 timing: ``signoff run --only slack,electrical,clocks``. Its worst hold
  is in shift mode, and func mode held +9.7 ps at FF.
* 008: the whole sign-off run on the layout of run 007, whose timing it
  repeats. Utilization is the sign-off figure, cells, taps and macros over
  the core.
* 009: ``signoff run --only power,ir,slack,grid`` on a scratch build with
  the M7 to M9 pitch halved and the shift reset bounds at 10 ns. Timing has
  no miss in any mode from here on.
* 010: the whole sign-off run with ``--record``, on a rebuild with the
  outline frozen. SIGNOFF PASS. Here the first global route already had
  the one M6 edge a track over the reserve, and detailed routing closed it.
* 011: a trial of run 010's flow with the chains reordered by clock leaf
  after the tree, judged by ``signoff run --only
  slack,electrical,placement``.
* 012: the whole sign-off run with ``--record`` on the flow of run 011,
  which repeated that layout exactly. SIGNOFF PASS.
* 014: layout r2, the first with the ring domain clocked at E0 alone, on
  the flow of run 012. SIGNOFF FAIL on the gate-level bench (test_modes),
  the mutant bar and the record.
* 015: layout r4, with the hold margins by class, ``scan_mode`` held low in
  the flow and the ECO stage. SIGNOFF FAIL on the mutant bar and the
  record only.
* 016: layout r5, the whole sign-off run with ``--record``. SIGNOFF PASS.
  This is the layout that ``runs/signoff.csv``, the pictures and the
  hand-off views come from. The cts and gds rows of runs 014 to 016 are
  left out, because the sign-off rows time the same layouts. The flow's
  constraints now hold ``scan_mode`` low in func mode.
* 017: ``make signoff`` from a clean checkout of the release commit
  e042423. SIGNOFF PASS, the same layout as run 016, and every own check
  passed.
* 018: the first layout of the release 1.1 ECO, judged by
  ``signoff/scafell_tce_eco1.toml`` before its testbench was written.
  SIGNOFF FAIL on equivalence (four registers), the nets-rerouted goal and
  the bench. The ECO rows have no overflow figure, because the ECO routes
  only the touched nets incrementally.
* 019: the release 1.1 ECO layout, the whole sign-off run with
  ``--record``. SIGNOFF PASS.
* 020: ``make signoff`` from a clean checkout of the release 1.1 commit
  5d1dd2d: both layouts rebuilt exactly, SIGNOFF PASS for each, and every
  own check passed on each. The row gives release 1.1; release 1.0 read
  the figures of run 016.
* 021: the power breakdown of the release 1.1 layout, from sign-off's power
  check alone (86.41 mW). No layout was built, so the run has no row.
* 022: layout r6 of the flow with one corner a session, the hold stage and
  the macro clock drivers in their pin channels, on the RTL with the clock
  gates, judged by ``signoff run --only slack,electrical``. Its clk_trc
  figure is the worst setup slack over all clocks, at the P1 loop. Layouts
  r1 to r5 of the same record are left out.
* 023: releases 1.0 and 1.1 rebuilt from their commits by ``make release``,
  with equal checksums. No figure was measured, so the run has no row.
* 024: the release 2.0 layout, the whole sign-off run with ``--record``.
  SIGNOFF PASS. The clk_trc and scan_clk figures are sign-off's worst
  setup slack over all clocks in func and in shift mode, both on clk_trc
  or scan_clk registers. The other clocks were not read one by one, and
  the ECO stage routes incrementally, so no overflow is given.
* 025: ``make signoff`` from a clean checkout of the release 2.0 commit
  073b183: the same layout as run 024, SIGNOFF PASS, and every own check
  passed. A first clean run, of commit 249574f, gave SIGNOFF PASS on the
  same layout and was stopped in its own checks, once run 024 had shown
  the capture determinism failure that 073b183 mends.
* 026: release 2.1, the metal-only ECO of the release 2.0 layout, which
  ``make release RELEASE=2.0`` rebuilt from its commit. The timing row is
  the ECO stage's own timer on the extracted layout, worst slack over all
  clocks in func mode at SS and in shift mode, and hold at FF in shift mode.
  The ECO routes 24 nets in a session that holds every other net fixed, so
  no overflow is given, and the router left no violation. The sign-off row
  failed only the record check, which had no row yet.
* 027: the same layout, the whole sign-off run with ``--record``, SIGNOFF
  PASS, and every own check on the release 2.1 netlist.
* 028: ``make signoff`` from a clean checkout of the release 2.1 commit
  d4db252: release 2.0 and release 2.1 rebuilt with equal checksums, SIGNOFF
  PASS for both, and every own check passed. The row is release 2.1.
* 029 to 032 are timed at the 1.1 GHz grade (909 / 1136 ps). 029: the
  release 2.0 final database with the flow's SPEF, ``scripts/setup_classes.tcl``,
  func mode. 030: the first layout at the grade, placement with ideal clocks
  and sign-off's slack check. 031: layout g4_50 (clock slots and a 50 ps
  repair margin), sign-off's slack check; the clock slots' final layout is
  g7. 032: layout g7, the whole sign-off at both grades. The row is the
  1.1 GHz grade, which failed only on one locked bench run, now listed as
  open; at 1.0 GHz the same layout gave SIGNOFF PASS with +218.8 ps of
  setup slack.
* 033: ``make signoff`` from a clean checkout of the release 3.0 commit
  eaaebbc, the same layout as 032, every own check passed at both grades.
  The row is the 1.1 GHz grade, SIGNOFF OPEN; the 1.0 GHz grade gave
  SIGNOFF PASS.
* 034: the release 3.0 layout rebuilt on commit 74a0616, the whole sign-off
  at 1.1 GHz with the release 3.0 testbench, open on register_ring as in
  run 032, and the testbench's aiming mended (the period sweep 576 of 576).
* 035: ``make signoff`` with ``--record`` from a clean checkout of the
  release 3.1 commit 2c53da5, the same layout as 032, SIGNOFF PASS at both
  grades and every own check passed. The row is the 1.1 GHz grade; the
  1.0 GHz grade gave +218.8 ps of setup slack.
* 036: ``make mutant-tests`` on commit 603426c with the proofs for mutant
  12 (the RTL of release 3.1). No layout was built, so the row has no
  figures; mutant 12 stays open on two undecided proofs.
* 037: the outline trials of the compact die at 1.1 GHz, on the flow of
  commit 8498285. The place and route rows give trial t80b (148.020 x
  98.680 µm, 80% of the old die, placement density 0.91), whose outline and
  density release 4.0 takes. The place row is the flow's placement report,
  and the route row the global route after its rounds and after the repairs
  (no edge over in either), the detailed router's count and the design area
  after routing. The signoff row is the whole sign-off of the 77.5% layout
  (145.690 x 97.130 µm, density 0.95) that release 4.0 took first, rebuilt
  at commit 2d2efaa by a clean ``make signoff``, which gave SIGNOFF PASS
  with 28 checks passed. It gives sign-off's worst setup slack over all clocks in func and
  in shift mode, and its cell area and utilization. That outline was then
  dropped for want of room for hold buffers in the trace band and for ECO
  cells.
* 038: the first placement of the release 4.0 build (commit d981d74, the
  t80b outline and density). The place row is the flow's placement report.
  The timing row is ``scripts/setup_classes.tcl`` on the final database
  with the flow's SPEF and propagated clocks, func mode at SS, the worst
  over all ends, with the overflow and DRC count of that layout. On the
  placed database the same script reads +80.4 ps at another end, and
  +149.2 ps at the end where the flow's timer reads +61.7 ps, because the
  flow's timer gives its full adders more delay.
* 039: ``make signoff`` with ``--record`` from a clean checkout of the
  release 4.0 commit d981d74 (148.020 x 98.680 µm, 80% of the old die,
  placement density 0.91), with the final DEF and GDS of the release
  checksums. SIGNOFF PASS at both grades, and every own check passed but
  the cell mix, which failed the final utilization of 81.1% against its
  window of 55% to 66%, so ``make signoff`` failed and release 4.0 is not
  signed off. The row is the 1.1 GHz grade, with sign-off's worst setup
  slack over all clocks in func and in shift mode, its worst hold at FF
  (shift mode) and its cell area and utilization. The 1.0 GHz grade gave
  +192.3 ps of setup slack and the same hold.
* 040: ``make signoff`` with ``--record`` from a clean checkout of the
  release 4.0 commit cb25afa, which differs from 039 only in the cell mix
  window (76% to 84%) and in documents. Same final DEF as 039, SIGNOFF
  PASS at both grades and every own check passed, the cell mix included,
  in 140 min 19 s. The row is the 1.1 GHz grade.
* 041: the macro arrangement trials of the deep-history part
  ``scafell_tce_h256`` at 1.1 GHz, in its die of 159.680 x 106.450 µm at a
  placement density of 0.91, each built to global routing from one
  synthesized netlist. Trials A and B ran on the flow of commit 882996b at
  four threads, and B2, arrangement B with the FIFO columns at the base
  part's AXI band, on commit f19dc3b at six. The place rows are the flow's
  placement report, its cell area and the detailed placer's utilization.
  The grt rows give the worst setup slack after the repair of the global
  route stage, the edges over the reserve after the congestion rounds (A on
  M2, M4 and M6, B on M6) and the detailed placer's utilization after the
  repair. The part takes B2.
* 042: the placed database of B2 timed by ``scripts/setup_classes.tcl``,
  func mode at SS with ideal clocks, the worst over all ends. The flow's
  placement report reads +61.0 ps at the same end. The ECO stage, hold at
  FF and sign-off of this layout had not run.
* 043: the whole sign-off of the deep-history layout (B2 of run 041, built
  by ``make gds PART=scafell_tce_h256`` at commit b8a4c93) with
  ``--record`` at 1.1 GHz, SIGNOFF PASS with 28 checks passed. The row
  gives sign-off's worst setup slack over all clocks in func and in shift
  mode, its worst hold at FF (the same scan path end in every mode) and its
  cell area and utilization. The 1.0 GHz grade, signed off in run 045 on a
  rebuild with the same final DEF, gave +184.0 ps of setup slack and the
  same hold. The ECO stage had ended at +11.1 ps of hold at FF in every
  mode.
* 044: the whole sign-off of the base part at 1.1 GHz with the release 5.0
  RTL and testbench, on the release 4.0 layout, which the base part's
  netlist rebuilds unchanged. SIGNOFF PASS with 28 checks passed, and every
  layout and timing figure equal to run 040. Run 045 gave the same figures
  and SIGNOFF PASS at 1.0 GHz.
* 045: ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of a fresh clone
  of the release 5.0 commit 8f8a911 with an empty HOME and build folder,
  both parts side by side at 7 threads each. Row B is the base part and
  row H the deep-history part, both at 1.1 GHz. It passed in 174 min 0 s
  with SIGNOFF PASS at both grades of both parts and every own check.
* 046: the layouts of commit 48cf31c, which takes the trc side's page
  count from the writer, timed by ``signoff run --only slack,electrical``
  at 1.1 GHz. Row B is the base part, built at 6 threads, and row H the
  deep-history part, built at 4. The row gives sign-off's worst setup
  slack over all clocks and its worst hold at FF. The layouts that also
  time ``scan_en`` are those of run 047.
* 047: ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of a fresh clone
  of commit 37f4cca with an empty HOME and build folder, both parts side by
  side at 7 threads each, on the new layouts of both parts. Row B is the
  base part and row H the deep-history part, both at 1.1 GHz, with
  sign-off's utilization. It passed in 159 min 28 s with SIGNOFF PASS at both
  grades of both parts and every own check.
