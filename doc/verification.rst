.. ===========================================================================
.. verification.rst
.. Scafell-TCE testbench and reference model
.. ===========================================================================

==========================================
Scafell-TCE Testbench and Reference Model
==========================================

1 Testbench
===========

The top-level testbench ``scafell_tce_tb`` instantiates one part once, with
its default parameters, and drives it only at its ports. The part is
``scafell_tce``, or ``scafell_tce_h256`` where ``SCAFELL_TCE_H256`` is defined
(section 11). The testbench learns DICT_DEPTH from the ID register and
checks there that the history depth is that of the part. clk_trc runs at the period given by
``+period_ns`` and clk_noc at the period given by ``+noc_period_ns`` (1.0
and 1.25 ns when not given), and clk_ring at 10 ns. Their first edges are
offset so that no two clocks rise together at those periods. Where a run
gives a plusarg twice, the first is taken, so a run listed with its own
periods keeps them when sign-off adds ``+period_ns`` after it. ``scan_in``
is held low in every run, and ``scan_clk``, ``scan_mode`` and ``scan_en``
are held low in every run but test_modes.

The reference model codes the samples that the testbench drove and compares
every AXI beat with the stream bit for bit. Some decisions depend on the
FIFO fill and the pipeline: the keep ratio, pauses, the place of each
segment's restart record and the end of the live section. The model takes
these from the records in the stream and checks each against the rules of
the block specification, sections 3 to 6. After each capture every page
held in the DRAM model is decoded from its own index entry, read over the
ring, and the samples and timestamps are compared with those driven.

The files are listed below.

============================ ==================================================
File                         Contents
============================ ==================================================
``model/tce_model_pkg.sv``   Encoder, record fields, stream of words, decoder
``model/tce_model_test.sv``  Model and decoder against the cases in
                             ``tests/cases``
``tb/tce_bench_if.sv``       Clocks, resets and edge counts
``tb/tce_bench_pkg.sv``      Trace traffic, capture record, stream checker and
                             the Trigger pin seen record
``tb/tce_test_pkg.sv``       The runs, ring accesses and capture sequencing
``tb/tce_axi_slave.sv``      AXI write slave, sparse DRAM model, protocol
                             checks
``tb/tce_ring_master.sv``    Ring master and node timing checks
``tb/scafell_tce_tb.sv``     Top module, trace driver
``tb/rtl.f``                 RTL files of the design
============================ ==================================================

2 Checks
========

The checks below run in every run.

- AXI protocol: valid and payload held until ready, the fixed fields of
  section 5.3 of the block specification, 16 beats with ``axi_wlast`` on
  the last, 512-byte aligned addresses inside [base, base + 4096 P), no
  page crossing, the address no later than its first beat, at most eight
  bursts without a response, and ``axi_awvalid``, ``axi_wvalid`` and
  ``axi_bready`` low in reset and ``axi_bready`` high from the fourth edge.
- Stream: every group coded from the driven samples, every record in its
  place, the padding zero and the words of each capture in page ring order.
- Index and pages: each entry against the segment's first restart or
  history record, each page decoded from its entry, and the DRAM page equal
  to the words sent, so that no stale or overwritten word stays.
- Ring: each byte leaves 16 cycles of the ring node after it entered,
  frames for other nodes pass with their hop count decremented, and served
  frames come back with done set and the register's value. Outside a
  capture window each ``clk_ring`` edge is one cycle of the node.
- Status: STATUS, TRIGGER_TIME, NOC_STATUS and RESET_STATUS against the
  bench's own counts after each capture or reset.
- Clocks: the time between consecutive rising edges of clk_trc, clk_noc,
  clk_ring and scan_clk (while it runs) equals the period given, and a
  period given finer than the 1 ps step fails (section 10.1).

A run passes when its last line is ``BENCH PASS``. A watchdog ends a run
that hangs, and makes the clock check before it does.

3 Runs
======

The runs are listed below. Each finding of the design review named in the
table is covered by the run, together with the RTL assertions named in the
review.

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 10 28

   * - Run
     - Plusargs
     - What it covers
     - Finding
     - What it checks
   * - workload
     - ``+test=workload``
     - All-hit, all-idle, single-sample and four-literal traffic, then all
       four channels valid in every cycle for 6,000 cycles, 40% random
       literals (at most three a cycle) and 60% deltas of 24 to 32 bits.
     - DR-2, DR-13
     - No ratio or pause record. Prints ``FIGURE encoded_bits_per_cycle``
       and ``FIGURE axi_write_gbytes_per_s`` over the window.
   * - decimation
     - ``+test=decimation``
     - A four-literal group at each open-word fill from 240 to 255 bits
       and right after the first restart, then 700 cycles of four literals
       and 2,500 cycles of ramp, counter and literal channels.
     - DR-1, DR-2, DR-6
     - No record and no loss in the first capture. The second steps down
       and returns to full rate.
   * - pause_stall
     - ``+test=pause_stall``
     - ``axi_wready`` low for 800 ns, random ready, and low for 500
       ``clk_noc`` cycles at the stop. Then a history of 128 four-literal
       groups drained with ``axi_wready`` low for 200 cycles.
     - DR-5, DR-13, DR-16
     - A pause record while stalled. No ratio or pause record in any
       history section.
   * - axi_errors
     - ``+test=axi_errors``
     - Random ready on AW and W, responses after 20 to 90 cycles, and an
       error on every third (SLVERR, DECERR or a nonzero ``axi_bid``). Then
       rst_noc_n.
     - DR-13
     - NOC_STATUS counts and flag, no burst repeated, NOC_STATUS and
       RESET_STATUS after the reset.
   * - segments
     - ``+test=segments``
     - Ramp and counter channels beside two literal channels, first with
       the write port open. The ratio is then taken to 1/2 by four-literal
       groups that pass the backlog threshold while the FIFO holds 32 to 96
       words, and held there by a port at 0.45 of the measured stream.
       Last, a port at 0.40 of the stream holds 1/4.
     - DR-1
     - At least three segment restarts at each ratio, each segment decoded
       from its own entry.
   * - capture_history
     - ``+test=capture_history +period_ns=0.9 +noc_period_ns=2.5``
     - Triggers 0, 1, 40, 127, 128, 129, 255, 256, 300 and 1,000 cycles
       after ARMED with 50% random valid bits, after a stop in ARMED and
       after rst_trc_n, and by command. clk_trc runs at 0.9 ns and clk_noc at 2.5 ns, where noc
       ready reaches trc up to three cycles after the clear in CLEARING.
       Each arm is sent with the clock edge order of the arm that measured
       the latency to ARMED (section 10.1), with a pin pulse in the last
       CLEARING cycle. Eleven unaimed arms at a spread of ring cycles
       follow (section 4.2), and last an arm, a clear and each of rst_noc_n
       and rst_trc_n while a read-out waits in DRAIN (section 11.3).
     - DR-3, DR-4
     - Every arm reaches ARMED. The history count is min(fill, depth), and
       each history cycle and channel decodes to the sample driven.
   * - page_ring
     - ``+test=page_ring``
     - Captures on 16, 4, 3 and 5 pages, the last three through two or
       more wraps, with index reads during the capture. Then nine short
       captures, each with a read of INDEX[0] whose access reaches trc in
       one of the nine cycles around the write of entry 0.
     - DR-7, DR-15
     - Each capture starts at page 0 and stays in its buffer. Index reads
       return an entry of this or an earlier lap. A read near the entry
       write returns the old or the new entry, and no read after one that
       returned the new entry returns the old one.
   * - stop_padding
     - ``+test=stop_padding``
     - Back-to-back captures ending in words 16k+1 and 16k+15, ten ends in
       which the last history groups cross into a new segment, in the
       deep-history part four segment starts in the middle of the history,
       and an end
       with ``axi_wready`` low for 500 cycles, followed at once by an arm
       while the writer still sends.
     - DR-8, DR-16, DR-17
     - Padding to the segment's end, the restart records that an end
       record needs, CLEARING until the old words are sent, every page
       decoded.
   * - register_ring
     - ``+test=register_ring``
     - Every register, unmapped addresses and the aliases of the mapped
       ones, frames for other nodes, served frames, back-to-back frames, commands in each state, refused arms,
       configuration written during a capture, and rst_ring_n in mid-frame
       at both toggle parities.
     - DR-10
     - Read values and fields, the error flag, and a capture after
       rst_ring_n that uses the copies held in trc and noc.
   * - reset_each
     - ``+test=reset_each``
     - Each reset alone in mid-traffic, ring accesses across and inside
       rst_trc_n and rst_noc_n, rst_noc_n during CLEARING, a frame at the
       fourth edge after rst_ring_n, and rst_trc_n in each beat of a burst
       stalled for up to 990 cycles, then an arm.
     - DR-9, DR-10, DR-18
     - Abort and status after each reset, failed accesses with zero data,
       the arm refused while the noc side clears, no word of the new
       capture in an old burst.
   * - reset_min_length
     - ``+test=reset_min_length``
     - rst_trc_n and rst_noc_n of 40 ns in each of 20 ``clk_noc`` cycles
       after a burst address, all three from random points, rst_ring_n of
       30 ns in each ring cycle of a configuration write and of an arm,
       and rst_trc_n in each ring cycle of an index read.
     - DR-9, DR-10
     - Every word that reaches DRAM belongs to its capture, each new
       capture starts at page 0, and an index read across the reset fails
       or returns the entry. An arm whose byte 10 was not sent before
       rst_ring_n fell leaves the engine in IDLE.
   * - test_modes
     - ``+test=test_modes``
     - Captures of 16 values a channel, more than the dictionary holds.
       Between them, one OCC capture window for each value of
       TEST_CONTROL, entered from functional mode with ``scan_en`` low,
       with a frame for another node inside the ring node.
     - DR-14
     - Hits on every dictionary entry. NOC_STATUS counts exactly the
       pulses of OCC B, and the next capture's timestamps have advanced by
       exactly the pulses of OCC A. The frame leaves one ring cycle later
       than with no edge in the window, and ``ring_out`` holds from the
       switch to capture mode until E0.

3.1 Capture windows
-------------------

The test_modes run checks the OCCs from the ports, without scan chains.
``scan_clk`` runs at 10 ns, 0.1 ns ahead of ``clk_ring``, so the ring
domain keeps its cycle when ``scan_mode`` switches its clock mux in the
common low phase. The window is entered from functional mode with the
engine idle, no burst outstanding and one frame inside the ring node, whose
last byte has been sent. ``scan_mode`` rises, which stops the trc and noc
trees, and the next ``scan_clk`` edge (E0) triggers the OCCs. After E2
``scan_mode`` falls and both trees run again. Each change of ``scan_mode``
is made at least 0.1 ns from every ``clk_trc`` and ``clk_noc`` edge, as a
tester holds it static. ``scan_en`` stays low
throughout, so no edge would shift the chains of a scan-inserted netlist,
and the run holds on the final netlist as it does on RTL.

Each pulse is then counted as shown below.

========== =============================================================
OCC        Counter
========== =============================================================
A (trc)    The 48-bit timestamp. The testbench counts no ``clk_trc`` edge
           while ``scan_mode`` is high and adds the expected pulses, so
           the next capture's restart and group times match only if trc
           saw exactly those pulses.
B (noc)    The response count of NOC_STATUS. ``axi_bvalid`` is held high
           while the tree is stopped and low when it starts again, so the
           count grows by exactly the pulses of OCC B.
========== =============================================================

The ring tree takes E0 alone (block specification, section 8.3), which is
checked with a frame for another node that is inside the ring node across
each window. Its last byte is taken before E0, and E0 comes 11, 16, 21 and
26 ring cycles after its first byte in the four windows, so that it finds
the frame wholly inside the node, at its first byte leaving, in mid-frame
and at its last byte. The ring master counts the ``clk_ring`` edge just
after E0 as the node's one cycle in the window and the edges after E1 and
E2 as none. Every byte must leave at the node delay by that count, one
cycle later than if the window had given the node no edge, and
``ring_out`` must not change at E1 or E2. The node delay of the interface
specification is taken in cycles of the ring tree, so a frame inside the
node moves on at E0 only. ``ring_in_valid`` is low in the window, as the
patterns hold it, and the node does not serve the frame, so no register
changes.

The OCC trigger flop is cleared by the next ``scan_clk`` edges in
functional mode. A later one, the first with no ``clk_trc`` or ``clk_noc``
edge within 0.1 ns, is taken with ``scan_en`` high for 40 ps around the
edge, which covers the shift branch of that flop.

4 Use
=====

``scripts/run_bench.sh`` builds the testbench in Verilator and runs all
runs, or one given by name, with one line per run and a count at the end.
The twelve runs took 5.0 s together in the sign-off of run 016, after a
build of about 20 s.
``scripts/run_bench.sh model`` checks the model and its decoder against the
hand-worked cases, two of which are corrupted and must be rejected. The runs
on the four-state simulator are in ``tools/``.
``tests/unit/run_trigger_flag_tb.sh`` builds and runs the unit testbench of
section 8.3, and ``BENCH_RTL`` names another copy of ``rtl/`` for it.

The workload run gave the figures below with ``+period_ns=1.0`` in the
sign-off of run 016.

=============================== ========= =========
Figure                          Measured  Goal
=============================== ========= =========
encoded_bits_per_cycle          256.00    256
axi_write_gbytes_per_s (GB/s)   23.765    23.0
=============================== ========= =========

4.1 Clock Periods
-----------------

The function of the block must not depend on the ratio of its asynchronous
clocks. ``scripts/bench_periods.sh`` (``make bench-periods``) runs every run
with clk_trc at 0.9, 0.909, 1.0 and 1.1 ns against clk_noc at 1.0, 1.136,
1.25 and 2.5 ns (the 3 x 3 grid of release 1.0 to 2.1, with both grades'
pairs added from release 3.0 on, section 9), with seeds 1, 2 and 3, four
simulations at a time, in ``build/bench_periods``.
A run listed with its own periods takes those of the sweep. The script prints
the seeds passed for each run and pair, and fails when a run fails or ends
without a verdict. ``BENCH_RTL`` names another copy of ``rtl/`` for it and
for ``scripts/run_bench.sh``. The 576 runs take about two minutes.

The sweep gave the results below, in seeds passed out of 3, with the
testbench of release 1.0 given only the ``+noc_period_ns`` plusarg, and then
with the fixes of section 4.2. Pairs are given as clk_trc/clk_noc in ns.
The other eight runs passed at every pair before the fixes.

================ ======= ======== ======= ======= ======== ======= ======= ======== =======
Run              0.9/1.0 0.9/1.25 0.9/2.5 1.0/1.0 1.0/1.25 1.0/2.5 1.1/1.0 1.1/1.25 1.1/2.5
================ ======= ======== ======= ======= ======== ======= ======= ======== =======
workload         3       0        0       3       3        0       3       3        0
segments         3       3        0       2       3        0       0       3        0
capture_history  0       0        0       3       3        3       0       0        0
test_modes       3       0        3       3       3        3       0       0        3
All, with fixes  3       3        3       3       3        3       3       3        3
================ ======= ======== ======= ======= ======== ======= ======= ======== =======

With the fixes, all 324 runs pass. The same sweep with seeds 4 to 8, 11 and
12345 passed all 756 runs, after it had found the reset_each miss below with
seed 8. No failure had its cause in the design.

4.2 Causes and Fixes
--------------------

test_modes. At 1.1/1.25 ns with seed 1, ``scan_mode`` rose at 11,895.900
ns, the instant of a ``clk_trc`` rising edge. The clock gate of OCC A still
held its enable and passed the edge to the trc tree
(``u_occ_trc.clk_out``), while the testbench had already frozen its count,
so the next capture's timestamps ran one cycle ahead (first restart at
12,044, trigger sample at 12,043). At 0.9/1.25 ns ``scan_mode`` fell at
8,015.900 ns on a rising edge that the gate held back and the testbench
counted, one cycle the other way. The testbench switched 0.2 ns after a
falling edge of ``clk_ring``, a point that ``clk_trc`` edges meet every 90 or
110 ns at 0.9 and 1.1 ns and never at 1.0 ns. The 40 ps ``scan_en`` pulse
also met ``clk_trc`` edges there, which on a scan-inserted netlist would
shift the trc chains. Both are now placed at least 0.1 ns from every
``clk_trc`` and ``clk_noc`` edge.

capture_history. The arm reaches ARMED through synchronizers from
``clk_ring`` to ``clk_trc``, and from ``clk_trc`` to ``clk_noc`` and back
twice, so its latency in ``clk_trc`` cycles depends on where the three clocks'
edges fall. At 1.0 ns, ``clk_noc`` at any of the three periods divides the
10 ns ring period, and every arm met the same phases. At 0.9/1.25 ns with
seed 1 the calibrating arm took 43 cycles. The arm of the capture triggered
one cycle after ARMED sent its last byte at 5,965.7 ns and reached ARMED
(``u_trace_in.state`` 2) at 6,002.6 ns, 41 cycles later, so the history
held 3 cycles where 1 was expected. At ``clk_noc`` 2.5 ns the latency varied
by up to five cycles, and a trigger planned for the first ARMED cycle fell
in CLEARING and was ignored. Each arm whose history is checked was then sent
in the ring cycle, within 200, in which its last byte meets ``clk_trc`` and
``clk_noc`` at the phases of the calibrating arm. That takes at most 9 ring
cycles at 0.9 ns and 11 at 1.1 ns, and the history count stays exact.
Release 3.1 replaces the phases with the order of the clock edges (section
10.1).

workload. The sustained stream of 189.8 bits a ``clk_trc`` cycle takes 93% of
the port at the sign-off periods. At 0.9/1.25 ns it needs 26.4 GB/s of the
port's 25.6 GB/s, and at ``clk_noc`` 2.5 ns the port carries 12.8 GB/s. The
FIFO fill passed 96 words (at 4,925 ns at 0.9/1.25 ns with seed 1) and the
ratio stepped down, as it must, but the run expected no change at any
period. No change or pause is now expected where the stream takes at most
93% of the port, and at least one change where it takes more than all of it.

segments. The AXI slave's credit grew by the rate times a fixed 1.25 ns at
each ``clk_noc`` edge, and its response delays were counted in the same
fixed unit, so the throttle changed with ``clk_noc``. Both now use the
``clk_noc`` period. Even so, ratio 1/2 could not be held at ``clk_noc``
2.5 ns. The port then drains at most 0.4 words per ns, and when the fill
passes 96 words, more words are in flight than it can drain before the
decimator's 16-cycle wait ends, so the ratio goes on to 1/4. At 1.0/2.5 ns
with seed 1 the ratio stepped to 1/2 at 3,647.5 ns with 96 words, still
held 97 words at the end of the wait at 3,662.5 ns, and stepped to 1/4 at
3,663.5 ns. Restarts at 1/2 came only from such 16-cycle spells, 0 to 2 in
30 µs. The throttles are now fractions of the stream, measured in words per
``clk_trc`` cycle on the first part of the capture. Ratio 1/2 is entered
through the backlog rule: after light traffic has emptied the FIFO, 45
four-literal cycles are sent with the port held, so that the step comes
with 32 to 96 words in the FIFO. A port at 0.45 of the stream then lets the
FIFO fill slowly at 1/2, and each such spell gave 2 to 5 restarts at 1/2 at
every pair. A port at 0.40 of the stream holds 1/4. At 0.34, the share that
the old 0.2 words per ns gave, the FIFO reached 112 words after the step
from 1/2 to 1/4 in 8 of the 27 runs of the sweep, and the engine paused,
where the release 1.1 checks of section 6.1 expect Decimated alone.

reset_each. With seed 8 at 0.9/2.5 ns, the capture across rst_ring_n was
stopped in the cycle in which the FIFO fill reached 97 words. At
25,254.5 ns ``u_decimator.ratio_q`` stepped to 1/2 on the same ``clk_trc``
edge as ``u_trace_in.stop_take``. The last live cycle, 11,405, is odd and
was dropped at 1/2, and no group was kept at the new ratio, so no ratio
record was written (block specification 3.4). The checker required the end
record within one step of the last group, at 11,404. With decimation on and
the ratio above 1/4, the end may now also fall on the next cycle that one
further step down keeps.

The CLEARING settle count is now checked by the capture_history run at
0.9/2.5 ns, where noc ready reaches trc up to three cycles after the clear.
With the release 3.0 testbench, the mutant that takes the first settle cycle
as a noc reset returned the engine to IDLE in every run at 0.9/2.5 ns and in
8 of the 12 at 1.1/2.5 ns, and in no run at the other pairs. At 0.9/2.5 ns
with seed 1, ``u_spill_fifo.served_sync`` rose at 1,454.0 ns and
``ready_sync`` only at 1,456.7 ns, three ``clk_trc`` cycles later, after the
mutant had raised ``settle_fail`` at 1,455.8 ns.

In release 3.1 the calibrating arm of capture_history is sent with a margin
of 2 ps, and every aimed arm copies its edge order (section 10.1). At
1.1/2.5 ns that order lets noc ready reach trc before the settle phase, so
the aimed arms no longer meet the hazard there. The run therefore ends with
eleven unaimed arms, each sent after a stop in ARMED, so that CLEARING finds
the FIFO empty, and one ring cycle later than the one before. With them,
capture_history fails the mutant at 1.1/2.5 ns with seeds 1 to 3 (``STATUS
state is 0 after 20000 ns, waiting for 2`` at 54,505.7 ns), and at
0.9/2.5 ns from the first calibrating arm. It still passes at 1.0/1.25 ns,
1.1/1.25 ns and 0.909/1.136 ns. The mutant is kept as the planted fault
settle_first of section 10.3, which fails when a later change of clock
starts or aiming stops exciting it.

5 Not Checked
=============

The port-to-FIFO latency and the window occupancy are not visible at the
ports and are left to the RTL assertions. No run aims a trigger pin at the
cycle of a stop command, and no run applies a slower ``clk_ring``. Shift
mode, the chains and the timing of the capture window are covered by the
OCC simulation and the scan shift simulation, not by this testbench. No run
raises ``scan_en`` with ``scan_mode`` high, because a shift would load the
chains of a netlist, so the shift edges of the ring tree are not checked
here.

The clock periods were tried only at the 16 pairs of section 4.1, on RTL
in Verilator. The gate-level runs of sign-off and the four-state simulator
run them at the sign-off periods alone, except for the capture_history run.
The exact history counts of that run need a ring cycle, within 1,000, that
gives the clock edge order of the calibrating arm (section 10.1). Where a ratio
steps down in the last live cycles, the stream does not show whether those
cycles were dropped, so the checker cannot tell them from lost cycles.

The sign-off command's mutant run (``make bench-signoff``) gave the figures
below in run 016, and again with the clock-period fixes of section 4.2,
where the capture_history run at 0.9/2.5 ns catches the settle count of
CLEARING. Three further mutants of the full sample were proved equivalent.

=============================== ========== ========== ========= =========
Sample                          Run 016    Fixes      Measured  Goal
=============================== ========== ========== ========= =========
All modules                     27 of 30   27 of 30   90%       85%
Control logic                   17 of 20   18 of 20   90%       70%
=============================== ========== ========== ========= =========

The same sign-off covered 981 of 981 lines and 468 of 468 branches of the
RTL (goal 90%), and all lines and branches again with the fixes. Two points of one branch in ``tce_axi_writer`` are excluded
in the sign-off configuration, because they cannot be reached: a full spare
word implies a valid pin register, which blocks the data move that the
branch needs.

The mutants listed below survive the testbench. Each was also applied by
hand to a copy of the RTL and run through the clock-period sweep of section
4.1, where every run passed. None of them changes what the specification
fixes at the ports.

================================================ ==============================================
Mutant                                           Reason
================================================ ==============================================
Reset age of the FIFO write pointer stuck        The paired clear sets the pointer to 0 after
(``trc_reset_age_q``)                            every trc reset of the minimum length, before
                                                 the noc side stops ignoring it.
Bit 60 of the trc answer stuck at 0              It is bit 12 of an index offset. The first
                                                 record of a segment follows at most the groups
                                                 in flight at its start, under 1,400 bits in
                                                 every run.
NOC_STATUS sampled one ``clk_noc`` cycle         Both samples fall inside the same access. The
earlier (``noc_pending_q`` inverted)             interface specification fixes no cycle.
Bit 45 of the history time counter               Needs timestamps above 2\ :sup:`45`.
``noc_free`` ignoring the noc reset state        The handshake refuses the request while the
                                                 noc side is in reset, so the frame fails
                                                 either way.
================================================ ==============================================

6 Release 1.1
=============

Release 1.1 adds the Decimated and Paused loss flags in STATUS bits 34 and
35 and reads revision 2 in ID (interface specification, sections 3.2 and
3.3). Its testbench change is kept in ``eco/bench.patch``, which is applied
to a copy of ``tb/`` together with ``eco/rtl.patch`` on a copy of ``rtl/``.
The testbench already has the twelve runs that sign-off allows, so the
release 1.1 checks are placed in existing runs and the run lists are
unchanged.

6.1 Checks
----------

The checks below are made in every run.

- ID bits 7:0 read 2 at start-up (3 from release 2.1, section 8).
- Both flags read 0 after the rst_trc_n of start-up, and in ARMED after
  every accepted arm.
- After every capture, each STATUS read in DRAIN, ENDING and IDLE shows
  Decimated set exactly when a live record of the stream carries a keep
  ratio below 1, and Paused set exactly when the stream holds a pause
  record.

The runs listed below add checks of their own.

=============== ===============================================================
Run             Checks
=============== ===============================================================
decimation      The decimated capture leaves Decimated set in IDLE, and
                rst_trc_n clears it.
segments        A command word with trigger, stop and clear, which is ignored
                whole, keeps Decimated and sets the command-ignored flag. A
                clear command then clears both.
pause_stall     The stalled capture leaves Paused set. A command word with
                arm, stop and clear and an arm refused for a one-page buffer
                keep it, and rst_trc_n clears it. A further capture with
                decimation on and ``axi_wready`` held low pauses at a keep
                ratio of 1/4, and the next STATUS read shows both flags. A
                stop with the clear bit is then taken in a TRIGGERED cycle
                that also sets Decimated, because the ratio cannot return to
                1 while the FIFO stays full. Decimated must stay set and
                Paused must clear. ``axi_wready`` then lets about one burst
                through between STATUS reads, and every read in DRAIN, ENDING
                and IDLE shows Decimated alone. A refused arm keeps it and an
                accepted arm clears it.
stop_padding    The stalled end, with decimation off and ``axi_wready`` low
                for over 300 cycles, must hold a pause record, and the arm
                behind it clears Paused.
=============== ===============================================================

The ENDING read is required only when the padding after the end record is
48 words or more, since a short ENDING can pass within one step of the
write port. It was 120 words in the sign-off setting of the run.

6.2 Results
-----------

The runs gave the results below with ``+period_ns=1.0``, when the release
1.1 testbench and RTL were still kept as patches of ``tb/`` and ``rtl/``
(``eco/bench.patch`` and ``eco/rtl.patch``). Both patches are now part of
``tb/`` and ``rtl/``, and the targets ``make eco-bench-good`` and ``make
eco-bench-bad`` below went with them.

=================== ========================== ================================
Testbench           RTL                        Result
=================== ========================== ================================
Release 1.0         Release 1.1                0 of 12 pass. Each run fails
                                               once, at start-up, on ``ID
                                               reads 5443453100000c02``
Release 1.1         Release 1.1                12 of 12 pass
Release 1.1         Release 1.0                0 of 12 pass, on the ID and on
                                               every flag that must be set
Release 1.1         ``flag_never_clears``      pause_stall, page_ring and
                                               stop_padding fail, the other
                                               nine pass
=================== ========================== ================================

``eco/bad/flag_never_clears.patch`` was ``eco/rtl.patch`` with the clear term
of the Paused flip-flop removed, so that only rst_trc_n clears it.
``make eco-bench-bad`` applied both patches to a copy and passed only when
the pause_stall run failed with ``after a stop with the clear bit at a keep
ratio below 1: Paused 1``. It failed when the run passed, failed otherwise
or could not be built. It passed, with the line below in the run's log::

   BENCH FAIL 15125.700 ns: STATUS 0000000c000a0164 after a stop with the
   clear bit at a keep ratio below 1: Paused 1 Decimated 1, expected 0 1
   (interface specification 3.3)

``make eco-bench-good`` ran all twelve runs of the release 1.1 testbench on
the release 1.1 RTL. The sweep of section 4.1, run in a copy patched with
both patches (``scripts/bench_periods.sh`` from that copy), passed all 324
runs at the nine period pairs and seeds 1 to 3.

6.3 Not Checked
---------------

The cycle in which a ring access samples STATUS in trc cannot be told from
the ports to one cycle, so a read in the very cycle of a set is not aimed
at. The testbench checks only that the read after one that shows the cause
returns the flag. A set and a clear in the same cycle are checked for
Decimated only. Paused is set in the single cycle of a pause record, whose
place depends on the FIFO fill, so no command can be aimed at it. An
accepted arm cannot meet a set. Decimated is expected from the records of
the stream, so a capture stopped before any group is kept at its first
reduced ratio would read Decimated with no record to show it. No run stops
that way. The flags are not checked across rst_noc_n, because the capture
it cuts has no complete stream.

7 Release 2.0
=============

Release 2.0 is a new layout of the release 1.1 function. The testbench is
that of release 1.1, unchanged. The RTL adds 27 clock gates (block
specification, section 8.5): one on each macro clock pin, opened by the
enable of its port, and ten on register groups that seldom load. No port,
register or stream bit changes, so the testbench must pass as it stands.

7.1 Results
-----------

The whole sign-off run of the release 2.0 layout (run 024) and the
clock-period sweep of section 4.1 (``make bench-periods`` on the release
2.0 RTL, after run 024) gave the results below.

================================= ========================= =========================
Check                             Release 1.1 (run 019)     Release 2.0 (run 024)
================================= ========================= =========================
Testbench runs on RTL             12 of 12                  12 of 12
Gate-level runs, synthesized and  passed                    24 of 24
final netlist
Lines covered                     100%                      995 of 995
Branches covered                  100%                      477 of 477
Mutants caught, all modules       27 of 30 (90%)            28 of 30 (93.3%)
Mutants caught, control logic     18 of 20 (90%)            18 of 20 (90%)
Workload encoded bits per cycle   256                       256
Workload AXI write throughput     23.76 GB/s                23.76 GB/s
Clock-period sweep, RTL           324 of 324                324 of 324
================================= ========================= =========================

Of the five mutants listed in section 5, four survive again. The fifth,
``noc_pending_q`` inverted as the load condition of the NOC_STATUS sample,
no longer exists, because the load condition that it inverted was taken
out when the noc copies moved behind their clock gate.

Each unit with a new gate was also simulated against its release 1.1
version, with random inputs and random resets of each domain, alone and
together, and every output was compared every 0.5 ns. No output differed.
The same comparison found 2,550 and 973,687 differences when one term was
taken out of the enable of the capture ring's store gate and of the AXI
writer's spare gate. This comparison is not part of the project's checks,
since its harness is not kept.

7.2 Not Checked
---------------

The clock gates are not checked in shift mode by the testbench, which runs
func mode only. They pass every shift edge with ``scan_en`` high, which the
scan shift simulation of every chain on the final netlist covers.

8 Release 2.1
=============

Release 2.1 adds the Trigger pin seen flag in STATUS bit 36 and reads
revision 3 in ID (interface specification, sections 3.2 and 3.3). The
testbench of release 2.0 becomes that of release 2.1. It keeps the twelve
runs that sign-off allows, so the new checks are placed in existing runs and
the run lists are unchanged. The model needs no change, because the
testbench compares a whole STATUS word only after reset, where bit 36 reads
0.

8.1 Checks in Every Run
-----------------------

ID bits 7:0 must read 3 at start-up. Bit 36 of every STATUS read is also
predicted from a record that the testbench keeps of its own stimulus: each
sample that it drove with ``trc_trigger`` high, and each ring frame that can
clear the flag. Such a frame is a COMMAND write with bit 3 set and at most
one of arm, trigger and stop, or an arm that the run expects to be accepted.
The testbench cannot tell from the ports in which clk_trc cycle a ring
access acts in trc, so each access is given a window, from the sample in the
port register when byte 10 is driven to 6.5 ring cycles later, with two
cycles to spare. A read is compared where every cycle of its window and
every placing of the clears in theirs give the same flag, and is left open
otherwise. A command frame that fails may or may not have acted, so it can
only open the flag. rst_trc_n empties the record, and accesses that started
before it are not used.

Each run prints how many reads were predicted and how many were left open,
and fails when none was predicted. The counts at the sign-off periods are
listed below.

================ ========= ====
Run              Predicted Open
================ ========= ====
workload         3         0
decimation       8         0
pause_stall      32        1
axi_errors       4         0
segments         5         0
capture_history  29        4
page_ring        36        0
stop_padding     53        2
register_ring    105       33
reset_each       78        1
reset_min_length 87        12
test_modes       16        0
================ ========= ====

8.2 Directed Checks
-------------------

The register_ring and reset_each runs add the checks listed below. Every
expected value is checked on a STATUS read in the named state, and a pin
pulse lasts one clk_trc cycle.

=============== ===============================================================
Run             Checks
=============== ===============================================================
register_ring   In each state, a clear command, a read, a pin pulse and a
                read. Both reads must show the state, so that the pulse fell
                inside it, and the flag must read 0 and then 1. This is done
                in the two captures and the arms listed below, once with the
                pin enable off and once with it on. With the pin enable on,
                the pulse in ARMED triggers the capture and must be its first
                live sample.
register_ring   In TRIGGERED, each of the four command words with more than
                one of arm, trigger and stop, with the clear bit, keeps the
                flag and sets the command-ignored flag. An arm ignored in
                ARMED and an arm refused for a one-page buffer keep the flag.
                A pin pulse in IDLE sets it without setting the
                command-ignored flag.
register_ring   A clear that meets a set, in three or more captures with the
                pin enable off. Each is triggered by a command word with the
                trigger and clear bits, and a pin pulse is aimed at the cycle
                before that command acts, at its cycle and at the one after.
                The command triggers on the sample then in the port register,
                so TRIGGER_TIME names the cycle in which it acted. The flag
                must be 0 for the pulse before and 1 for the others. The
                captures go on until the pulse has met the cycle before the
                command, its own cycle and the one after, at most nine, and
                all three must have been met. From release 3.1 each command
                must act in the cycle aimed at (section 10.2).
register_ring   An accepted arm that meets a set. The arm is sent with the clock
                edge order of the trigger command above and aimed with its
                latency, since both are COMMAND writes. The flag must read 0
                in ARMED for a pulse in the cycle before the arm and 1 for a
                pulse in its cycle and in the one after.
register_ring   STATUS reads with a pin pulse 7 to 23 cycles after the ring
                edge that takes byte 10, all sent with the same edge order. The first read must show
                the pulse up to one offset and miss it from the next on, and
                the read after it must always return 1.
reset_each      rst_trc_n alone in mid-traffic clears the flag. rst_noc_n
                alone and rst_ring_n alone, each in mid-traffic, keep it, and
                so does an arm refused while the noc side is not ready after
                rst_noc_n.
reset_each      rst_trc_n with the pin high for the sample of timestamp 0,
                taken at the last edge in reset, leaves the flag 0. The pin
                high for timestamp 1, at the first edge that the port takes,
                sets it.
=============== ===============================================================

The states are held as listed below. The history of the two captures holds
128 four-literal groups, more than the FIFO takes, and the live section is
idle.

========= ====================================================================
State     Held by
========= ====================================================================
IDLE      The last words of the capture still in the FIFO, with
          ``axi_wready`` low. The next capture is configured between two
          pulses, so that IDLE sees both values of the pin enable.
CLEARING  The arm behind the capture, which waits until those words are sent
ARMED     No trigger while the pin enable is off
TRIGGERED No stop count
DRAIN     ``axi_wready`` low from the stop, with the history still to drain
ENDING    ``axi_wready`` released one burst at a time until a read shows
          ENDING. The stop is timed from the samples driven so that the end
          record falls early in its segment, at bits 797 to 932 in the sweep
          of section 8.4, which leaves over 120 words of padding.
========= ====================================================================

At the sign-off periods the trigger command acted 20 cycles after byte 10 was
driven, and a STATUS read showed pulses up to 18 cycles after it. Counted from
the ring edge that takes byte 10, as from release 3.1, these are 15 and 13
cycles.

8.3 Cycles That Meet
--------------------

The cycle in which a STATUS read samples STATUS in trc cannot be told from
the ports, so the read check of section 8.2 shows only one change and the
next read. The unit testbench ``tests/unit/trigger_flag_tb.sv`` checks the
cycles themselves. It connects ``tce_trace_in`` and ``tce_reg_ring`` as the
top level does, with the reset synchronizers and a stand-in for the paired
clear of the noc side, and drives the ring with its own frames. The ring
reads STATUS with the testbench's count of clk_trc cycles in bits 63:37,
which read 0 at the top level, so every read names the cycle that it
sampled. The clear and the arm are taken in the cycle in which
``command_clear_status`` or ``command_arm`` is high between the two units.
Its checks are listed below, for a pin pulse that the port register holds in
cycle k.

================================ ==============================================
Check                            Expected
================================ ==============================================
Trigger pin seen at the output   0 in cycle k, 1 in cycle k + 1
of ``tce_trace_in``
STATUS read sampling cycle k - 1 0, 0, 1 and 1, and 1 on the read after each
to k + 2
Clear command in cycle k + 1, k  0, 1 and 1
and k - 1
Accepted arm in cycle k + 1, k   0, 1 and 1
and k - 1
================================ ==============================================

A STATUS read sampled 14 cycles after the ring edge that took byte 10, and
the clear command and the arm acted in trc 15 cycles after it. The check
also requires bits 63:37 of the unit's STATUS to read 0.

8.4 Results
-----------

The checks below were run on the release 2.1 RTL.

=============================================== ===============================
Check                                           Result
=============================================== ===============================
Testbench runs on RTL, Verilator                12 of 12, 5.8 s in sign-off
Testbench runs on RTL, four-state simulator     12 of 12
Lines covered                                   997 of 997
Branches covered                                477 of 477
Mutants caught, all modules                     28 of 30 (93.3%)
Mutants caught, control logic                   18 of 20 (90%)
Clock-period sweep, RTL                         324 of 324
Unit testbench of section 8.3                   passed
Four-state reset check                          8 passed, 0 failed
OCC simulation on RTL                           637 passed, 0 failed
=============================================== ===============================

The mutants that survive are the four of section 5. No mutant of the draw
falls on the new flag, so each copy of ``rtl/`` listed below, with one change
to the flag, stands in for them. Each was run through all twelve runs and
through the unit testbench.

================== ============================================= =========== ======
Copy               Change                                        Runs failed Unit
================== ============================================= =========== ======
never_set          No set term                                   12          fails
always_set         Flag held at 1                                12          fails
never_clears       No clear term                                 10          fails
clear_inverted     Held only in a clear cycle                    12          fails
clear_wins         Clear wins over a set in the same cycle       1           fails
arm_keeps          Only the clear command clears                 8           fails
ignored_clears     A word ignored whole clears                   3           passes
abort_clears       The abort of a noc reset clears               1           passes
no_reset           rst_trc_n does not clear                      4           passes
armed_only         Set only in ARMED                             2           fails
enabled_only       Set only with the pin enable on               2           fails
late               Set one cycle late                            1           fails
early              Shown in the cycle of the pin                 0           fails
id_two             ID revision 2                                 12          passes
================== ============================================= =========== ======

The unit testbench sends no word ignored whole, no noc reset, no rst_trc_n
after start-up and no ID read, so the four copies that it passes are left to
the top-level runs.

The early copy passes every run, as section 8.3 explains, and fails the unit
testbench with the line below::

   BENCH FAIL 3475.700 ns: STATUS read sampling cycle 3319 with the pin in
   cycle 3319 returns Trigger pin seen 1

The clear_wins copy fails register_ring with the line below::

   BENCH FAIL 84255.700 ns: STATUS 0000000000060060 after the clear command
   with the pin in its cycle: Trigger pin seen 0, expected 1 (interface
   specification 3.3)

8.5 Not Checked
---------------

The gate-level runs of sign-off were not run with this testbench, because
the release 2.1 netlist was not built. On the release 2.0 netlist every run
fails at its first ID read. At the top level, the arm is aimed at the pin
with the latency of a trigger command sent with the same clock edge order; only
the unit testbench sees the cycle of the arm itself. rst_trc_n cannot meet a
set, because the port register and the flag are in reset together, so the
nearest case, a pin high at the first edge that the port takes, is checked
instead. Reads whose window holds a pin sample or a clear are left open, and
their counts are listed in section 8.1. The unit testbench is not part of
``make check``.

9 Release 3.0
=============

Release 3.0 keeps the function and the testbench of release 2.1, which is
locked for it. The own checks of section 2 take the periods of the grade
that ``GRADE`` names (1.0 / 1.25 ns or 0.909 / 1.136 ns) and judge pulse
widths, rates and the capture window's order against those periods. Each
log prints its periods. ``make occ-faults`` plants a clk_trc pulse of
0.452 ns into the RTL run and drives the netlist run at the other grade's
periods, and passes only when each fails with its message.

The period sweep on the 4 x 4 grid gave 559 of 576 runs passed. Every
failure is at clk_trc 0.909 ns, and every other pair passed all three
seeds. The failing cells are given below, in seeds passed out of 3.

================ ========= =========== ========== =========
Run              0.909/1.0 0.909/1.136 0.909/1.25 0.909/2.5
================ ========= =========== ========== =========
capture_history  0         0           3          0
register_ring    3         0           0          1
================ ========= =========== ========== =========

The testbench makes each clock from two delays of half a period at a 1 ps
step, so 0.909 ns runs as 0.910 ns, while its aiming computes phases from
the period it was given. The runs that aim a trigger pulse at an arm's
cycle from the latency of a calibrating frame look 200 ring cycles ahead
for one that meets the calibrated phases, and at 0.909 ns they note that
none does (``no ring cycle sends the frame at the calibrated clock
phases``), and the pulse then falls a cycle from its aim. A scratch copy
of the testbench with an exact 0.909 ns clock also failed, so the aiming at
this clock relation is the cause, not the rounding alone. Both runs pass
with 0.908 and 0.910 ns given as the period, and register_ring with
0.90909 / 1.13636 ns (run 032). The runs were
locked for release 3.0, so these cells stayed failed and were listed as open.
Release 3.1 passes them (section 10.4). Sign-off's bench
runs register_ring at 0.909 / 1.136 ns at the 1.1 GHz grade and fails it
the same way (run 032), while capture_history keeps its own 0.9 / 2.5 ns
there.

10 Release 3.1
==============

Release 3.1 keeps the function and RTL of release 3.0 and changes only the
testbench. Its clocks run at exactly the periods given, and every run that
aims a ``trc_trigger`` pulse at the clk_trc cycle of a ring access aims by
the order of the clock edges around the access instead of by calibrated clock
phases. With that, register_ring passes at the 1.1 GHz grade and the period
sweep passes every run.

10.1 Clocks and Aiming
----------------------

Each clock is made from a high and a low time in whole ps, the high time
being half the period rounded down, so every period is exact at the 1 ps step
of the testbench (0.909 ns runs as 454 ps high and 455 ps low). Every log
prints the time between consecutive rising edges of clk_trc, clk_noc,
clk_ring and scan_clk, and the run fails when one differs from the period
given. Periods are taken in whole ps, and a clk_trc or clk_noc period given
with finer digits (0.90909 ns) fails the run, because the clock would run at
the rounded period. scan_clk is measured only while it runs, in test_modes. The first
rising edges fall at 0.274 ns (clk_noc), 0.5 ns (clk_trc), 0.6 ns (scan_clk)
and 0.7 ns (clk_ring). clk_noc started at 0.3 ns before, where its rising
edges met those of clk_trc exactly with clk_trc at 0.9 or 1.1 ns against
every clk_noc period, and at 1.0/1.136 ns. From 0.274 ns the two stay at
least 2 ps apart at every pair of the sweep except those with clk_trc at
0.909 ns, whose periods have no common factor, and clk_noc stays 0.1 ns
clear of the scan_clk edges that test_modes takes.

A ring access starts when the node takes byte 10 of its frame at a clk_ring
edge R (interface specification, section 2.3). A COMMAND write or a STATUS
read reaches trc through the ring to trc toggle handshake, and an accepted
arm reaches ARMED through the paired clear, whose requests and flags cross
between trc and noc through two-stage synchronizers (block specification,
sections 7.4 and 10.1). In a simulation without delays a two-stage
synchronizer takes a change into its first stage at the first destination
edge after the source edge and passes it on at the next. Its latency
therefore depends only on the order of the source and destination edges,
and every later step in one domain takes a fixed number of cycles. Two accesses whose clock edges
fall in the same order over the path act the same number of clk_trc cycles
after R.

The order of a frame is recorded as follows. Each clk_trc rising edge from
the last one at or before R is placed among the clk_ring edges up to 2 ring
cycles after R, which covers the toggle leaving at R or at the next ring edge
and its synchronizer. For an arm, each clk_trc edge through one cycle after
ARMED is also placed among the clk_noc edges. The closest that two edges of
different clocks come within this span is the frame's margin. Edges between
clk_ring and clk_noc are not part of the order, because no path of these
accesses crosses between those two domains. The arm reads the noc side's
ready flag, which has been static for microseconds when an aimed arm is sent.

The method then runs in three steps.

1. A calibrating frame is sent in a ring cycle whose margin is at least
   2 ps, with the clk_noc part taken over 160 clk_trc cycles for an arm. Its
   cycle is read from the ports. The trigger command with the clear bit
   triggers on the sample of its own cycle (TRIGGER_TIME), and an arm with
   the pin held triggers on the first ARMED sample (the history record's
   time). The offset from R is kept with the frame's order.
2. Each aimed frame is sent in the first ring cycle, within 1,000 (10 µs),
   whose order equals the calibrating frame's with a margin of at least 2 ps.
   The order is computed again from the time at which byte 10 was actually
   driven, and the pulse is placed at the trc cycle of R plus the offset.
3. The aimed cycle is checked where the ports show it. A trigger command must
   act in the cycle aimed at (TRIGGER_TIME), and ARMED, which the history
   count shows for triggers fewer than 128 cycles after it, must begin in the
   cycle aimed at. Each aimed arm also gets a pin pulse in the cycle before
   its aimed ARMED, the last cycle of CLEARING, where the pin is ignored
   (block specification, section 6.2). An ARMED that begins early triggers
   on that pulse, and TRIGGER_TIME then differs from the aim, for the
   triggers 128 and 300 cycles after ARMED as well.

A run that cannot aim fails with ``BENCH FAIL`` and ``cannot aim``, naming the
frame and the reason: no calibrating frame, no ring cycle within 1,000 with
the calibrating order, or a frame sent with edges closer than 2 ps or in
another order. A calibrating arm that reaches ARMED more than 160 cycles
after R, or whose margin is under 2 ps, fails too, as does one whose capture
gives a history count other than 0 or ARMED less than one cycle after R,
because such a capture did not trigger on its first ARMED sample. An aimed
arm fails when its pulse before ARMED is due less than two cycles ahead of
the cycle in which its aim is known.

The guard of 2 ps is two time steps. Any two edges of different clocks that
are 1 ps apart are already ordered in a simulation without delays, so equal
orders with a margin of at least 2 ps give equal latencies with a step to
spare. A frame found in this way keeps every edge of its span at least 2 ps
from an edge of another clock, and at least the printed margin in the
calibrating frame. The windows are found because the clock relation repeats
or drifts slowly from one ring cycle to the next. At 0.9, 1.0 and 1.1 ns the
clk_trc edges return to the same place against clk_ring every 9, 1 and 11
ring cycles, and at 0.909 ns they move by 1 ps each ring cycle, so every
clk_trc phase recurs within 909 ring cycles, inside the 1,000 searched. An
order against clk_noc holds over a range of phases, and every aimed arm of
the sweep found its order within the search.

The latencies and margins below were printed in the period sweep of section
10.4, over seeds 1 to 3 (the command and read offsets are counted from R).
The clock starts are fixed and the seed drives only the data, so the seeds
do not vary the edge orders that the aiming meets. The latencies and
offsets were the same for the three seeds at every pair. The command margin
differed at two pairs (0.9/2.5 and 1.1/1.0 ns), where the data moved the
calibrating command by about 30 ring cycles. Each pair therefore tests the
aiming, and the paired clear behind it, at one clock relation, and the
unaimed arms of capture_history (section 4.2) add a few more.

=========== ======= ========== ============ ============ ==========
Pair (ns)   Command Command    STATUS read  Arm to       Arm margin
            offset  margin     shows pin    ARMED        (ps)
                    (ps)       up to        (cycles)
=========== ======= ========== ============ ============ ==========
0.9/1.0     16      300        14           29, 34       26
0.9/1.136   16      100        14           30, 31, 35   2
0.9/1.25    16      200        14           30 to 32, 36 24
0.9/2.5     16      100        14           41, 49       26
0.909/1.0   16      211        14           28, 29, 33   2
0.909/1.136 16      199        14           30, 34       2
0.909/1.25  16      176        14           30, 31, 37   2
0.909/2.5   16      28         14           41, 49       20
1.0/1.0     15      200        13           27, 31       200
1.0/1.136   15      200        13           28, 33       10
1.0/1.25    15      200        13           29, 32       24
1.0/2.5     15      200        13           37, 42       200
1.1/1.0     14      200        12           25, 29       26
1.1/1.136   14      400        12           26, 30       2
1.1/1.25    14      200        12           27, 28, 31   24
1.1/2.5     14      200        12           36, 43       26
=========== ======= ========== ============ ============ ==========

The arm's latency takes two values at most pairs. The longer one belongs to
the calibration that follows a complete capture, and the shorter one to
those after start-up, after a stop in ARMED and after rst_trc_n. At some
pairs a third value comes from another edge order. The arm margin column
gives the smallest over the seeds.

10.2 Changes to the Testbench
-----------------------------

The changes of ``git diff eaaebbc -- tb/`` (release 3.0 to release 3.1) are
listed below, one line for each check or stimulus that changed. Every check
of release 3.0 is kept, with the same or a stricter condition.

============================ ======================================== ==========================================
Check or stimulus            Change                                   Reason
============================ ======================================== ==========================================
Clock generation             Whole-ps high and low times              0.909 ns ran as 0.910 ns from two rounded
                                                                      half periods
Clock periods                New: each log prints the time between    The period must be shown to be the one
                             rising edges of every clock, and a run   given
                             fails on any other
clk_noc first edge           0.3 ns to 0.274 ns                       clk_noc met clk_trc edges exactly at nine
                                                                      pairs, which no edge order can keep apart
Ring access time             Kept in ps (``access_ps``)               The order is computed in whole ps
capture_history, arm         Sent with the calibrating arm's edge     No ring cycle within 200 met the phases at
                             order within 1,000 ring cycles, not at   0.909 ns, and the arm then reached ARMED a
                             its phases within 200                    cycle from its aim
capture_history, latency     Counted from R, not from the cycle in    That cycle lies half a ring cycle before
                             which byte 10 is driven                  R, at a varying phase
capture_history, ARMED       New: ARMED must begin in the cycle aimed The aim is checked at the ports
                             at, for every trigger fewer than 128
                             cycles after it
capture_history, count       Unchanged: min(fill, 128) at 0, 1, 40,   None
                             127, 128 and 300 cycles, after a re-arm
                             and after rst_trc_n
capture_history, CLEARING    New: a pin pulse in the cycle before     An early ARMED passed the count check at
                             each aimed ARMED, which must be ignored  128 and 300 cycles
Unaimed arms                 New: eleven held captures at the end of  The aimed arms meet one edge order, which
                             capture_history, each after a stop in    misses the settle hazard at 1.1/2.5 ns
                             ARMED and one ring cycle later than the  (section 4.2)
                             one before
capture_history, aim guard   New: fail with ``cannot aim`` when the   As for the aims of register_ring
                             pulse before ARMED is due less than two
                             cycles ahead
Calibrating arm              New: fail with ``cannot aim`` on a       A capture that did not trigger on its
                             history count other than 0 or ARMED      first ARMED sample gives no latency
                             less than one cycle after R
Clock periods, given         New: a period given finer than 1 ps      The clock runs at the rounded period,
                             fails                                    which the edge check cannot tell apart
Offsets in messages          Said to count from the ring edge that    They count from R, no longer from the
                             takes byte 10                            edge that drives byte 10
Calibrating frames           New: sent with a margin of 2 ps, and     An order with coinciding edges cannot be
                             fail when none is found. Every aimed     given to another frame
                             frame copies the order, so a run meets
                             one clock relation at each aim
Aimed frames                 New: fail with ``cannot aim`` when no    A frame that cannot be aimed must not pass
                             ring cycle gives the order, or when one
                             went out in another order
register_ring, clear         Sent with the first command's edge       As for the arm of capture_history
                             order, offset counted from R
register_ring, clear cycle   New: every command must act in the cycle The aim is checked at the ports
                             aimed at (TRIGGER_TIME)
register_ring, clear pulses  The pin in the cycle before, in and      Every aim now meets its cycle, so all
                             after the command must all have been     three are reached in four captures
                             met, not the first two
register_ring, arm           Sent with the trigger command's edge     As above. The check of the flag (0, 1, 1)
                             order                                    is unchanged
register_ring, read          Pulses 7 to 23 cycles after R, not 12 to About the same range, counted from R. The
                             28 after byte 10 is driven, with one     single change from 1 to 0 is unchanged
                             edge order for all reads
============================ ======================================== ==========================================

Statements of sections 3, 4.2, 5, 8.2, 8.5 and 9 that named the calibrated
phases were corrected to the edge order.

The new checks were each seen to fail on a scratch copy of the testbench
under ``build/scratch``, at 0.909 / 1.136 ns, with the lines listed below.

========================== ============================================================
Copy                       First line of its own check
========================== ============================================================
Rounded half periods       ``clk_trc rose 910 to 910 ps after its last rise, its period
                           is 909 ps``
Search of one ring cycle   ``cannot aim the arm of trigger 0 cycles after arm: no ring
                           cycle within 1 gives the edge order of its calibrating frame
                           with edges 2 ps apart``, and for a frame posted anyway
                           ``cannot aim the arm of trigger 40 cycles after arm: sent in
                           another edge order than its calibrating frame``
Command offset one late    ``capture 9 (trigger command with the clear bit, trial 1):
                           the command acts in cycle 87803, aimed at cycle 87804 with
                           the edge order of the first``
========================== ============================================================

The check of ARMED against its aim fails on the history_short copy of
section 10.3 (``ARMED from cycle 7293, aimed at cycle 7292 with the edge
order of the calibrating arm``), since that copy shortens the count that
shows ARMED. It restates the count check for triggers under 128 cycles and
cannot fail alone, because for a pin trigger TRIGGER_TIME is the aim and
the count must already equal the cycles after ARMED.

The checks added after the review of the release 3.1 testbench were seen to
fail in the runs listed below, each of capture_history unless named, with
seed 1 unless named. The early_armed copy of the testbench, under
``build/scratch``, aims ARMED one cycle late for the triggers of 128 and
300 cycles, which stands for an ARMED that begins one cycle early. The same
copy without the pulse before ARMED passes. settle_first is the RTL copy of
section 10.3.

============================ ============================================================
Copy and periods (ns)        First line of its own check
============================ ============================================================
early_armed, 0.9/2.5         ``capture 6 (trigger 128 cycles after arm), word 0 bit 0
                             (beat at 12084.000 ns): first restart at time 13292, trigger
                             sample at 13421``, and the same for capture 7
workload, 0.90909/1.13636    ``clk_trc period given as 0.909090 ns, which is not a whole
                             number of ps, runs at 909 ps``, and the same for clk_noc
settle_first, 0.9/2.5        ``cannot aim from the calibrating arm: history count -1 and
                             ARMED -1854 cycles after the ring edge that takes byte 10,
                             expected a count of 0 and at least 1 cycle``, then ``cannot
                             aim the arm of trigger 0 cycles after arm: ARMED is aimed at
                             cycle 23455, too soon after cycle 48788 to drive the pin
                             before it``
settle_first, 1.1/2.5        ``STATUS state is 0 after 20000 ns, waiting for 2`` at
                             54,505.7 ns, in the unaimed arms, with seeds 1 to 3
============================ ============================================================

10.3 Planted Faults
-------------------

``make bench-faults`` (``mk/bench_faults.mk``, outside CI) applies each patch
in ``tests/faults`` to its own copy of ``rtl/`` under ``build/bench_faults``,
builds the top-level testbench on the copy in Verilator and runs the twelve
runs at both grades, 1.0 / 1.25 ns and 0.909 / 1.136 ns (capture_history
keeps its own 0.9 / 2.5 ns, as in sign-off). It prints the first
``BENCH FAIL`` line of every failing run and passes only when every copy has
a run that fails at both grades. A copy that does not patch or build counts
as missed. The copies are listed below.

============== ============================================= ======
Patch          Change                                        Runs
                                                             failed
============== ============================================= ======
flag_early     Trigger pin seen set from the pin itself, so  1 and 1
               it reads 1 in the pin's own cycle
flag_late      Trigger pin seen set from a second register   1 and 1
               behind the port register, one cycle late
history_short  The fill count skips the first ARMED sample,  1 and 1
               so the history count is one sample short
settle_first   CLEARING takes its first settle cycle with    1 and 1
               noc ready low as a noc reset, where it must
               wait four (section 4.2)
============== ============================================= ======

The runs failed (at 1.0 / 1.25 ns and at 0.909 / 1.136 ns) gave the first
lines below, the same at both grades apart from the time. flag_early and
flag_late fail register_ring, with a second failure in the arm case, and
history_short fails capture_history at each trigger 1 to 128 cycles after
ARMED. settle_first fails capture_history alone, at its own 0.9 / 2.5 ns,
from the first calibrating arm on, and the other eleven runs pass it at
both grades. The run ``make bench-faults BENCH_FAULT_JOBS=6`` took 121 s.

============== ==================================================================
Patch          First line (grade 1000)
============== ==================================================================
flag_early     ``BENCH FAIL 84265.700 ns: STATUS 0000000000060060 after the clear
               command with the pin in its cycle: Trigger pin seen 0, expected 1
               (interface specification 3.3)``, then ``STATUS 0000000000020062
               in ARMED after an accepted arm with the pin in its cycle: Trigger
               pin seen 0, expected 1``
flag_late      ``BENCH FAIL 82225.700 ns: STATUS 0000001000060060 after the clear
               command with the pin in the cycle before it: Trigger pin seen 1,
               expected 0 (interface specification 3.3)``, then ``STATUS
               0000001000020062 in ARMED after an accepted arm with the pin in
               the cycle before it: Trigger pin seen 1, expected 0``
history_short  ``BENCH FAIL 7884.024 ns: capture 3 (trigger 1 cycles after arm),
               word 20 bit 136 (beat at 6734.000 ns): history count 0, expected
               min(fill, 128) = 1 (block specification 6.3)``
settle_first   ``BENCH FAIL 22055.700 ns: STATUS 0000001000000060: no trigger with
               the pin held through the arm``
============== ==================================================================

The early copy of section 8.4 changed only what a STATUS read returns in the
pin's own cycle. The interface specification leaves that cycle open at the
ports (section 4), so no top-level check can catch it, and the unit
testbench of section 8.3 still does. The flag_early copy above sets the flag
itself a cycle early, which the clear and arm cases now catch because each
pulse meets the cycle it is aimed at.

10.4 Period Sweep
-----------------

``JOBS=6 scripts/bench_periods.sh`` ran the twelve runs at the 16 pairs of
section 4.1 with seeds 1 to 3 on the release 3.0 RTL in Verilator, and took
130 s for the build and the 576 simulations. The sweep was not run again
with the release 3.0 testbench, whose result is taken from section 9. The
cells that failed then are compared below, in seeds passed out of 3, and
every other cell passed all three seeds in both.

================ ========= ========= =========== ========== =========
Run              Testbench 0.909/1.0 0.909/1.136 0.909/1.25 0.909/2.5
================ ========= ========= =========== ========== =========
capture_history  3.0       0         0           3          0
capture_history  3.1       3         3           3          3
register_ring    3.0       3         0           0          1
register_ring    3.1       3         3           3          3
================ ========= ========= =========== ========== =========

The release 3.0 testbench passed 559 of 576 runs, and the release 3.1
testbench passes 576 of 576. The sweep was run again, with the same command,
after the checks and stimulus added to section 10.2 after review, and again
passed 576 of 576 in 130 s. Its latencies, offsets and margins match the
table of section 10.1.

A first sweep with clk_noc starting at 0.126 ns failed test_modes at every
pair with clk_noc at 1.0 ns (564 of 576), because no scan_clk edge then lay
0.1 ns from every clk_noc edge and the run waited until its watchdog. The
start of 0.274 ns keeps that distance, and the sweep above was made with it.

10.5 Results
------------

The release 3.1 testbench on the release 3.0 RTL gave the results below,
with the checks and stimulus added after review (section 10.2). The sign-off
runs were made by ``make bench-signoff THREADS=6 BUILD=build/sig``, which
runs ``signoff run signoff/scafell_tce_1100.toml -D build=build/sig
--only lock,design,bench,coverage,mutants -j 6 --out
build/signoff/scafell_tce/bench_1100``, with ``build/sig/design.1100.json``
written by ``scripts/grade_design.py``, and the same with
``signoff/scafell_tce.toml`` into ``build/signoff/scafell_tce/bench_1000``,
and took 7.6 minutes. From release 5.0 on the target takes the part and
writes into ``build/signoff/PART/bench_1000`` and ``bench_1100``. Up to
release 4.0 it wrote into ``build/signoff/bench_1000`` and ``bench_1100``,
where these runs left their reports. The four-state runs were
``make bench-sim GRADE=1000`` and ``GRADE=1100`` with ``THREADS=3``
(``tools/bench.mk``), seed 1. In every grade, capture_history runs at its own 0.9 / 2.5 ns. The
period sweep holds both grades' pairs and is the same figure in both
columns.

======================================= ===================== =====================
Check                                   Grade 1000            Grade 1100
                                        (1.0 / 1.25 ns)       (0.909 / 1.136 ns)
======================================= ===================== =====================
Testbench runs, Verilator (sign-off)    12 of 12, 9.8 s       12 of 12, 11.1 s
Testbench runs, four-state simulator    12 of 12, 16 s all    12 of 12, 16 s all
Lines covered                           997 of 997 (100%)     997 of 997 (100%)
Branches covered                        477 of 477 (100%)     477 of 477 (100%)
Mutants caught, all modules             28 of 30 (93.3%)      28 of 30 (93.3%)
Mutants caught, control logic           18 of 20 (90%)        18 of 20 (90%)
Workload AXI write throughput           23.76 GB/s            26.156 GB/s
Workload encoded bits per cycle         256                   256
Planted faults (section 10.3)           4 of 4 fail           4 of 4 fail
Period sweep (section 10.4)             576 of 576            576 of 576
======================================= ===================== =====================

In these runs sign-off reported the lock check not applicable, because the
checkout in which they ran had no locked limits beside it. The whole
sign-off of run 035 compared them and passed the lock check at both grades.
The goals of 90% of lines and branches and of 85% and
70% of mutants hold at both grades. The four survivors are those of section
5, and three further mutants were proved equivalent. The workload's 23.76
GB/s at the base grade was 23.765 GB/s in run 016, and moved with the new
start of clk_noc. The unaimed arms lengthen capture_history from about 30 to
75 µs at 0.9 / 2.5 ns, which adds 1.6 s at the base grade and 1.4 s at the
1.1 GHz grade to the sign-off runs, still under the 40 s that the sign-off
command allows all runs together. The mutant runs took 214 s at each grade.

The whole sign-off of the release commit (run 035) made every run again,
with the same bench, coverage and mutant figures, and passed the gate-level
runs on the synthesized and the final netlist at each grade's clocks (24 of
24 at the 1.1 GHz grade, 24 of 24 at the base grade), so ``signoff/pending``
holds no rows. On the release commit, ``make bench-faults`` again failed
every planted fault at both grades, and the period sweep passed 576 of 576.
The aim of an arm in register_ring is not
visible at the ports, and rests on the trigger command's order and offset,
whose cycle is checked. A STATUS read's sampling cycle is not visible
either, and its check stays the single change of section 8.2.

10.6 Surviving Mutants
----------------------

The mutant run of sign-off at the 1.0 GHz grade draws 30 mutants over all
modules and 20 in control logic, with the default seed. On the release 3.0
RTL and testbench it left four survivors, listed below with the mutant of
section 5 that the draw no longer holds. The run was::

   signoff run signoff/scafell_tce.toml -D build=build --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/mut_1000

Each mutant is applied by ``tests/mutants/make_mutant.py`` to its own copy of
``rtl/`` under ``build/mutants``, and the copy must differ from ``rtl/`` at
exactly the named line. ``rtl/`` itself is never changed. ``make
mutant-tests`` builds the copies, runs the tests, records and proofs below,
and prints one line for each mutant. It passes only when every test passes
on ``rtl/`` and fails on its mutant, and every proof is proved. A mutant
that is still open makes it fail.

The outcome for each mutant is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 34 24 22

   * - Mutant
     - How it is reached, or why it is not
     - Test or proof
     - Result
   * - 97 (control), ``tce_trace_in.v`` line 343: bit 45 of
       ``history_time + 1`` stuck at 0
     - Reached with a preload. The timestamp counter
       (``u_trace_in.timestamp_q``) and the testbench's count of clk_trc
       edges are both raised by 2\ :sup:`45` at one falling edge after
       reset, so every expected time stays in step. The stop_padding run
       then ends captures whose history crosses into a new segment, and
       the restart record there carries the history time.
     - ``tests/mutants/history_time_tb.sv``, the top-level testbench with
       the preload, run with ``+test=stop_padding +period_ns=1.0``. The
       preload is a hierarchical reference into the design, so this bench
       stays outside sign-off.
     - Killed. Passes on ``rtl/``. Fails on the mutant with ``history
       restart at time 7084, next history cycle is 35184372095916``
       (``make mutant-tests``).
   * - 103 (control), ``tce_reg_ring.v`` line 184: ``~noc_in_reset``
       stuck at 1 in ``noc_free``
     - Not reachable. While the noc side is in reset the handshake takes
       no request, so the access waits on an answer that cannot come and
       the frame fails exactly as with the error set at its start.
     - Miter of ``tce_reg_ring`` against the mutant copy, every output
       compared in every step (``tests/mutants/reg_ring_miter.sv``). All
       inputs are free, the three clocks and resets among them, and both
       copies start from zeros. ABC's signal correspondence (``scorr``)
       merges the equal registers (4,288 to 1,994), then PDR runs
       unbounded.
     - Proved. PDR found an inductive invariant of 1,064 clauses at frame
       24 in about 13 s (``make mutant-tests``). The outputs of the ring
       are the only path from this unit into the rest of the design, so
       the top-level ports are equal too.
   * - NOC_STATUS sampled one clk_noc cycle earlier (``noc_pending_q``
       inverted), applied by hand
     - Reachable, but within the specification. The copy loads
       ``noc_answer_data`` on every clk_noc edge while no request is
       pending, so a read returns NOC_STATUS from the edge before the
       request is seen. The miter of 103 gives a counterexample at frame
       101, so the copy is not equal at the outputs. The interface
       specification, section 2.3, fixes no cycle for the sample, only
       that it falls inside the access.
     - Property proof on ``tce_reg_ring``, run on ``rtl/`` and on the copy
       (``tests/mutants/prove_noc_status.sh``). A monitor
       (``noc_status_sample.vh``) takes a free 64-bit constant K and
       asserts that an answer equal to K follows a clk_noc edge inside the
       access (after the request edge, before the answer edge) at which
       ``noc_status`` was K. That holds for every K exactly when the answer
       equals some sample from its access. The ring only moves
       NOC_STATUS between registers and never decides on its value, so a
       fault on 64 bits maps to one on a single bit (equal to K or not),
       and the proof ties bits 63 to 1 to 0
       (``tests/mutants/noc_status_top.sv``). The input rules are listed
       below the table.
     - Proved for both, so the copy meets the specification. PDR (abc
       ``pdr`` through SymbiYosys, unbounded) found an invariant at frame
       69 to 81 in about 10 s for each, in four runs
       (``make mutant-tests``). The same
       proof fails with a counterexample at step 212 on a copy that
       answers the value held since reset.
   * - 4 (all), ``tce_spill_fifo.v`` line 114:
       ``u_spill_fifo.trc_reset_age_q[4]`` stuck at 0
     - Reached, with no difference at the ports. The write pointer loses
       its clear by a reset held for eight cycles and keeps its value until
       the paired clear. When the noc side is still finishing a stalled
       burst as rst_trc_n ends, the clear therefore ends later. The block
       specification, sections 7.4 and 9.2, fixes no time for the end of
       the clear, so no test of the specification can reject it.
     - ``tests/mutants/fifo_clear_tb.sv``, the top-level testbench with a
       log of every output change at the ports and of the clear, run with
       ``+test=reset_min_length +period_ns=1.0`` on ``rtl/`` and on the
       copy. The figures are given below the table. A proof on
       ``tce_spill_fifo`` (``tests/mutants/prove_fifo_pointer.sh``) checks
       the pointer rule of the block specification, section 7.4: the
       write pointer changes other than by an increment only while the
       noc side is clearing, so the noc side never sees it jump.
     - Open. Both runs pass and all 19,499 output changes at the ports
       are the same. The pointer rule is proved on ``rtl/`` and on the
       copy (abc ``pdr``, unbounded, a few seconds each) and fails with
       a counterexample on a copy that clears the pointer in the first
       cycle of rst_trc_n. Listed as a miss.
   * - 12 (all), ``tce_handshake.v`` line 109:
       ``u_reg_ring.u_trc_handshake.target_response_data_q[60]`` stuck
       at 0
     - Not reached in any run. Bit 60 of a trc answer is 0 in STATUS and
       TRIGGER_TIME, and in an INDEX entry it is bit 12 of the offset of
       the segment's first restart or history record. By reading of the
       RTL the offset stays under 4,096 bits, because the restart request
       of a new segment is taken by the next kept group, and only the
       groups already on their way and one pause record can land ahead of
       it (section 10.6.2).
     - Six proofs (section 10.6.2): no index entry is written with bit 12
       of its offset set; the packer never closes a word into a full
       FIFO; the FIFO and its writer give the trc side a fill that follows
       a stated rule; every code length is at most 66 bits; a read of a
       written index page returns bit 60 at 0; and the register ring of
       the mutant is equal to that of ``rtl/`` when bit 60 of STATUS and
       of the index data is 0. ``tests/mutants/index_offset_tb.sv`` still
       logs the largest offset of every entry in the twelve bench runs of
       sign-off.
     - Open. The offset, code length, index table and register ring proofs
       hold, and each fails on its planted copy (run 036). The fill and
       overflow proofs, on which the offset proof rests, were left
       undecided, in run 036 and in development runs of up to two hours.
       No index entry is therefore written with bit 12 of its offset set
       while the FIFO fill follows the fill rule, which is not proved. The
       largest offset in the twelve bench runs of sign-off was 1,315 bits.
       Listed as a miss.

The proof for the NOC_STATUS mutant takes every input of ``tce_reg_ring``
as free, the three clocks in any order of edges, and starts from zeros. It
holds the inputs to the rules below, which come from the interface
specification, section 1.4, and the block specification, sections 7.1 and
9.2.

=============================== ==============================================
Input                           Rule
=============================== ==============================================
``scan_enable``                 Low (functional use)
trc, noc and ring resets        Change only at a rising edge of their own
                                clock
clk_noc against clk_ring        At least six clk_noc edges between two
                                clk_ring edges (eight at 800 and 100 MHz)
trc and noc resets              Held over three clk_ring edges after their
                                own first edge in reset
ring reset                      Held over two clk_ring edges
=============================== ==============================================

Without the rate and length rules the proof finds real counterexamples,
in which a noc reset shorter than a clk_ring cycle lets the noc side answer
a request that the ring has already failed, and that answer closes the next
access. The minimum lengths of section 9.2 rule these out.

The pointer rule proof for mutant 4 holds the inputs of ``tce_spill_fifo``
to similar rules. ``scan_enable`` is low, and each reset changes only at an
edge of its own clock and is held for fifteen of those edges. At most two
clk_trc edges fall between two clk_noc edges, and never two clk_noc edges
without a clk_trc edge between them. The proof also needs each reset to
stay released for eight edges of its own clock before it is asserted
again, which no specification states. Without that rule the proof fails on
``rtl/`` and not on the copy. rst_trc_n asserted again within eight clk_trc
cycles finds ``trc_reset_age_q[7]`` still set from the previous reset, so
the pointer is cleared in the first cycle of the new reset, before the noc
side has seen it. By reading of the RTL, the jump is still harmless,
because the reset state crosses in the same synchronizer as the pointer,
one clk_trc cycle ahead of it, and the noc side starts its clear before it
uses the new pointer. This case was not simulated. The
block specification, section 9.2, should give a minimum high time of the
reset pins.

The clear of mutant 4 was logged as follows in the stalled case of
reset_min_length. rst_trc_n was low from 72,095.2 ns to 72,135.2 ns (40 ns,
the minimum length) while ``axi_wready`` was held before beat 8 of a burst.
The table gives the times in ns.

=================================== ============ ============
Event                               ``rtl/``     Mutant
=================================== ============ ============
trc write pointer set to 0          72,106.5     73,737.5
Last beat of the stalled burst      73,734.05    73,734.05
noc read pointer set to 0           73,735.3     73,735.3
noc clearing flag falls             73,736.55    73,740.3
trc side sees the noc side ready    73,739.5     73,743.5
=================================== ============ ============

The clear thus ends three clk_noc cycles later, and the trc side sees the
noc side ready four clk_trc cycles later. An arm, or a STATUS or NOC_STATUS
read, that samples inside those 4 ns would be refused or see Clearing on the
copy and not on ``rtl/``, and the specification allows both. Every other
clear of the run, including the 40 resets in a burst and the three
together, ends at the same time on both.

The sign-off figures at the 1.0 GHz grade are given below. The testbench
already has the twelve runs that sign-off allows, and every new bench here
needs a reference into the design, which sign-off's runs may not hold, so no
run of sign-off changed. The figures after this work are therefore those of
the same run, which was not repeated. Mutants 22, 24 and 30 of the draw were
replaced as proved equivalent by sign-off itself.

=============================== =========== =========== ======
Sample                          Before      After       Bar
=============================== =========== =========== ======
All modules                     28 of 30    28 of 30    26
Control logic                   18 of 20    18 of 20    14
=============================== =========== =========== ======

``make mutant-tests`` printed the lines below and took 5 min 36 s with three
threads (five builds of the testbench with one compile thread each, 16
bench runs and seven proofs).

::

   PASS history_time_bit45: stop_padding at timestamp 2^45 passes on rtl/ and fails on the mutant
   PASS noc_free: register ring equal at its outputs (signal correspondence, then PDR; invariant at
        frame 24)
   PASS noc_status_early: NOC_STATUS answers hold a sample from their access on rtl/ and on the
        mutant (abc pdr, unbounded), and the stale copy fails
   OPEN fifo_reset_age: pointer rule proved on rtl/ and the mutant (abc pdr, unbounded), fails on
        the early clear; reset_min_length passes on both, 19499 port output changes equal; the
        clear after the stalled burst ends at 73736.550 ns on rtl/ and 73740.300 ns on the mutant,
        a latency the specification leaves free
   OPEN trc_answer_bit60: largest index offset 1315 bits in 529 entries of the sign-off bench
        runs on rtl/, bit 12 needs 4096
   mutant-tests: 3 of 5 passed in 333 s

The figures above were made with the release 3.0 testbench. On the release
3.1 commit the target gave the same five outcomes in 371 s, 3 of 5 passed,
with 540 index entries (largest offset again 1,315 bits) and the stalled
clear ending at 73,736.524 ns on ``rtl/`` and 73,740.274 ns on the mutant,
because the release 3.1 testbench starts clk_noc earlier and runs more
captures.

After release 3.1 the proofs of mutant 12 were added (section 10.6.2).
On commit 603426c the target printed the lines below and took 42 min 56 s
(run 036), most of it in the two proofs left undecided at 1,800 s each.

::

   PASS history_time_bit45: stop_padding at timestamp 2^45 passes on rtl/ and fails on the mutant
   PASS noc_free: register ring equal at its outputs (signal correspondence, then PDR; invariant at
        frame 24)
   PASS noc_status_early: NOC_STATUS answers hold a sample from their access on rtl/ and on the
        mutant (abc pdr, unbounded), and the stale copy fails
   OPEN fifo_reset_age: pointer rule proved on rtl/ and the mutant (abc pdr, unbounded), fails on
        the early clear; reset_min_length passes on both, 19499 port output changes equal; the
        clear after the stalled burst ends at 73736.524 ns on rtl/ and 73740.274 ns on the mutant,
        a latency the specification leaves free
   OPEN trc_answer_bit60: offset, code length, index table and register ring proved, each failing
        on its planted copy; the offset proof rests on the fill rule and the fill rule on the write
        rule, and the prover left overflow fill undecided within its limit; largest offset in the
        sign-off bench runs 1315 bits in 540 entries
   mutant-tests: 3 of 5 passed in 2573 s

The target takes longer than CI's time allows, and it fails while a mutant
is open, so it stays outside CI. Each new check was seen to fail on
a bad input. The NOC_STATUS proof fails on the stale copy and the pointer
proof on the early clear copy in every run. The
port comparison of the clear record found a difference at 2,680.7 ns, and
the bench failed with 25 failures, when the same bench was run on the stale
copy.

10.6.1 Not Checked
------------------

Mutant 4 has neither a test nor a proof and is listed as a miss. Only the
stalled case of reset_min_length was simulated, with one stall of 400
clk_noc cycles. No run placed an arm or a read inside the 4 ns in which the
two copies differ. The pointer proof covers the jump rule only. A second
assertion, that both pointers are 0 when the noc side ends its clear, failed
on both copies with the read requests left free and was not pursued, so it
is not claimed that the noc side sees the same pointer after the clear. The
reset gap of eight cycles that the pointer proof assumes is a rule of the
proof, not of the specifications.

Mutant 12 stays open, because two of its six proofs were left undecided
(section 10.6.2). The offset proof takes the fill rule as given. The fill
rule rests on the fill proof, and the write rule, which the fill proof
takes as given, on the overflow proof. Neither was decided within 1,800 s
in run 036, nor within runs of 1 h 5 min to 2 h 0 min while they were
written, one of them with the reset gap rule (run 036, section 3). No
strengthening invariants were written for them. The table proof leaves out
pages not written since power-up, whose contents no specification defines,
and a read of such a page can differ between the mutant and ``rtl/``. The
offset, overflow, code length and table proofs read the clock gates as
plain clocks (``tests/mutants/clock_gate_pass.v``) on the grounds given in
that file.

The NOC_STATUS proof ties 63 of the 64 status bits to 0 on the grounds given
in the table, and takes its clock rate and reset rules from the
specifications rather than from a simulation. The proofs of 103, of
NOC_STATUS, of the register ring for mutant 12 and of the fill rule start
from zeros, as sign-off takes its own. The offset, overflow, code length and
index table proofs start in reset with every other register free.

10.6.2 Proofs of Mutant 12
--------------------------

Mutant 12 changes only bit 60 of the register that holds a trc answer in
``tce_handshake``. The answer comes from ``trc_answer_data`` in
``tce_reg_ring``, which is loaded with STATUS, with TRIGGER_TIME (16 zero
bits above 48) or with the index table's read data. STATUS bits 63 to 37
are tied to 0 in ``tce_trace_in``. Bit 60 of an index entry is bit 12 of
its offset (block specification, section 5.2). The mutant therefore
differs from ``rtl/`` at the ports only if an INDEX read returns bit 60 at
1, that is, if an entry is written with an offset of 4,096 bits or more, or
if a page is read that has not been written since power-up, whose contents
no specification defines.

Why the offset stays small, by reading of the RTL. The restart request of a new segment leaves
``tce_segment`` one cycle after the group that crosses the segment start is
appended, and the next kept group at T2 takes it as a restart record (or a
history group as a history or restart record, or the end record). Ahead of
that record, only the rest of the crossing group, the four groups in E1 to
P1 and pause records can be appended. A second pause record needs the fill
to fall under 96 words and reach 112 again before a group is kept, which
takes at most three cycles at a keep ratio of a quarter, and the fill rises
by at most one word a cycle. A clear of the FIFO reads as a fill of 128,
but then noc_ready falls within three cycles and the capture is aborted.

The six proofs and the planted copy on which each must fail are listed
below. Each runs unbounded with abc ``pdr`` through SymbiYosys, except the
register ring miter, which runs ABC's ``scorr`` and ``dprove``, and the
overflow proof's planted copy, which runs abc ``bmc3`` to 160 steps, since
any overflow needs about 112 words closed one a cycle first.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Proof
     - What is proved, and under which rules
     - Planted copy that must fail
     - Result (run 036)
   * - offset
     - ``tce_trace_in``, ``tce_decimator``, ``tce_packer`` and
       ``tce_segment`` as wired in ``scafell_tce``
       (``tests/mutants/trc_side_top.sv``), every other input free, any
       7-bit code length, the capture rings' outputs and the packer's
       backlog and end flags free: no index entry is written with bit 60
       set. The FIFO fill and noc_ready follow the fill rule in its weaker
       form (below).
     - ``first_restart_lost``: no restart record at the first live group
     - Proved, invariant at frame 31. The planted copy fails at step 76.
   * - overflow
     - The same modules with capture ring 0 (the other rings' flags free
       and taken with ring 0's as in ``scafell_tce``) and every code length
       at most 66 bits: the packer closes a word only while the fill is
       under 128, or while it holds the 128 of a clear (the write rule),
       under the fill rule.
     - ``pause_at_120``: the pause at a fill of 120 words
     - Undecided within 1,800 s. The planted copy fails at frame 142 of abc ``bmc3``.
   * - fill
     - ``tce_spill_fifo`` and ``tce_axi_writer`` as wired in
       ``scafell_tce`` (``tests/mutants/fifo_fill_top.sv``), every input
       free, both clocks and resets under the rules of the pointer proof
       without the reset gap: the fill seen from clk_trc follows the fill
       rule, under the write rule.
     - ``ready_through_clear``: noc_ready held through a clear
     - Undecided within 1,800 s. The planted copy fails at step 45.
   * - length
     - One ``tce_encoder`` at the design's dictionary depth, every input
       free: from the second cycle on, the code length is at most 66 bits.
     - ``literal_67``: a literal of 67 bits
     - Proved. The planted copy fails at step 1.
   * - table
     - ``tce_index_table`` with its RAM wrapper and the macro model, every
       input free, every write with bit 60 at 0: a read of a page written
       since the start returns bit 60 at 0 when the ring takes it.
     - ``index_write_misrouted``: each entry written to the page of the
       last read
     - Proved. The planted copy fails at step 4.
   * - ring
     - Miter of ``tce_reg_ring`` against the mutant's, every output
       compared in every step, every input free with the three clocks in
       any order, both copies from zeros, bit 60 of STATUS and of the index
       read data held at 0 (``reg_ring_miter.sv`` with ``BIT60_ZERO``).
     - The same miter with bit 60 free
     - Proved: signal correspondence merges every register, and ``dprove`` finds the miter equivalent. Without the tie the miter fails at frame 108.

The rules of ``tests/mutants/fill_rule.v`` are given below. A cycle is a
clk_trc cycle.

=============== ==============================================================
Rule            Statement
=============== ==============================================================
Fill rule       The fill is 0 after a cycle of reset. It rises by at most
                the word that the packer closed in the cycle before, and by
                none while it holds the 128 of a jump, except that it may
                jump to 128. After such a jump, noc_ready is low in that
                cycle or one of the next three. When the fill leaves the
                128 of a jump, it is at most the word closed in the cycle
                before, since a clear ends with both pointers at 0.
Weaker form     The fill rises by at most one word a cycle, except for a
                jump to 128 that noc_ready answers as above. The fill rule
                implies it.
Write rule      The packer closes a word only while the fill is under 128,
                or while the fill holds the 128 of a jump, when the FIFO
                ignores the write (block specification, section 6.5: the
                FIFO never overflows).
=============== ==============================================================

The fill and write rules rest on each other. The fill proof assumes the
write rule, and the overflow proof assumes the fill rule. This is sound
because neither can fail first. The fill rule at a cycle depends only on
the FIFO's state, which the writes of earlier cycles set, so it holds at a
cycle if the write rule held at every earlier cycle. The write rule at a
cycle holds if the fill rule held up to that cycle. Each assumption only
limits the free inputs of its cycle (the writes, or the fill and
noc_ready), and can always be met, by no write or by a fill that holds and
noc_ready low, so a proof that assumes it in every cycle proves the same as
one that assumes it up to the cycle checked. In the first cycle in which one
rule failed, the other would have held in every earlier cycle, and the proof
of the first would then hold, so neither fails.

10.7 Locals in Timed Loops
--------------------------

Verilator 5.046, with the options of ``scripts/run_bench.sh``, can read a
local variable of a class task as the value it held before a loop. The local
must be set in the body of a ``for``, ``while``, ``repeat``, ``foreach`` or
``forever`` loop, and a call of a class task that waits must follow the set in
the same body. A read after the loop then returns the start value. Integer,
vector, real and string locals, and locals set through an output argument,
are all affected. The verilated code drops the assignment in the loop and
replaces the read with the start value as a constant. The variable-lifetime
optimization makes this change, and a build with ``-fno-life`` reads the
values set. The window ends at the first call of a function with a side
effect, such as ``$display``, so a later read can be correct. The four-state
simulator reads the values set in every form tried.

The forms below read the values set in Verilator as well: a timing control
(``@``, ``#`` or ``wait``) between the set and the call, a call followed by
the set, a ``do``-``while`` loop, an associative array or queue, a read in the
loop itself, and a task of a module. ``tests/locals/locals_in_timed_loops.sv``
holds each form beside the faulty ones, and ``make locals-repro`` runs it. It
gave 7 reads of start values in the default Verilator build, and none with
``-fno-life`` or in the four-state simulator.

The task of release 2.1 was ``read_meets_pin`` of the register_ring run
(section 8.2). Its loop set ``first_old`` and ``last_new`` before the call of
``expect_pin_flag``, so the note after the loop printed ``a STATUS read shows a
pin pulse up to -1 cycles``. The check after the note read the right values
and passed, because the note's call ends the window. The task keeps each
read in the array ``result`` and sets the two locals after the loop.

``make locals-check`` checks every such loop of ``tb/`` at the periods of
``GRADE``. ``tests/locals/locals_scan.py`` lists every loop of a task whose
body holds a timing control or calls a task that waits, and keeps those that
set a local. It then writes three copies of the testbench with ``$display``
probes added, as listed below.

=========== ===================================================================
Copy        Probes
=========== ===================================================================
after       After each loop, every local that is in scope there
top         At the start of each pass, every local and the loop variable
set         At the loop's entry and after every statement that sets a local,
            with the same reads as the two copies above
=========== ===================================================================

Each copy is built in Verilator as the bench script builds it and again with
``-fno-life``, and is run in the four-state simulator. All twelve runs are
made in every build with seed 1. The after and top probes of each Verilator
build must match those of the ``-fno-life`` build line for line. In the set
copy, every read must equal the value at the loop's entry or the last value
set since. The two simulators order events of one time step differently, so
their random streams part and their probe values are not compared with each
other. The unprobed testbench is also built both ways in Verilator, and its
logs are compared. A difference in a local that the testbench does not read
at that point is reported as latent and does not fail the check.

The check was run on the release 3.1 testbench at both grades. It found 36
timed loops in 22 tasks of ``tce_test_pkg`` that set 121 locals. The other
files have no task with such a loop, their processes set module variables,
and the model has no task.

===================================== ============== ==============
Figure                                Grade 1000     Grade 1100
===================================== ============== ==============
Runs passed in each of the 11 builds  12 of 12       12 of 12
Probe lines                           213,805        207,633
Reads not the value set               0              0
Latent sites                          2              2
Verdict                               CHECK PASS     CHECK PASS
Time, two threads                     7 min 7 s      7 min 21 s
===================================== ============== ==============

Every task was reached. Two tasks still hold the faulty form, and no read
of the testbench meets it. At the base grade, after the loop of ``read_meets_pin``, the default
Verilator build reads ``tag``, ``base``, ``ring_ps``, ``at`` and ``reply`` as
0 where the loop set 367, 104228, 104280700, 104251 and ``200600800a0``.
After the loop of ``reset_meets_pin`` it reads ``status`` as 0 where the loop
set ``1000000040``. Neither task reads these locals after its loop, and every
other probe matched. The unprobed logs of both Verilator builds were the same
in all twelve runs, so no task of ``tb/`` needed a change. A read added after
either loop would get the start value in Verilator.

``make locals-planted`` sets ``read_meets_pin`` back to its release 2.1
form in a copy of ``tb/`` and runs the check on it in register_ring. It
passes only when the check fails. The after probe then read ``first_old``
and ``last_new`` as -1 in the default build where the loop set 14 and 13,
and the set copy showed both as not the values set, while the four-state
simulator read the values set.

The items below were not checked:

- Seeds other than 1, and the period sweep.
- The Verilator build that sign-off makes of the testbench, whose options
  were not examined, and the gate-level runs.
- The unit testbench of section 8.3. The scan lists four timed loops in its
  module tasks, a form that reads the values set, but they were not probed.
- Loops of module processes, which set module variables and not locals.
- Locals declared inside a loop body, which no read after the loop can reach.
  The set copy reads them only in their own pass.
- Reads after a loop that come later than its probe. The probe is the first
  read after the loop, where the window of the fault starts.
- Handles are probed by their ``number`` field where the class has one, and
  by whether they are null otherwise.

11 Release 5.0
==============

Release 5.0 adds the deep-history part ``scafell_tce_h256``, which keeps 256
samples of history per channel beside the 128 of ``scafell_tce`` (block
specification, section 19). One testbench and one model serve both parts.
The bench of ``design_h256.json`` defines ``SCAFELL_TCE_H256``, which builds
the testbench around ``scafell_tce_h256``, and the bench of ``design.json``
defines nothing and builds it around ``scafell_tce`` as before. Both
descriptions list the same twelve runs. The testbench takes the history
depth of the part that it was built for, 128 or 256, and every check of the
release 4.0 testbench runs on both parts against that depth.

11.1 Changes to the Model
-------------------------

The changes of ``model/`` are listed below.

=========================== =========================================== ==========================================
Item                        Change                                      Reason
=========================== =========================================== ==========================================
``record_t``                Count field of 9 bits at record bits 62:54,  The deep-history count reaches 256
                            bit 63 alone as the zero field. It was 8
                            bits at 61:54 with bits 63:62 zero
``HISTORY_ENTRIES``         Replaced by ``BASE_HISTORY_DEPTH`` (128)    The depth belongs to the part
                            and ``DEEP_HISTORY_DEPTH`` (256)
``history_depth_of``        New: the depth from ID bits 17:16, 128      One decoder serves both parts
                            shifted left by the code, 0 for codes 2
                            and 3
``history_fill``            New: the fill count after a number of       The expected history count of every
                            recorded cycles, saturated at the depth     capture
``status_fill``             New: ``STATUS[37] * 256 + STATUS[17:10]``   The fill count takes bit 37 at 256
``tce_decoder``             Takes the history depth (128 when not       A count over the depth or a set bit 63
                            given), and fails on a history count over   cannot come from either part
                            it and on a record with bit 63 set
``tce_model_test``          Reads a ``history_depth`` line in a case    Cases of the deep-history part
                            file, 128 when absent
=========================== =========================================== ==========================================

The new cases in ``tests/cases`` are listed below. Each holds history
records of 129, 255 and 256 cycles, one group after each and an end record,
with every bit written out. ``scripts/run_bench.sh model`` runs them with the
earlier five.

================================ ============== ===========================================
Case                             Verdict        What it shows
================================ ============== ===========================================
``model_history_counts``         pass           The model writes the counts into bits 62:54
                                                with bit 63 at 0, and the decoder reads them
                                                back at a history depth of 256
``model_history_over_depth``     corruption     The same stream read at a history depth of
                                 seen           128, where the decoder rejects the count of
                                                129
``model_history_count_cut``      corruption     The count of 256 cut to its low eight bits,
                                 seen           so the bits differ from the model's and the
                                                decoded record differs
================================ ============== ===========================================

11.2 Changes to the Testbench
-----------------------------

The changes of ``tb/`` against release 4.0 are listed below, one line for
each check or stimulus. Every check of release 4.0 is kept, with the same or
a stricter condition, and in the base part every stimulus is the same as
before, apart from the cases added to capture_history and register_ring.

============================ ========================================== ==========================================
Check or stimulus            Change                                     Reason
============================ ========================================== ==========================================
Design under test            ``scafell_tce_h256`` where                 One testbench for both parts, with no
                             ``SCAFELL_TCE_H256`` is defined, else      parameter override
                             ``scafell_tce``
ID                           Bits 17:16 must equal the part's code (0   Software tells the parts apart by the code
                             or 1), and bits 31:18 must read 0. Bits
                             31:16 had to read 0
Record bit 63                Must be 0. Bits 63:62 had to be 0          Bit 62 carries count bit 8
History count                At most the history depth, and equal to    The depth is the part's
                             ``min(fill, depth)`` where a run expects
                             a count. Both used 128
Page decode                  The decoder of each page takes the         As above
                             capture's history depth
STATUS on every read         New: the fill count may not exceed the     Bit 37 must not show a fill that the part
                             history depth, and bits 63:38 must read 0  cannot hold, in any run
Fill after a stop in ARMED   The STATUS fill (bits 37 and 17:10) must   The fill saturates at the part's depth
                             equal the depth after depth + 72 armed
                             cycles. Bits 17:10 had to read 128 after
                             200 cycles
Full histories               decimation, pause_stall, register_ring,    A full history of the deep-history part
                             stop_padding and test_modes wait depth +   needs 256 recorded cycles
                             12 or depth + 22 armed cycles before the
                             trigger (140 and 150 in the base part)
                             and expect a count of the depth
History size in pin_tour     Counted over depth groups                  It times the stop for a short padding
stop_padding, padding        Ends in words 49 and 63 in the             The longer history leaves no room for 33
                             deep-history part, 33 and 47 in the base,  words. The formula gives the base part's
                             with stop counts worked from the end bit   stop counts of release 4.0, 87 and 184
                             362 + 37 (depth + N - 2)
stop_padding, end crossing   Stop counts 749 to 758 less depth - 128,   The same ends at bits 32,737 to 33,070 in
                             so 621 to 630 in the deep-history part     both parts
stop_padding, mid-history    New, deep-history part: stop counts 749    A segment start in the middle of a
                             to 752 start a segment in history groups   256-group read-out
                             129 to 126, and a restart record must
                             follow in the history
capture_history, fills       Triggers 129, 255, 256 and 1,000 cycles    Fills beyond the base depth, over the bank
                             after ARMED added to 0, 1, 40, 127, 128    boundary and the wrap
                             and 300
capture_history, read-out    New: an arm, a clear, rst_noc_n and        Commands and resets that meet the
                             rst_trc_n while a four-literal read-out    read-out (block specification 19.3)
                             waits in DRAIN, then captures from an
                             empty and a full ring
register_ring, aliases       New: every mapped address with one of      Mutant 26 of the deep-history draw, an
                             address bits 4 to 15 inverted (bit 8       alias of CAPTURE_CONFIG at 0x2002,
                             aside, and INDEX[0] with bits 9 to 15),    survived the ten unmapped addresses
                             read and written back to back, must fail
                             with zero read data
test_modes, mode switch      New: ``ring_out`` must hold from the       Mutant 17 of the deep-history draw gave
                             switch to capture mode until E0            the ring node its one edge at the switch
                                                                        instead of at E0, with the same count
AXI slave in reset           A waiting address or beat is forgotten     rst_noc_n with ``axi_wready`` held read as
                             in reset                                   ``axi_wvalid`` dropped before ready,
                                                                        which a reset allows
Test constructor             Takes the part's depth code from the top   The top module alone knows the part
============================ ========================================== ==========================================

11.3 Directed Cases
-------------------

Each case below runs in both parts, unless its table says otherwise, with
the outcome that the block specification (sections 6.3 and 19) and the
interface specification (section 3.4) give for each. In capture_history the ring is filled with 50%
random valid bits, the stop count is 50, and every history group is decoded
and compared per cycle and channel with the sample driven, its valid bits
included. The history record must give the count in bits 62:54, bit 63 at 0
and the time ``TRIGGER_TIME - h``, and the groups must follow oldest first.
The trigger comes the given number of cycles after the aimed first ARMED
cycle, so the fill is that number up to the depth. The cases and their
counts are listed below.

================ ============== ============== ==================================
Cycles           Count, base    Count, deep    Ring addresses read in the deep
                 part           history        history part (section 19.1)
================ ============== ============== ==================================
0                0              0              none
1                1              1              0
40               40             40             0 to 39
127              127            127            0 to 126
128              128            128            0 to 127, bank 0 alone
129              128            129            0 to 128, across the bank boundary
255              128            255            0 to 254
256              128            256            0 to 255, both banks
300              128            256            44 to 255 and 0 to 43, across the
                                               wrap
1,000            128            256            232 to 255 and 0 to 231
================ ============== ============== ==================================

The ring addresses are not seen at the ports. They follow from the write
pointer, which the arm clears, and the bench checks only the samples and
their order, which a read from the wrong bank or a wrong turn at the wrap
would change. The other cases are listed below.

=========================== ================ ========================================== ==========================================
Case                        Run              Base part                                  Deep-history part
=========================== ================ ========================================== ==========================================
ID                          every run        Bits 17:16 read 0, revision 3              Bits 17:16 read 1, revision 3
STATUS fill, every read     every run        At most 128, bit 37 at 0                   At most 256
Stop in ARMED               capture_history  After 200 armed cycles the fill is 128:    After 328 armed cycles the fill is 256:
                                             bit 37 at 0, bits 17:10 at 128             bit 37 at 1, bits 17:10 at 0
Full history                decimation,      Count 128                                  Count 256, bit 62 set
                            pause_stall,
                            register_ring,
                            stop_padding,
                            test_modes
Read-out held in DRAIN      capture_history  Four-literal history of 128 groups, write  The same with 256 groups (265 words). The
                                             port held from the trigger, stop count     fill reads 256
                                             400. The engine waits in DRAIN with the
                                             FIFO full, and the fill reads 128
Arm in DRAIN                capture_history  Ignored, command-ignored flag set, state   The same
                                             DRAIN
COMMAND clear in DRAIN      capture_history  Sticky flags 0 (Trigger pin seen, set by   The same, with 256 history groups and
                                             the trigger, among them), state DRAIN,     three segments
                                             fill 128. The port is released and the
                                             capture ends whole: 128 history groups,
                                             end record, padding, every page decoded
rst_noc_n in DRAIN          capture_history  IDLE, fill still 128, RESET_STATUS 2.      The same, fill still 256
                                             Every word that reached DRAM is the next
                                             word of the capture. A capture triggered
                                             on its first ARMED sample then has count
                                             0, and one after 140 armed cycles count
                                             128
rst_trc_n in DRAIN          capture_history  IDLE, trc copies unloaded, fill 0,         The same, the last capture with count 256
                                             RESET_STATUS 1. The held burst is sent
                                             whole once the port is released, and the
                                             same two captures follow
Stop at 16k+1, 16k+15 words stop_padding     Stop counts 87 and 184, 33 and 47 words    Stop counts 70 and 166, 49 and 63 words
End across a segment start  stop_padding     Stop counts 749 to 758, end record at bits Stop counts 621 to 630, end record at the
                                             32,737 to 33,070                           same bits
Segment start mid-history   stop_padding     Not run                                    Stop counts 749 to 752: segment bit 0
                                                                                        falls in history groups 129 to 126 of
                                                                                        256, a restart record with its own time
                                                                                        and ratio 0 comes ahead of a later history
                                                                                        group, at most five groups after the
                                                                                        segment start, and each page decodes
                                                                                        from its own entry
BUFFER_CONFIG in CLEARING   page_ring        A capture of one segment holds its last    The same
                                             address at the port, so the next arm
                                             waits in CLEARING. BUFFER_CONFIG then
                                             moves the buffer from 4 pages to 5 at
                                             another base, and the port is released
                                             at each clk_noc edge from 22 periods
                                             before to 8 after the ring edge that
                                             takes byte 10 of the write. The bursts
                                             of each capture follow the old or the
                                             new ring, each page decodes from its
                                             entry of that ring, and both rings are
                                             seen
=========================== ================ ========================================== ==========================================

11.4 Checks Seen to Fail
------------------------

Each new check was seen to fail on a scratch copy of ``tb/`` and
``model/`` under ``build/scratch``, built in Verilator on the part named,
with seed 1. The copies and the first line of their own check are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy, run and part
     - First line of its own check
   * - Base part built as the deep-history part (code 1), workload, base
     - ``ID 5443453100000c03 gives history depth code 0, the part under
       test has code 1 (256 samples)``
   * - Expected count min(fill, 256), capture_history, base
     - ``capture 7 (trigger 129 cycles after arm) ...: history count 128,
       expected min(fill, 128) = 129 (block specification 6.3)``, and the
       same at 255, 256, 300 and 1,000 cycles
   * - Fill limit of every read at half the depth, fill after a stop in
       ARMED at twice the depth, capture_history, base
     - ``STATUS 000000100005fc60: fill count 127 with a history depth of
       128, or bits 63:38 set (interface specification 3.2)``, then for
       the stop in ARMED ``STATUS 0000000000020062: fill count 128 (bit 37
       0, bits 17:10 128) after 200 armed cycles``
   * - State ENDING and Trigger pin seen 1 expected after the clear, count
       128 expected for the held captures, capture_history, base
     - ``STATUS 0000000000060064: a clear in DRAIN must leave the read-out
       running``, ``... after a clear in DRAIN: Trigger pin seen 0,
       expected 1``, and ``capture 43 (first after rst_noc_n in the
       read-out, trigger held through the arm) ...: history count 0,
       expected min(fill, 128) = 128``
   * - Arm in DRAIN expected without the flag, fill 0 expected in DRAIN
       and the depth after rst_trc_n, capture_history, base
     - ``STATUS 0000001000060064 in DRAIN: fill count 128, expected 0
       (interface specification 3.4)``, ``STATUS 000000100006006c: an arm
       in DRAIN must be ignored and flagged``, and ``STATUS
       0000000000000040 after rst_trc_n in the read-out: fill count 0,
       expected 128``
   * - Deep-history part built as the base part (code 0), workload, deep
     - ``ID 5443453100010c03 gives history depth code 1, the part under
       test has code 0 (128 samples)``, then ``STATUS 0000002000000062:
       fill count 256 with a history depth of 128, or bits 63:38 set``
   * - Expected count min(fill, 128), capture_history, deep
     - ``capture 7 (trigger 129 cycles after arm) ...: history count 129,
       expected min(fill, 256) = 128 (block specification 6.3)``
   * - Record bit 63 read from bit 62, capture_history, deep
     - ``capture 9 (trigger 256 cycles after arm) ...: record bit 63 is not
       0 (block specification 3.4)``, at each count of 256
   * - Mid-history cases run in the base part, stop_padding
     - ``capture 12 (segment start in history group 129 of 128): no
       restart record in the history``
   * - Model with the count at bits 61:54 and bits 63:62 zero
     - ``model_history_counts.txt: stream bit 226: model 0, case 1``, then
       ``CASE FAIL tests/cases/model_history_counts.txt: model or decoder
       disagrees``

11.5 Results
------------

The runs below were made on the RTL of release 5.0 (commit ee54435) with
the testbench of this section, seed 1. The base part was run with
``signoff/scafell_tce_1100.toml`` and ``signoff/scafell_tce.toml`` with
``-D build=build/base``, after ``make build/base/design.1100.json
BUILD=build/base``. The deep-history part was run with two configurations
kept outside the repository, one for each grade, which include
``signoff/scafell_tce_h256_1100.limits.toml`` or
``signoff/scafell_tce_h256.limits.toml`` with ``signoff/logic.toml`` and
``signoff/implementation.toml`` and name ``design_h256.json``, at the 1.1 GHz
grade through ``scripts/grade_design.py``. Every command had ``-j 4``. The
bench times are sign-off's ``rtl_simulation_s``, the twelve runs added
together, which moved between 7.8 and 11.9 s with the load of the machine.

=============================== ====================== ====================== ====================== ======================
Check                           Base, 1.1 GHz          Base, 1.0 GHz          Deep history, 1.1 GHz  Deep history, 1.0 GHz
=============================== ====================== ====================== ====================== ======================
Design description              pass                   pass                   pass                   pass
Testbench runs                  12 of 12, 9.95 s       12 of 12, 10.92 s      12 of 12, 8.40 s       12 of 12, 11.27 s
Lines covered                   997 of 997 (100%)      not run                1,001 of 1,001 (100%)  not run
Branches covered                477 of 477 (100%)      not run                481 of 481 (100%)      not run
Mutants caught, all modules     28 of 30 (93.3%)       not run                27 of 30 (90%)         not run
Mutants caught, control logic   18 of 20 (90%)         not run                17 of 20 (85%)         not run
Workload AXI write throughput   26.156 GB/s            23.76 GB/s             26.156 GB/s            23.76 GB/s
Workload encoded bits per cycle 256                    256                    256                    256
=============================== ====================== ====================== ====================== ======================

``scripts/run_bench.sh model`` passed all eight model cases. The base part's
bench run (``--only lock,design,bench``) took 26 s, and
its coverage and mutant run (``--only design,bench,coverage,mutants``) took
4 min 46 s. The deep-history part's coverage and mutant run took 5 min 0 s.
The lock check was not applicable in the checkout where these ran, which has
no locked limits beside it. The longest single runs were register_ring
(127 µs simulated in the base part, 135 µs in the deep-history part) and
capture_history (103 and 105 µs), each under 1.6 s.

The base part's survivors are the four of release 4.0 (section 10.6):
mutants 4, 12, 97 and 103 of its draw. The deep-history part's draw differs,
since its instance names start with ``u_core.``. Before the alias and mode
switch checks of section 11.2 it left 25 of 30 caught, under the bar of 26,
with survivors 2, 7, 17, 26 and 29. Those two checks catch 17 and 26, which
was confirmed with the mutated build of that sign-off run before the run was
made again. The survivors that stay are listed below. None was proved
equivalent, and none is answered by a test here.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no run sees it
   * - 2 (all), ``tce_occ.v`` line 66: ``train_ended`` stuck at 1 where
       ``pulses_left`` is cleared
     - It ends a two-pulse train of OCC A one cycle early in the done flag
       only. The pulse count is unchanged, and OCC B starts one clk_trc
       cycle sooner, which no port shows
   * - 7 (all), ``tce_reset_sync.v`` line 36: ``scan_mode`` stuck at 0 at
       the inverter
     - The trc reset synchronizer is not bypassed in test mode. No run
       applies a reset pin while ``scan_mode`` is high
   * - 29 (all), ``tce_reg_ring.v`` line 186: ``~trc_busy`` stuck at 1 in
       ``trc_free``
     - The trc handshake is busy at the start of an access only if an
       earlier answer came after its frame left, which needs clk_trc
       stopped during an access. Patterns keep the ring node idle in a
       capture window (block specification 8.3)
   * - 91, 93 and 103 (control), ``tce_spill_fifo.v`` line 230,
       ``tce_axi_writer.v`` line 68 and ``tce_trace_in.v`` line 434
     - Not analysed

11.6 Not Checked
----------------

The items below were not run or not checked for release 5.0.

- The gate-level runs of sign-off, on the synthesized and the final netlist
  of either part.
- The runs on the four-state simulator, the period sweep, the planted
  faults, the mutant tests and the check of locals in timed loops. Their
  scripts build the testbench without ``SCAFELL_TCE_H256``, so they cover
  the base part alone, and they were not run on the testbench of this
  section.
- Seeds other than 1.
- Coverage and mutants at the 1.0 GHz grade.
- The ring addresses and banks of each read-out, which the ports do not
  show. The order and values of the history samples are checked, and the
  table of section 11.3 gives the addresses that block specification 19.1
  assigns to them.
- A reset of either domain while ``scan_mode`` is high, and ring accesses
  across a capture window, which the specifications leave open.
