.. ===========================================================================
.. design_review.rst
.. Scafell-TCE design review record
.. ===========================================================================

==========================
Scafell-TCE Design Review
==========================

The architecture plan of Scafell-TCE was reviewed against the requirements
by reading only. Concrete cases were worked through the plan step by step:
ordinary operation, then limits, errors and mode changes, then the budgets
(area and pin counts against the floorplan, timing across boundaries and
corners, clocks and power). Each row below is a case that failed, with its
severity, the fix that the plan and the block specification now carry, and
the testbench run, assertion, script or sign-off run that covers it. Rows
DR-15 to DR-18 were added later, and each also held for the plan as
reviewed. DR-19 to DR-22 were found later by the testbench, the project's
own checks and the sign-off run, and each was fixed at its cause. DR-23 was
found by a second reading of the capture window. DR-24 and DR-25 come from
a review of the clock gates of release 2.0 by reading, by simulation of
each changed unit against its release 1.1 version, and by a clock tree run
on the committed flow. DR-26 to DR-31 come from a review of the release
2.1 change and of its ECO plan by reading the documents, the RTL and the
release 2.0 netlist and DEF, before the patch was routed. DR-32 to DR-40
come from a review of the plan for the 1.1 GHz grade (block specification,
section 17) by reading the requirements and the block specification only,
with every budget recomputed at 909 and 1136 ps. The macro area, the outline at 56% utilization, the pin counts per
edge, the code and group sizes, the burst and page arithmetic and the FIFO
thresholds were checked and held. Static IR drop was not reviewed, because
the plan gave no strap pitch, and is estimated in the block specification,
section 12.2. DR-41 to DR-47 come from a review of the release 3.1
testbench, given the interface specification, the verification plan and the
difference of ``tb/`` against release 3.0, that looked for a check removed,
narrowed or made unreachable. It read those and the RTL of the crossings,
and ran the testbench in Verilator on copies of it and of the RTL. It found
no check of release 3.0 removed or weakened, and every way in which a run
can fail to aim ends in a failure of the run. DR-48 to DR-53 come from a
review of the compact die plan of release 4.0 (block specification, section
18), at its 77.5% outline, by reading the requirements, the plan and the
release 3.0 reports and databases, with the databases and logs of the
outline trials. It found the outline and area arithmetic, the pin edges,
the hold margins and the places of the macro clock gates sound, and the die
was then planned at 80%.

DR-54 to DR-57 come from a review of the plan of the deep-history part
``scafell_tce_h256`` (block specification, section 19, with its sections 3.4
and 6.3, and the interface specification, section 3.4) by reading the
requirements, the plan and the release 4.0 reports (runs 037 to 040 and
block specification, section 18). Its figures were checked against the
release 4.0 database and sign-off reports, the synthesized netlist of the
deep-history part, the placements and global routes of the arrangement
trials of run 041, and a copy of the testbench with the deep-history part as
its design.

DR-58 to DR-60 come from a review of two changes of run 046, the page
count that the trc side takes from the writer (block specification,
sections 6.3, 7.4 and 10.1, and interface specification, sections 3.2 and
4) and the timing of ``scan_en`` in shift mode (block specification,
sections 8.2 to 8.4 and 12.4, with the constraints). It worked writes that
land at each moment from the arm to ARMED, resets of each domain during
CLEARING, back-to-back arms and both parts through the RTL and a copy of
the testbench, and timed the ``scan_en`` ends of a routed layout of the
base part in shift mode at SS and FF at both grades. It found the page
ring of every case one ring on both sides, and every ``scan_en`` end timed.

The function cases below held. Fills of 0, 1, 128, 129, 255, 256 and 1000
samples give history counts of 0, 1, 128, 129, 255, 256 and 256, read from
ring address 0 wherever a sample is read, except at 1000, which starts at
232. The count field and STATUS read as section 19.1 gives them, and a count
of 256 sets bit 62 alone, while 128 sets bit 61 as in release 4.0. A full
ring with its write pointer at 0, 1, 127, 128, 129 or 255 is read from that
address modulo 256, and the registered bank bit selects the bank of each
read for the data register one cycle later, also where the read waits at
address 127 or 255. A four-literal history of 256 groups (67,904 bits) that
starts at bit 32,767 of a segment ends in the fourth segment, so it meets at
most three boundaries, each with a restart record that carries its group's
time and a ratio of 0 and writes the new page's index entry. The outcomes of
a COMMAND clear, rst_trc_n and rst_noc_n in the read-out (section 19.3)
agree with the RTL, in which the read pointer advances only in DRAIN, the
fill is cleared only at arm and by rst_trc_n, and the packer drops its
window at an abort. The read-out writes about 0.75 words a cycle, under the
port's 0.8 words per clk_trc cycle at both grades.

The budgets below held. In release 4.0 the earliest sink of the trc tree at
SS is the index table's clock pin at 170.3 ps, the capture ring pins follow
at 171.7 to 177.9 ps and the FIFO write pins at 175.1 to 183.8 ps, against
226.9 ps at the latest register (clock tree report of the release 4.0
database in func mode at the 1.1 GHz grade, with each macro pin printed).
The macro gates therefore set the early end of the 56.6 ps skew, and eight
more hung in the same way leave room under 80 ps. The die of
159.680 x 106.450 µm (16,997.9 µm²), the core of 2,876 sites by 378 rows and
the rows of both arrangements hold. Synthesis of the deep-history part gives
370.5 µm² more cells than the base part, with 43,661 cells and 537 more
registers, and with about 37 µm² for the scan swap of 512 flops this comes
within 3% of the 396 µm² of added logic in section 19.4. The power rows add
up to 60.4 mW against the goal of 65.0 mW. The capture ring macros come to
1.55 mW, eight at 0.129 mW at rest with 0.32 mW of writes and 0.19 mW of
reads at twice the read duty of release 4.0. The drop scaled with the power
is 0.81%, the M7 span over a north FIFO macro gives 5.5 mV (1.65 mA over
4.5 µm at 0.74 Ω/µm) and the worked bound 12.7 mV or 1.8%. The rails at the
east edge of the core give about 2.4 mV rather than 1.8 mV if the term of
section 12.2 is scaled with the square of their length, still far under the
21.0 mV limit. The slots that the plan marks as crossed by a core strap pair
are exactly those that both straps of a pair at x 2.46 + 5.4 k µm (VSS) and
2.65 + 5.4 k µm (VDD) cross, in both arrangements.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A restart cleared the delta base one stage late. With a ramp trace
       (+1 a cycle), the group at T2 during the restart was coded as a
       delta of 1 against the old segment but placed after the restart
       record, so a decoder starting at the index entry read 1, and every
       later delta of the segment was wrong.
     - Serious
     - The restart is taken at T2 and tags the first kept group, which is
       coded at E1 against a base of 0 and an empty dictionary
       (block specification, sections 3.3 and 4.3).
     - "segments" and "decimation": ramp and counter traces across three
       or more segment boundaries at keep ratios 1, 1/2 and 1/4, each
       segment decoded from its own index entry.
   * - DR-2
     - Whole-word FIFO writes left the latency from port to FIFO unbounded
       for compressible data. A 21-bit all-hit group waited about 12 cycles
       for its word (written in cycle 23), a 9-bit idle group about 28, and
       a lone sample followed by silence until stop.
     - Serious
     - The open word is written every cycle through the macros' bit write
       masks. The Gray pointer advances only when the word closes, and
       spilled bits follow one cycle later (section 2.2).
     - Assertion "port_to_fifo_latency" on every kept group, at most 14
       cycles, under all-hit, all-idle, single-sample and four-literal
       traffic in "workload" and "decimation".
   * - DR-3
     - The 64-bit capture ring macro holds no valid bit. A channel valid
       every other cycle drained 64 phantom samples, and history groups took
       the timestamp of the drain.
     - Serious
     - 128 valid-bit flops per channel beside the macro, and history time
       counted back from the trigger (sections 3.4 and 6.3).
     - "capture_history": 300 armed cycles with 50% random valid bits,
       trigger, 50 live cycles and stop, with the decoded history compared
       per cycle and channel.
   * - DR-4
     - History assumed 128 recorded samples. A trigger 40 cycles after arm
       drained 88 stale or never-written entries (X in RTL, random in the
       netlist).
     - Serious
     - A fill count, cleared as each capture starts (block specification,
       section 6.3), saturates at 128. The drain reads min(fill, 128)
       cycles, and the history record carries the count.
     - "capture_history": triggers 0, 1, 40, 127 and 128 cycles after arm,
       after a re-arm and after rst_trc_n.
   * - DR-5
     - The history drain was decimated and paused. Four random channels
       give 265-bit groups, so the backlog rule dropped stored history, and
       an AXI stall during the drain paused it.
     - Serious
     - The drain is paced by the ring read pointer, which advances only
       while the backlog is under 256 bits and the FIFO has room for the
       words in flight. It is never decimated or paused (section 6.3).
     - "capture_history" and "pause_stall": stop right after a trigger with
       random data and ``axi_wready`` low for 200 clk_noc cycles in the
       drain. All history decodes, and the section holds no ratio or pause
       record.
   * - DR-6
     - The backlog rule tripped on one large group. With 250 bits in the
       window, a single 265-bit group left 259 bits, which counted as more
       than one word, so a sparse stream was decimated. About a quarter of
       restarts would also trip it.
     - Serious
     - A 1024-bit window, with backlog flagged above 336 bits, more than
       one cycle can leave (328 bits with a record). About 37 four-literal
       cycles in a row are absorbed, and longer runs are decimated
       (section 4.2).
     - "decimation": a four-literal group at each window content from 240
       to 255 bits and right after a restart, with no record and no loss,
       and a sustained random run that still decimates. Assertion
       "window_occupancy".
   * - DR-7
     - DRAM pages and index entries disagreed. With a ring of 3 pages, page
       0 held segment 3 while index entry 0 still described segment 0.
     - Moderate
     - The index entry is written at the segment's page number, k mod P
       (section 5.1).
     - "page_ring": rings of 3 and 5 pages through two wraps, each page
       decoded from its own entry.
   * - DR-8
     - The AXI writer had no end-of-capture signal. A capture stopped at
       1000 words left 8 words that never formed a 16-beat burst, and the
       next capture started in mid-page.
     - Serious
     - At stop the packer pads the last segment to its 128th word, so pages
       are whole and every burst has 16 beats (section 6.6).
     - "stop_padding": back-to-back captures stopped at 16k+1 and 16k+15
       words. Every word and end record reaches DRAM, and each entry decodes
       from base + 4096 k + offset.
   * - DR-9
     - A reset of one domain alone corrupted the FIFO and the page mapping.
       With write pointer 168 and read pointer 158, rst_trc_n alone cleared
       the write pointer, and the noc side computed (0 - 158) mod 256 = 98
       words, 88 of them stale. rst_noc_n alone left trc with a fill of 168
       and the writer re-sent 158 words. A reset in mid-burst misaligned
       WLAST.
     - Serious
     - The reset state crosses between domains. The FIFO pointers, the
       segment and page counts and the writer's address clear together
       through the paired clear once both sides have seen the reset. Queued
       words are discarded, the capture aborts and issued bursts complete.
       rst_noc_n is asserted with the interconnect's reset of the port
       (sections 7.2 and 7.4).
     - "reset_each" and "reset_min_length": each reset alone at its
       minimum length in each cycle of a 16-beat burst and of a pointer
       update, and all together from a random start. Assertion
       "axi_protocol". DRAM holds no stale word, and every address lies in
       the buffer.
   * - DR-10
     - Toggle handshakes misfired when one side was reset. After an odd
       number of updates, rst_ring_n alone cleared the request toggle, the
       noc side took the change as an update and copied a base address of
       0, and trace data went to address 0. rst_trc_n during an index read
       returned cleared data as the answer.
     - Serious
     - Receivers reload their last-seen toggle while either side is in
       reset, and a request outstanding across a reset completes with the
       error flag. Each reset lasts at least three clk_ring cycles
       (sections 7.3 and 9.2).
     - "register_ring", "reset_each" and "reset_min_length": rst_ring_n
       alone with the toggle at 0 and at 1 and in each ring cycle of a
       transfer, and rst_trc_n in each cycle of an index read.
   * - DR-11
     - The clk_trc insertion delay exceeded 350 ps. A 35 ps pin buffer, a
       77 ps RVT OCC and an LVT tree of about 300 ps add up to about 410 ps.
     - Serious
     - SLVT on the clock path only (about 500 cells), clock wires estimated
       on M5, and the macros' clock pins hung on the register tree after
       the tree is built, for about 340 ps (section 8.6).
     - Insertion and skew script, and sign-off timing at SS in all three
       modes: at most 350 ps, with SLVT at most 32% of cells.
   * - DR-12
     - The FIFO macros did not fit their band. Four 8.36 x 33.6 µm macros
       with 5 µm pin channels need 26.7 µm of width, or 134 µm of height,
       against a 10 µm band in a 106 µm tall core, and the bands summed to
       178 µm in a 158 µm wide core.
     - Serious
     - Two FIFO columns of two macros, one flush with the north edge and
       one with the south edge, in a 26.72 µm band, with all band widths
       derived again (section 11.3).
     - Floorplan check on the full netlist (overlaps, keep-outs, pin sides,
       orientation) and the sign-off early run.
   * - DR-13
     - A registered ``axi_wready`` let the W registers load only every
       other cycle, so W carried 12.8 GB/s and a 25 GB/s stream was
       decimated.
     - Moderate
     - ``axi_awready`` and ``axi_wready`` drive the output registers' load
       enables in the same cycle, with a two-word buffer at the pins
       (section 12.3).
     - "workload" with ready held high reaches the throughput goal.
       "pause_stall" with random ready loses and repeats no beat. Sign-off
       timing of the ready paths at SS.
   * - DR-14
     - An OCC capture outlasted one scan_clk period. Trigger
       synchronization, two pulses on OCC A, the done flag into clk_noc and
       two pulses on OCC B take up to 15 ns, against a period of 10 ns.
     - Moderate
     - ``scan_en`` stays low for 3 scan_clk cycles in capture (section
       8.3).
     - OCC simulation on RTL and on the final netlist with that window:
       the programmed count on both OCCs and no short pulse at either
       switchover.
   * - DR-15
     - Nothing returned the page count and the writer's address to page 0
       for a new capture. After a capture on 16 pages ended at page 11, a
       second capture on 4 pages started at page 12, 32 KB past the end of
       its 16 KB buffer.
     - Serious
     - At each arm, once the FIFO is empty and the configuration is
       latched, the segment and page counts and the writer's address are
       cleared through the paired clear before ARMED (state CLEARING,
       section 6.3).
     - "page_ring": a capture on 16 pages, then one on 4 pages. Every
       address lies in the second buffer, and its page 0 holds segment 0.
   * - DR-16
     - End padding had no flow control. With the AXI port stalled and the
       FIFO near full, padding the rest of a segment (up to 127 fill words)
       overflowed the spill FIFO and overwrote words not yet sent.
     - Serious
     - The packer writes the end record and each fill word only while the
       FIFO has room for the words in flight, below a fill of 112 words
       (section 6.6).
     - "stop_padding" and "pause_stall": stop with ``axi_wready`` low for
       500 clk_noc cycles. No word is lost or overwritten, and every page
       decodes.
   * - DR-17
     - A capture that ended just after a page boundary left that page
       without a restart record. Stopped before any group of the new
       segment was tagged, the page held only up to eight groups on the old
       dictionary, the end record and fill, and its index entry was left
       from an earlier lap or capture.
     - Moderate
     - Before padding, a segment with no restart or history record gets a
       restart record with the stop's time ahead of the end record, and its
       index entry is written (section 6.6).
     - "stop_padding": stops in each of the first ten cycles after a
       segment opens. The last page decodes from its own entry.
   * - DR-18
     - After rst_trc_n alone, a new capture could overwrite a burst still
       being sent. With ``axi_wready`` stalled during a burst from FIFO
       entries 32 to 47, the trc side left reset, was armed again and
       wrote new words into entries 0 to 47 before the writer had sent
       them.
     - Serious
     - The noc side holds a clearing flag from seeing the reset until its
       burst ends and its pointers are cleared. The flag, synchronized to
       trc, keeps the write side cleared and refuses arming while set
       (section 7.4).
     - "reset_each": rst_trc_n in each beat of a burst with
       ``axi_wready`` stalled for up to 1,000 clk_noc cycles, then an
       immediate arm. Assertion "axi_protocol". No word of the new capture
       appears in an old burst.
   * - DR-19
     - An end record that started in the last 63 bits of a segment ran
       into the next one, which then held only its tail and fill and had no
       index entry of its own. Seen in "stop_padding", a capture ending at
       bit 32,737.
     - Moderate
     - A restart record and a second end record follow such an end record
       in the next segment and write that page's entry (section 6.6).
     - "stop_padding": the capture that ends at bit 32,737 decodes from
       the entries of both pages.
   * - DR-20
     - With decimation disabled, a sustained stream of groups over 256 bits
       a cycle had nothing to stop the backlog, and the 1024-bit window
       would overflow after about 80 four-literal cycles.
     - Moderate
     - Without decimation, a backlog over 336 bits pauses the engine as a
       full FIFO does (section 6.5).
     - Assertion "window_occupancy"; "decimation" and "pause_stall".
   * - DR-21
     - The FIFO pointers were cleared only by the paired clear, whose end
       compares a synchronized pointer with 0. In a four-state simulation
       of the synthesized netlist the pointers stayed unknown after reset,
       and with them the AXI valid outputs.
     - Serious
     - Each pointer also clears once its domain's reset has been held for
       eight cycles, when the other side has already seen the reset and
       ignores the pointer (section 7.4).
     - Four-state reset check on RTL and on the final netlist;
       "reset_min_length".
   * - DR-22
     - Synthesis built the reset synchronizer's test bypass with a
       redundant term, which left a structural path from each raw reset
       pin to every functional register in func mode. The crossing check
       found 2,634 such paths.
     - Moderate
     - The bypass select is built from kit cells, so that scan_mode low
       cuts the pin's path in the netlist too.
     - Sign-off crossing check, runs 012 and 016.
   * - DR-23
     - In capture the ring tree ran on free-running ``scan_clk`` and took
       E0, E1 and E2, while OCC B pulses between about 9 and 15 ns after
       E0. A ring register that samples trc or noc state at E1, or a noc
       register that samples ring state changed at E1, then takes the old
       or the new value depending on the phase of the PLLs to
       ``scan_clk``, and a good die fails patterns at random. Sign-off
       timing cannot show this, because those paths are bounded as
       asynchronous crossings.
     - Serious
     - ``tce_ring_scan_clock`` gates ``scan_clk`` ahead of the ring mux so
       that the ring tree takes every shift edge and only E0 in capture
       (section 8.3). The mask list is empty.
     - Capture determinism simulation on RTL and on the final netlist,
       eight phases; OCC simulations.
   * - DR-24
     - With the clock gates of release 2.0 on every macro clock pin, the
       clock tree stage took each ICGx1 gate as its macro's clock pin and
       left it, 4 to 40 µm from the pin, as the pin's only driver. After
       the tree the macro clock pins saw 202 to 274 ps of slew at SS, trc
       insertion reached 409.6 ps and skew 184.9 ps (noc 144.8 ps), and
       hold repair added 7,206 buffers in func mode against 2,435 in run
       016.
     - Serious
     - Each gate becomes the macro's clock driver: its clock pin is a sink
       of the tree two levels above the nearest leaf, it is sized to ICGx4
       SLVT and it is fixed on a free site of its own macro's pin channel
       (section 8.6).
     - Own clock tree report (``clock-tree-all``) and sign-off clocks,
       slack and electrical checks, runs 022 and 024.
   * - DR-25
     - The register gates and the macro gates change nothing at the ports,
       but a gate that closes in a cycle where its register must load
       would be invisible to a bench that never reaches that cycle.
     - Minor
     - Every gated unit was simulated against its release 1.1 version with
       random inputs and random resets of each domain, alone and together,
       and every output compared every 0.5 ns. No output differed, and the
       comparison caught a gate enable with one term removed (2,550 and
       973,687 differences in two trials).
     - Locked testbench, coverage and mutants (run 024); equivalence of
       the placed netlist with the RTL.
   * - DR-26
     - The plan of the spare flops took the nearest leaf net of the
       register's domain for a spare flop's clock. Beside the spare group
       next to ``trc_answer_data[36]`` the nearest clk_trc leaves are those
       of the trace input's time gate and of the ring copy gate, so the flag
       would sample only while those gates are open: a one-cycle pin pulse
       in IDLE would never set it, and an arm after a pin-triggered capture
       would not clear it.
     - Serious
     - The flop takes the nearest leaf whose path to the root holds no clock
       gate, and the patch stage fails where none is found (block
       specification, sections 15.4 and 16.3). The patch reports the path
       of the leaf it took.
     - Sign-off equivalence of release 2.1 with the resynthesized RTL,
       clocks compared register by register (run 026); the patch report's
       clock path.
   * - DR-27
     - The floorplan check and the spare text of the plan count every spare
       flop as off the chains, held by its tie and untouchable, so a used
       spare flop breaks three of their rules.
     - Moderate
     - A spare that an ECO uses is a function cell from then on (block
       specification, section 15.6). The floorplan check runs on the placed
       layout, before any ECO; the cell mix report counts a used spare
       apart, and the integration notes give the used spares (section 12).
     - ``cell-mix`` on the release 2.1 layout (6 spares in use, run 027).
   * - DR-28
     - The nearest chain link to the flag's flop lies on a chain of 781
       flops, so the flop would make it the only chain of 782 and every
       pattern one shift longer.
     - Minor
     - The flop joins the nearest link of a chain shorter than the longest
       (block specification, section 16.3): chain 10 goes from 780 to 781
       flops and a load still takes 781 cycles. The chain file of release
       2.1 is written by the patch stage and checked against the traced
       netlist.
     - Scan shift simulation of the release 2.1 netlist with its chain file
       (run 027).
   * - DR-29
     - The release 2.1 function is written into ``rtl/``, so ``make gds`` of
       a later checkout no longer rebuilds the release 2.0 database, and the
       bench of release 2.0 rejects the new ID revision.
     - Serious
     - Release 2.0 is rebuilt from its own commit by ``make release``, which
       compares its DEF and GDS with the recorded checksums, and the ECO
       starts from that build. The RTL and scripts of release 2.0 stay as
       they are in that commit. The bench of release 2.1 lands with the RTL
       change.
     - ``make release RELEASE=2.0`` (run 026); sign-off of release 2.0 with
       its own RTL and bench in ``make signoff`` (run 028); CI on every
       landing.
   * - DR-30
     - The cycle rule of the new flag is stated at the clk_trc edge at
       which a STATUS read samples STATUS, which the ports do not show: a
       ring read that meets a pin pulse may return either value.
     - Minor
     - Section 4 of the interface specification gives the outcome: the read
       may return either value and the next returns 1.
     - Bench read sweep in register_ring; the unit bench of the flag checks
       the cycle rule exactly (verification plan, section 8).
   * - DR-31
     - A pin held high through a clear sets the flag again at once, and a
       pin high in the cycle of an accepted arm leaves it set, so "every
       capture starts with all three flags clear" is false for the new flag.
     - Minor
     - The interface specification, section 3.3, and the block
       specification, section 6.7, now say that a set meets an arm and wins.
     - Bench cases of an arm and of a clear that meet a set, and of a pin
       high at the first edge after rst_trc_n (verification plan, section
       8).
   * - DR-32
     - The plan gave no crossing bound for the faster grade. At 1000 ps a
       write pointer bit on a 0.98 ns path and the next step's bit on a
       0.03 ns path arrive about 40 ps apart in the wrong order within one
       0.909 ns clk_trc period, so a clk_noc edge between them reads a
       pointer that is neither value.
     - Moderate
     - Every crossing, reset and scan_clk bound is one period of the faster
       clock of its pair at the grade that ``GRADE`` names, 909 and 1136 ps
       at 1.1 GHz (block specification, section 17.1), and the one layout
       meets the tighter bounds.
     - Sign-off constrained and slack checks at the 1.1 GHz grade (run
       032).
   * - DR-33
     - The clock slot rows between two macros are 2.86 µm long, and the M5
       straps 5.4 µm apart cross them only for some channel positions. With
       the release 2.0 macro places the slots of capture ring 2 and of the
       second FIFO column had no strap, and their rails and tap cells were
       left unconnected.
     - Moderate
     - The grid script gives each slot that no strap pair crosses a pair of
       its own (section 17.6). The tap step ends every slot row with a tap
       cell at both ends.
     - The grid step's connectivity report (no unconnected instance, run
       031); sign-off grid, placement and DRC checks (run 032).
   * - DR-34
     - A soft blockage keeps only the global placer out of a slot. In the
       first layout with slots the legalizer put the RTL's macro clock
       gates and tie cells there, and five north gates then took the open
       end of the channel, 34 µm from the pin.
     - Moderate
     - A hard blockage covers each slot up to its tap cells through
       placement, and the clock tree stage removes it for the gates
       (section 17.6).
     - Floorplan check ``pin_channels`` (one slot a macro, no cell in a
       channel); the tree stage's list of each gate's distance to its pin
       (run 031).
   * - DR-35
     - The plan did not say whether the slack of the flow's timing carries
       sign-off's 5% derate. Without it the E1 estimate of +50 ps would fall
       by about 55 ps to -5 ps.
     - Moderate
     - The flow and the class script read the project's constraints, which
       set the 5% derates and the 10% macro derate, with propagated clocks
       (section 17.2).
     - Sign-off slack of the first layout at the grade, +79.2 ps against
       +75.7 ps by the flow (run 030).
   * - DR-36
     - The budget table at 1.1 GHz took the data path derate on a
       different base from the 1.0 GHz column, giving 38 and 716 ps instead
       of 40 and 714 ps on clk_trc, and 49 and 924 instead of 50 and 923 ps
       on clk_noc.
     - Minor
     - Corrected, with the derate taken on the logic and the clock-to-QN
       (section 17.2).
     - None needed; the stage slacks are sign-off's (run 032).
   * - DR-37
     - The AXI outputs leave 0.411 ns at 1.1 GHz, not 0.415 ns, and the
       ready inputs 529.5 ps, given as 528 ps.
     - Minor
     - Corrected (sections 17.2 and 17.4).
     - Sign-off port budgets at the grade (run 032).
   * - DR-38
     - At 1.1 GHz the capture window is 13.68 ns and OCC A's first pulse
       comes 2.73 ns after E0, while section 8.3 said at least 3 ns, and no
       determinism run was planned at the faster grade.
     - Minor
     - Section 17.7 gives the window at both grades and section 8.3 points
       to it. The OCC and capture determinism simulations run at each
       grade's periods.
     - Own checks at both grades in ``make signoff`` (runs 032 and 033).
   * - DR-39
     - The plan said that the north macros lose the delay of the 34 µm
       wire. The wire moves to the gate's clock input, which changes the
       arrival by a few ps, and the gates' enable nets, now the length of
       the channel, were not among the timed classes.
     - Minor
     - Reworded (section 17.7). The gates' clock gating checks are part of
       sign-off's slack check.
     - Sign-off slack and clock checks, and the clock tree report of both
       grades with the macro pins (run 032).
   * - DR-40
     - Section 17 contradicted earlier text in six places: the worst delta
       path starts in the encoder's base register, not in T2; the worst E1
       slack is -26.3 ps; section 12.3 calls the write position loop P1;
       the reference for the missing setup repair was wrong; the skew limit
       already included the macro pins; and the spare cells are placed
       again, not kept.
     - Minor
     - Each statement corrected (sections 17.2, 17.3, 17.6 and 17.7).
     - None needed.
   * - DR-41
     - The CLEARING settle mutant of verification plan section 4.2
       (``settle_count == 2'd0``) failed capture_history at 1.1 / 2.5 ns
       with the release 3.0 testbench and passed it with the release 3.1
       testbench, seeds 1 to 3. The calibrating arm is sent in a guarded
       ring cycle and every later arm copies its edge order, so at that
       pair the settle hazard was no longer met.
     - Minor
     - Eleven unaimed held captures, each one ring cycle later than the
       one before, end capture_history. The mutant is a planted fault
       (``settle_first``), and section 4.2 gives the release 3.1 figures.
     - ``make bench-faults`` (settle_first fails capture_history at both
       grades), and capture_history at 1.1 / 2.5 ns fails the copy with
       seeds 1 to 3 (verification plan, sections 4.2 and 10.3).
   * - DR-42
     - ARMED was not checked at the ports for the triggers 128 and 300
       cycles after it. A copy of the testbench that aims five cycles late
       for those two, which is what an ARMED five cycles early looks like,
       passed. The new ARMED check only restated the count check.
     - Minor
     - A pin pulse in the last CLEARING cycle before each aimed ARMED,
       where the pin is ignored (block specification, section 6.2). An
       early ARMED triggers on it, which TRIGGER_TIME shows. Section 10.2
       says that the ARMED check restates the count check.
     - capture_history fails the scratch copy ``early_armed`` at captures
       6 and 7 (verification plan, section 10.2).
   * - DR-43
     - A clock period given finer than 1 ps was rounded and passed, so
       0.90909 / 1.13636 ns ran at 909 / 1136 ps although the plan said a
       run fails on any other period than the one given.
     - Minor
     - A run fails when clk_trc or clk_noc is given with digits below
       1 ps.
     - workload at 0.90909 / 1.13636 ns fails with its message
       (verification plan, section 10.2).
   * - DR-44
     - Seven failure messages said "after byte 10" for offsets that are
       counted from the ring edge that takes byte 10, 4.5 to 5.6 clk_trc
       cycles later than the time that the same words meant in release
       3.0.
     - Minor
     - Every message names the ring edge that takes byte 10.
     - None needed.
   * - DR-45
     - Section 5 of the verification plan still named nine period pairs,
       and section 2 did not list the clock period check that every run
       now makes.
     - Minor
     - Both sections corrected.
     - None needed.
   * - DR-46
     - The seeds of the period sweep do not change the order of the clock
       edges, so each pair tests the aiming at one clock relation, while
       section 10.1 gave its latencies "over seeds 1 to 3".
     - Minor
     - Section 10.1 says so. The command margins differ between seeds at
       two pairs, where the data moved the calibrating command.
     - Period sweep of section 10.4, 576 of 576.
   * - DR-47
     - The calibrating arm had no lower bound: a calibration that did not
       trigger gave a negative offset and an empty window, which was
       accepted, and only later checks failed the run. history_capture
       lacked the guard against a pulse aimed too soon.
     - Minor
     - The calibrating arm fails with ``cannot aim`` unless its history
       count is 0 and ARMED is at least one cycle after the ring edge, and
       history_capture fails a pulse aimed less than two cycles ahead.
     - The settle_first copy at 0.9 / 2.5 ns fires both (verification
       plan, section 10.2).
   * - DR-48
     - The plan judged the room for hold buffers over the whole core, but
       most hold buffers of the trace ports go to the trace band west of
       the first pin channel. At 77.5% that band was 94.6% full after
       placement, the hold stage put 65.2 µm² of buffers into it and left
       4.9 µm² free, and a run that needed the 72.0 µm² of trial t80b
       would not have fit. 31 of the 261 trace port registers stood east
       of the band.
     - Serious
     - The die is 80% of the old die (148.020 x 98.680 µm) at a placement
       density of 0.91, and the band is budgeted on its own. The floorplan
       check holds it to 92% after placement, which leaves 108 µm² at 80%,
       the largest band need seen and half as much again. Release 4.0
       reads 90.1% and keeps 48.0 µm² after the hold stage (block
       specification, section 18.1).
     - Floorplan check ``trace_band`` (``make check-floorplan``, a CI
       step), which passes release 4.0 at 90.1% and fails the 77.5%
       placement at 94.6%. Sign-off hold at FF in run 039.
   * - DR-49
     - The 273 µm² of free rows at 77.5% lay in 5,348 runs with a median
       of two sites, so only 59 SDFHx1 fit in place with the two sites of
       padding on each side that the ECO method of the block
       specification, section 13, gives. The
       registers of the release 1.1 change would have found room
       23.1 µm from ``u_trace_in.command_ignored`` (1.5 µm in release
       3.0).
     - Serious
     - The 80% outline. Its final layout holds 247 padded SDFHx1, and the
       nearest room lies 5.0 µm from that flag. The specification gives
       the room by band in cells, not in µm². No rows are reserved for
       ECO cells, because 247 registers is far more than the two of the
       release 1.1 change.
     - Count of the runs of free sites on each final layout (block
       specification, section 18.1). No ECO was replayed on release 4.0.
   * - DR-50
     - The packer's congestion was measured over band 3 only, but 29% of
       the packer's cell area had spread west of band 3 at 77.5%. Over its
       own cells it used 55% of M4 and 48% of M6, with its hottest window
       at 99% on M4 below the ring row, where the plan gave 45.7%, 37.6%
       and 95% on M6. At 75% its cells used 71% of M4, not 62%.
     - Minor
     - ``scripts/route_demand.py`` measures a region of the gcells in
       which one unit's cells hold most of the cell area, and section 18.5
       gives the packer over its own cells for every layout, with the place
       of its hottest window.
     - ``scripts/route_demand.py`` on release 3.0, the trials, the 77.5%
       layout and release 4.0 (section 18.5). It fails on a DEF with no
       cell of the unit.
   * - DR-51
     - The IR estimate of section 12.2 had not been worked for the present
       grid, and its basis was not sign-off's workload, where a FIFO macro
       draws 22.9 µA/µm² (against 10.2) and the cells 31.8 mA (against
       57). The drop of 1.14% at 77.5% passed the plan's scaled bound of
       1.01%. It came from the rows east of the second FIFO column, whose
       rails are fed from one side only, 4.66 µm to the nearest strap pair.
     - Minor
     - Section 12.2 worked again over a FIFO macro, 10.2 mV a rail, with a
       term for rails fed from one side. At 80% those rails run 2.93 µm,
       which adds 1.4 mV. No strap pair was added for them, because that
       term stays under a tenth of the limit (section 18.4).
     - Sign-off ``ir`` in run 039.
   * - DR-52
     - The blockage beside the taps in the index table's clock slot stayed
       to the end of the flow, and the 77.5% final layout left 24 row
       sites empty in four gaps at x 77.112 µm, y 42.93 to 43.74 µm. After
       the tree stage, 15 cells besides the gate stood in that channel
       (two in release 3.0).
     - Minor
     - The side blockage carries the property ``clock_slot_side`` and the
       tree stage removes it with the slot, so fill covers its sites. The
       cells in the opened slot are accepted, since the repairs may use
       the sites that the gate leaves (section 17.6). Release 4.0 has four,
       and routing to the RAM's pins closed without a violation.
     - ``make empty-sites``, also run by ``make signoff``, fails the 77.5%
       final layout on 24 sites and passes release 3.0 and release 4.0.
       Sign-off routing and DRC in run 039.
   * - DR-53
     - Each spare group takes its name from the unit around it, so 15 of
       the 32 group names of the 77.5% layout differed from release 3.0
       (``spare_packer_11`` became ``spare_capturering0_11``). An ECO
       script or note that named a release 3.0 group would not find it.
     - Minor
     - The names keep following the placement (section 15.5), and section
       18.6 lists the 17 groups of release 4.0 whose names differ from
       release 3.0, old and new.
     - Comparison of the spare reports of release 3.0 and release 4.0
       (section 18.6). No check compares the names.
   * - DR-54
     - The plan gives the trace band (rows west of the first pin channel,
       x 0 to 17.856 µm) as 76% full after placement, 250 µm² under the
       92% of the floorplan check, because it holds only its release 4.0
       cells. The placer fills the band as it fills the whole core. In every
       layout of section 18.1 the band ended within one point of the rows
       filled after placement (64.0% against 63.8% in release 3.0, 80.3%
       against 81.3% at 85%, 90.2% against 89.2% in release 4.0 and 94.6%
       against 94.0% at 77.5%). The planned rows of about 89% (A) and 90%
       (B) put the band near 90%, and the arrangement trials of run 041
       read 89.9% (A) and 90.2% (B) by the rule of the check, about 30 µm²
       under its limit.
     - Moderate
     - Section 19.4 takes the band at the fill of the rows after
       placement, about 90%, which leaves about 160 µm² for its 52.5 to
       72.0 µm² of hold buffers and about 30 µm² under the check. The
       placement density stays the lever, and the trial table of section
       19.5 gives the band after placement and after the hold stage.
     - Floorplan check ``trace_band`` (``make check-floorplan``) on each
       trial of run 041 and on the final placement, and the band's free rows
       after the hold stage counted from ``4_cts.def`` as in section 18.1.
   * - DR-55
     - The plan says nothing of hold at FF. Release 4.0 ended its ECO stage
       at +8.8 ps in shift mode, under the stage's 11 ps margin, although
       its repair had left no end under the margin on the estimated wires
       and wrote no note. Sign-off reads +8.7 ps in shift mode and +9.7 ps
       in func and capture mode, each at the trace port path from
       ``trc_trigger`` to ``u_trace_in.port_trigger``, where the ECO stage
       reported +11.1 ps in func and capture mode (run 040). The port budget
       is timed from a reference register, and the two use different ones:
       ``u_trace_in.t2_data[50]`` (func) and ``u_encoder_0.base[45]``
       (shift) in sign-off's constraints, ``u_capture_ring_3.read_remaining[0]``
       and ``u_encoder_1.g_entry[6].entry[56]`` in the stage's. The
       deep-history part changes the trc tree (21 macro clock pins, OCC A
       near x 74 µm in B), and this end with it.
     - Moderate
     - Section 19 must say how the ECO stage of the new layout reaches its
       11 ps margin at FF in all three modes, with the trace port ends timed
       from the reference registers that sign-off uses and a repair after
       the stage's final extraction, or which ends stop it and why.
     - ``5_4_eco_fast.rpt`` of the final layout at 11 ps or more in each
       mode, and sign-off hold at FF at both grades, with the worst end of
       each mode compared between the two in the run record.
   * - DR-56
     - The reference model and the testbench decoder of the reviewed commit
       keep the record count in bits 61:54, require bits 63:62 to be 0, cut
       the model's count to 8 bits, hold every history count to 128 and
       read the fill from STATUS bits 17:10 alone. A copy of the testbench
       with ``scafell_tce_h256`` as its design fails capture_history at
       capture 7 (trigger 300 cycles after arm) with "record bits 63:62 are
       not 0" and "history count 0, expected min(fill, 128) = 128", and the
       armed-and-stopped captures with "STATUS fill count 0 after 200 armed
       cycles", since a full ring reads 0 in bits 17:10. A decoder of
       release 4.0 reads a full deep history the same way.
     - Moderate
     - The model and the decoder read a 9-bit count in bits 62:54 and check
       only bit 63, take the history depth from ID bits 17:16, and read the
       fill as ``STATUS[37] * 256 + STATUS[17:10]`` (interface
       specification, section 3.4). The plan needs no change.
     - Model cases of counts 129, 255 and 256, and capture_history of the
       deep-history part at fills of 129, 255, 256 and 1000, each history
       decoded and compared per cycle and channel.
   * - DR-57
     - Section 19.8 lets demand grow by 7% with the wire, 5% for the new
       cells and 2% for the new macros' pins, but its table applies 7%
       alone (44,541 x 1.07 = 47,700 tracks on M2, 514,624 x 1.07 =
       550,600 in total). With all three terms, 14%, the total is 586,700
       tracks or 29.1% of the capacity, with M4 at 41.1% and M6 at 34.1%,
       against the 27.3%, 38.6% and 32.0% given. The global routes of the
       arrangement trials of run 041 used 596,206 (A) and 582,535 (B)
       tracks, 29.5% and 28.7%.
     - Minor
     - The table takes all three terms. Each layer is then used about as
       much as in release 4.0 or a little more, and M4 stays the busiest.
     - Final congestion report of the global route of each trial of run
       041 and ``scripts/route_demand.py`` on it, in the trial table of
       section 19.5.
   * - DR-58
     - Arm is refused below two pages, but the check reads the trc copy at
       the arm alone. A BUFFER_CONFIG write of one page (bits 47:40 = 0)
       that lands while CLEARING waits is taken by the writer and then by
       the trc side, so the capture runs on a one-page ring. A copy of the
       page_ring case with one page, released 10 ns after the write, gave
       seven segments, every burst to page 0 and the arm-refused flag low,
       in both parts. The testbench's model accepts one page, so no run
       fails on it.
     - Moderate
     - None in the RTL of run 046. The interface specification, section
       4, gives the outcome. A ring node that fails a write of one page,
       or a second check at ``clear_finish``, would close it. Listed open.
     - None. Listed in the README's open items.
   * - DR-59
     - After a BUFFER_CONFIG write during CLEARING, no register shows
       which value the capture took, so software cannot tell P, and with it
       which index entries are valid (block specification, section 5.2).
     - Minor
     - The interface specification, section 3.2, tells software that must
       know its page ring to write BUFFER_CONFIG only in IDLE.
     - None needed beyond the document.
   * - DR-60
     - Block specification, section 8.1, said that shift mode declares
       ``scan_clk`` alone, while the constraints declare all four clocks in
       every mode, and the bound on the fast gates' enables in shift is
       timed against ``clk_trc`` and ``clk_noc``.
     - Minor
     - Section 8.1 says that every mode declares all four clocks and what
       the fast clocks reach in shift.
     - Sign-off's clocks and sdc checks of run 047.
