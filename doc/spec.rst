.. ===========================================================================
.. spec.rst
.. Scafell-TCE block specification
.. ===========================================================================

==========================================
Scafell-TCE Trace Compression Engine
==========================================

1 Design
========

Scafell-TCE compresses four 64-bit trace channels sampled on clk_trc at
1.0 GHz and writes the compressed stream to DRAM as AXI4 write bursts on
clk_noc at 800 MHz. It is one flat block in ASAP7 with the top module
``scafell_tce``, nine SRAM macros and about 50,000 placed cells at the
chosen dictionary depth.

Data flows west to east. Samples enter on the west edge and are registered.
While the engine is armed, every sample is recorded in a capture ring of 128
entries per channel. After a trigger, kept samples are encoded per channel
against a small dictionary and the previous sample, and the packer merges the
four codes of a cycle into a bit stream of 256-bit words. The words cross to
clk_noc through the spill FIFO and leave on the east edge as 16-beat bursts
into a ring of 4 KB pages in DRAM. An index table holds, for each page, the
position and timestamp of the restart record from which that page can be
decoded. At stop, the recorded history is encoded behind the live data, an
end record is written and the last page is padded to its end.

The block accepts 256 bits of samples per clk_trc cycle (32 GB/s) without loss
while the compressed stream fits the 25.6 GB/s of the AXI port. Above that, a
decimation controller keeps one cycle in two or one in four and says so in the
stream.

The ports are listed in the interface specification, section 1, and the
registers in its section 3. The physical design, clocks, test modes, reset
lengths, crossings and budgets follow in sections 8 to 12.

1.1 Parameters
--------------

The block has one sizing parameter.

============== ======= ========= ================================================
Parameter      Range   Chosen    Effect
============== ======= ========= ================================================
``DICT_DEPTH`` 4 to 12 8         Dictionary entries per channel. Sets the hit
                                 index width, clog2(DICT_DEPTH), and most of the
                                 encoder area.
============== ======= ========= ================================================

2 Units and Pipeline
====================

2.1 Units
---------

The units below make up the block. Each module is one file.

======================= ========== ================================================
Module                  Domain     Contents
======================= ========== ================================================
``tce_trace_in``        trc        Port registers, 48-bit timestamp, capture
                                   state machine, keep decision, record requests
``tce_capture_ring``    trc        One 128x64 two-port macro, 128 valid flops,
                        (x4)       write pointer, fill count, paced read
``tce_decimator``       trc        Keep ratio from FIFO fill and packer backlog,
                                   pause
``tce_encoder`` (x4)    trc        Delta base, dictionary of DICT_DEPTH entries,
                                   code select
``tce_packer``          trc        Group assembly, record insertion, 1024-bit
                                   window, masked write of the open word, padding
``tce_segment``         trc        Segment and page count, restart requests
``tce_index_table``     trc        One 256x64 single-port macro, write and read
                                   arbitration
``tce_spill_fifo``      trc, noc   Four 128x64 two-clock macros with bit masks,
                                   Gray pointers, paired clear
``tce_axi_writer``      noc        Burst formation, DRAM page ring address,
                                   response count, two-word output buffer
``tce_reg_ring``        ring, trc, Ring node, registers, configuration copies,
                        noc        handshakes
``tce_occ`` (x2)                   On-chip clock controllers A (clk_trc) and
                                   B (clk_noc)
``tce_clock_mux``                  Test clock mux of the ring tree
``tce_clock_gate``                 Clock gate cell wrapper
``tce_reset_sync``                 Reset synchronizer
``tce_sync``                       Two-stage synchronizer
``tce_handshake``                  Toggle handshake with held data
``tce_ram_128x64_2p``              Wrapper of ``fakeregfile_128x64``
``tce_ram_256x64_sp``              Wrapper of ``fakeram_256x64``
======================= ========== ================================================

2.2 Pipeline
------------

The pipeline below gives the clk_trc cycle in which each stage works on a
sample, counted from the cycle in which the sample is held in the port
register. A sample's last stream bit is written into a FIFO macro at most 14
cycles after it is presented at the port, with no stall.

===== ====== ====================================================================
Cycle Stage  Work
===== ====== ====================================================================
1     T1     Port registers of data, valid and trigger
2     T2     Keep decision, capture ring write, timestamp and record tag
3     E1     Delta subtract, dictionary match and update (one-cycle loop)
4     E2     Significant-bit count of the delta, code select
5     E3     Code and length of each channel
6     P1     Group length, code offsets, window write offset (one-cycle loop)
7     P2     Compaction of the record and the four codes into one group
8     P3     Rotation of the group to the window's write offset
9     P4     Merge into the window, new bits and masks of the open word
10    P5     Write data and mask registers, word count
11    F1     Masked macro write of the open word
12    F1'    Masked write of bits that spilled into the next word
13-14        Up to two more cycles for bits held back by a backlog
===== ====== ====================================================================

The packer does not wait for a word to fill. It writes the open word into its
FIFO entry in every cycle that adds bits to it, using the bit write masks of
the macros. The FIFO write pointer advances only when the word closes, so the
read side never sees a partial word. The bound of 14 cycles is checked by an
assertion on every kept group at the macro write of its last bit.

3 Stream Format
===============

3.1 Bit order
-------------

The stream of one capture is a sequence of bits numbered from 0. Stream bit
``s`` is bit ``s mod 256`` of word ``s / 256``, and word ``w`` is written to the
DRAM byte address given in section 5.3, with word bit ``b`` on
``axi_wdata[b]``. Every field is placed least significant bit first: a field
of ``n`` bits with value ``v`` placed at stream bit ``s`` has ``v[i]`` at
stream bit ``s + i``.

3.2 Sample groups
-----------------

Every kept cycle produces one sample group, including a cycle in which no
channel is valid, so the decoder counts cycles without a gap. A sample group
is a 0 bit followed by the codes of channels 0, 1, 2 and 3 in that order. It
holds 9 to 265 bits.

Each channel's code starts with a two-bit prefix, as listed below.

========= ====== ============================================ ================
Code      Prefix Payload after the prefix                     Bits at depth 8
========= ====== ============================================ ================
idle      0      none (valid low)                             2
hit       1      entry index, clog2(DICT_DEPTH) bits           5
delta     2      ``n - 1`` in 5 bits, then ``d[n-1:0]``        8 to 39
literal   3      the 64-bit sample                            66
========= ====== ============================================ ================

A valid sample is coded as follows.

1. If the sample equals a valid dictionary entry, it is a hit on that entry.
   Entries never hold equal values, so at most one entry matches.
2. Otherwise ``d`` is the sample minus the channel's delta base, modulo
   2\ :sup:`64`, read as a signed number. ``n`` is the fewest bits that hold
   ``d`` in two's complement (1 for 0 and -1, 2 for 1 and -2, and so on). If
   ``n`` is at most 32, the code is a delta.
3. Otherwise the code is a literal.

3.3 Dictionary and delta base
-----------------------------

Each channel has DICT_DEPTH dictionary entries, each with a valid flag, a
replacement pointer, and a 64-bit delta base. They change only for a valid
sample of a kept group.

- A hit changes no entry and no pointer.
- A delta or a literal writes the sample into the entry at the replacement
  pointer, sets its valid flag, and advances the pointer by one, modulo
  DICT_DEPTH. This replaces the oldest entry.
- Every valid sample, whatever its code, becomes the channel's delta base.

A restart clears all valid flags, sets the pointers to 0 and the bases to 0.
It acts on the group that follows the restart or history record, before that
group is coded, so the first sample of each channel after a restart is coded
against an empty dictionary and a base of 0.

3.4 Control records
-------------------

A control record is 64 bits and starts with a 1 bit. Its fields are listed
below, least significant first.

======= ====== =================================================================
Bits    Field  Meaning
======= ====== =================================================================
0       marker 1
3:1     kind   0 restart, 1 history, 2 ratio, 3 pause, 4 end; 5 to 7 unused
51:4    time   Timestamp (section 3.5)
53:52   ratio  Keep ratio from here on: 0 keeps every cycle, 1 one in two,
               2 one in four
61:54   count  History: the number of history cycles (0 to 128); else 0
63:62          0
======= ====== =================================================================

The kinds are used as follows.

======== ===================================== ===================================
Kind     Placed                                Time field
======== ===================================== ===================================
restart  Ahead of the first group of a         The timestamp of the group that
         capture, ahead of the first group     follows
         tagged after a segment starts, and
         ahead of an end record in a segment
         that has no restart record yet
history  Ahead of the first history group      The timestamp of the oldest
         (section 6.3)                         history cycle
ratio    Ahead of the first group kept after   The timestamp of the group that
         a change of keep ratio or a pause     follows
pause    When the engine stops keeping groups  The timestamp of the first cycle
         to protect the FIFO                   that is not kept
end      After the last group of a capture     The timestamp of the stop
======== ===================================== ===================================

A restart and a history record both restart the dictionary (section 3.3).
At most one record precedes a group. Where a restart and a change of ratio
fall on the same group, the restart record carries the new ratio and no ratio
record is written. A pause record stands alone, with no group after it in the
same cycle. The first group after a pause is preceded by a ratio record, or by
a restart record if one is due.

3.5 Timestamps and decoding
---------------------------

The timestamp is a 48-bit count of clk_trc cycles that starts at 0 when
rst_trc_n's synchronized reset ends and increments in every cycle. A sample's
timestamp is the count in the cycle that it is held in the port register (T1).

A decoder starts at a restart or history record, with an empty dictionary, a
base of 0 and the record's time and ratio. Each sample group takes the
current time, and the time then advances by the keep ratio (1, 2 or 4 cycles).
A ratio record sets both the time and the ratio. A pause record ends the
groups until the next record. After an end record the rest of the segment is
fill and is not decoded.

3.6 Keep decision
-----------------

In a live capture, a cycle with timestamp ``t`` is kept when ``t mod r`` is 0
for the keep ratio ``r`` of 1, 2 or 4, and the engine is not paused. All four
channels are kept or dropped together. History cycles are always kept.

4 Encoder and Packer
====================

4.1 Encoder
-----------

Each channel's encoder works at E1 to E3. At E1 the delta is formed against
the base and the sample is compared with every dictionary entry. The match,
the entry write and the base update close in one cycle, because the next
group's compare must see this group's write. At E2 the significant-bit count
of the delta selects the code. At E3 the code is formed with its length.

4.2 Packer
----------

The packer joins a group's record (if any), the group marker and the four
codes into one group of up to 329 bits, and appends it to a 1024-bit window
at the running write offset. Each cycle it writes every new bit of the open
word into that word's FIFO entry, with a mask of the new bits. When the open
word is full, the write closes it and the next word opens. Bits that fall into
the next word are written one cycle later. Only one word is written per
cycle, so a run of groups longer than 256 bits builds a backlog in the window.

The backlog is the number of bits in the window that have not been written
to a macro after the current cycle's write. A single cycle can leave up to 328
bits of backlog on its own: a 64-bit record and a 265-bit group arrive when the
open word has one free bit, and the other 328 bits wait for the next words.
The threshold of the decimation controller (section 6.4) is therefore set
above that, at 336 bits, so that one large group in a sparse stream never
trips it, and only a sustained excess does. A run of four-literal groups adds
9 bits a cycle to the backlog, so the window absorbs about 37 such cycles in a
row before the threshold trips. The window never holds more than 1024 bits,
which an assertion checks.

4.3 Segment restart
-------------------

A segment is 4096 bytes of stream, 128 words or 32,768 bits. When the packer
opens word 0 of a segment, the segment unit requests a restart. The request
is taken at T2, where it tags the next kept group, which is then preceded by a
restart record. Up to eight groups that were past T2 when the word opened land
at the start of the segment ahead of the record and are coded with the old
dictionary, so a decoder of the segment starts at the record, not at bit 0.

When a restart or history record is placed, its bit offset within its segment
(0 to 32,767) and its time field are written to the index entry of that
segment's page. Only the first such record of a segment writes the entry.

5 Segments, Index and DRAM Buffer
=================================

5.1 Page ring
-------------

The DRAM buffer is a ring of ``P`` pages of 4 KB, with 2 to 256 pages, at a
page-aligned base address. Both are set in BUFFER_CONFIG. Segment ``k`` of a
capture is written to page ``k mod P``, and index entry ``k mod P`` describes
it. Every capture starts at segment 0 and page 0.

5.2 Index entry
---------------

Each index entry is 64 bits. An entry is valid for pages 0 to
``min(S, P) - 1`` of the last capture, where ``S`` is the segment count in
STATUS. Entries of other pages are left from earlier captures.

======= ====== =============================================================
Bits    Field  Meaning
======= ====== =============================================================
47:0    time   Time field of the segment's first restart or history record
62:48   offset Bit offset of that record within the segment
63             0
======= ====== =============================================================

5.3 Bursts
----------

Word ``w`` of a capture's stream is written at byte address
``base + 4096 * ((w / 128) mod P) + 32 * (w mod 128)``. The AXI writer issues
a burst as soon as 16 words are in the FIFO. Every burst is INCR, 16 beats of
32 bytes, with the fields below, and never crosses a page.

================ ================================================
Field            Value
================ ================================================
``axi_awlen``    15
``axi_awsize``   5 (32 bytes)
``axi_awburst``  1 (INCR)
``axi_awid``     0
``axi_awcache``  3 (bufferable, modifiable)
``axi_awprot``   0
``axi_wstrb``    all ones
================ ================================================

At most eight bursts are outstanding without a write response. A response
other than OKAY, or with a nonzero ``axi_bid``, is counted in NOC_STATUS and
sets its error flag. No burst is repeated. A burst whose address has been
sent always completes, because its 16 words are already in the FIFO.

6 Capture Sequence
==================

6.1 States
----------

The engine moves through the states below. STATUS gives the state code.

===== ========== =============================================================
Code  State      Work
===== ========== =============================================================
0     IDLE       Nothing recorded or encoded
1     CLEARING   Waits for the FIFO to empty, latches the configuration,
                 then clears the segment and page counts and the writer's
                 address through the paired clear
2     ARMED      Records every cycle's samples and valid bits in the capture
                 rings; nothing is encoded
3     TRIGGERED  Encodes kept live cycles
4     DRAIN      Encodes the history from the capture rings
5     ENDING     Writes the end record and pads the segment
===== ========== =============================================================

6.2 Commands and their outcome
------------------------------

Commands come from the COMMAND register, and a trigger also from the
``trc_trigger`` pin when CAPTURE_CONFIG enables it. The outcome of each
command in each state is fixed by the table below. "Ignored" sets the
command-ignored flag in STATUS, except for the trigger pin, which is ignored
silently.

============ ============================== ============ ============ ==========
State        arm                            trigger      stop         count
                                                                      reached
============ ============================== ============ ============ ==========
IDLE         CLEARING, or refused (below)   ignored      ignored      n/a
CLEARING     ignored                        ignored      ignored      n/a
ARMED        ignored                        TRIGGERED    IDLE, no     n/a
                                                         data written
TRIGGERED    ignored                        ignored      DRAIN        DRAIN
DRAIN        ignored                        ignored      ignored      n/a
ENDING       ignored                        ignored      ignored      n/a
============ ============================== ============ ============ ==========

Arm is refused, and the arm-refused flag in STATUS set, while CAPTURE_CONFIG
or BUFFER_CONFIG has not been loaded into the trc copies since rst_trc_n,
while the noc side is not ready (in reset, its copy of BUFFER_CONFIG not
loaded since rst_noc_n, or clearing), or when the page count is below 2. A
command word with more than one of arm, trigger and stop set is ignored.

6.3 Arm, trigger and stop
-------------------------

At arm, the engine enters CLEARING. It waits until the FIFO is empty, latches
the trc copies of CAPTURE_CONFIG and BUFFER_CONFIG for the capture, and
clears the segment count, the page count and the capture rings' fill counts.
The noc side then latches its copy of BUFFER_CONFIG and clears its page and
burst counts through the paired clear of section 7.4. The engine is ARMED
when the clear completes. Configuration written later takes effect at the
next arm.

While ARMED, every cycle's samples and valid bits are written to the capture
rings, and the fill count increments up to 128.

A trigger takes effect on the sample in T1 when the trigger pin or command is
seen. That sample is the first live sample. It is not recorded in the rings,
which are frozen from then on, and its timestamp becomes TRIGGER_TIME. The
first live group is preceded by a restart record at stream bit 0.

A stop takes effect after the last live cycle, either on a stop command or
when the programmed count of live cycles since the trigger is reached. No
later live cycle is kept. The history section follows: a history record with
a count of ``h = min(fill, 128)`` and the time ``TRIGGER_TIME - h``, then one
sample group for each recorded cycle, oldest first, with the recorded valid
bits. The history section is never decimated or paused. The rings are read
only while the packer's backlog is under 256 bits and the FIFO has room for
the words in flight (section 6.5). If a segment starts during the history, the
next history group gets a restart record with its own timestamp and a ratio
of 0.

6.4 Decimation
--------------

In TRIGGERED, with decimation enabled, the keep ratio changes as follows.
The FIFO fill is the number of closed words that the read side has not yet
taken, as seen from clk_trc.

- The ratio steps down one level (1 to 1/2, or 1/2 to 1/4) when the fill is
  over 96 words or the backlog is over 336 bits, and at least 16 cycles have
  passed since the last change.
- The ratio returns to 1 when the fill is under 32 words and the backlog is
  under 256 bits, and at least 16 cycles have passed since the last change.

The first group kept after a change carries a ratio record. Each capture
starts at a ratio of 1. With decimation disabled, the ratio stays 1 and only
the pause protects the FIFO.

6.5 Pause
---------

Up to 15 words can still be on their way to the FIFO after a keep decision
(eight groups with records in the pipeline and the window's backlog). In
TRIGGERED, the engine pauses when the FIFO fill reaches 112 words: it keeps no
group and writes a pause record. It resumes when the fill falls under 96
words, and the first kept group carries a ratio record. This happens only
while the AXI port is stalled, so the FIFO never overflows and the stream
stays decodable.

6.6 End and padding
-------------------

After the last history group, the packer writes an end record. If the
segment in which the end record would start has no restart or history record
yet, a restart record with the stop's time is written first, and writes that
page's index entry. The packer then fills the rest of the segment with zero
bits, so every page is whole and every burst has 16 beats. The end record and
each fill word are written only while the FIFO fill is under 112 words. The
engine returns to IDLE when the last fill word has been written to the FIFO.
The writer then sends the remaining bursts by itself.

7 Resets and Clearing
=====================

7.1 Reset pins
--------------

Each reset pin is asynchronous and active low, and is synchronized in its own
domain by three flip-flops, so assertion and release both take effect at a
clock edge. A domain's logic is in reset from the third rising edge of its
clock after the pin falls to the third rising edge after the pin rises. Ports
take transfers from the fourth rising edge after the pin rises. No port
accepts a transfer while the logic behind it is in reset: trace samples are
not recorded, ``axi_bready``, ``axi_awvalid`` and ``axi_wvalid`` are low, and
ring bytes are not taken or driven. Each domain's reset state also crosses to
the other two domains through two-stage synchronizers. The minimum low time of
each pin is derived in section 9.

7.2 Outcome of each reset alone
-------------------------------

rst_trc_n aborts any capture and returns the engine to IDLE. The trc copies of
the configuration become unloaded. Words still in the FIFO are discarded. The
noc side finishes every burst whose address it has sent, then the FIFO
pointers and the writer's page and burst counts are cleared through the
paired clear. The ring records the reset in RESET_STATUS.

rst_noc_n sets the AXI outputs idle at once, discards the FIFO's words and
clears the writer. The noc copy of BUFFER_CONFIG becomes unloaded. The trc
side sees the noc side clearing, aborts any capture and returns to IDLE. The
ring records the reset in RESET_STATUS. A burst cannot be cut short on AXI,
so rst_noc_n must be asserted together with the interconnect's reset of this
port.

rst_ring_n clears the ring node and the ring's registers. The copies held in
trc and noc keep their values, and a capture in progress goes on.

7.3 Handshakes across a reset
-----------------------------

Configuration and commands go from the ring domain to trc and noc, and read
data back, over toggle handshakes with held data. While either side of a
handshake is in reset, its receiver reloads its last-seen toggle from its
synchronizer, so the end of the reset is never taken as an event. A request
that is outstanding when the other side enters reset, or that is not answered
by the time its frame leaves the ring node, completes with the error flag set
in the ring frame.

7.4 Paired clear
----------------

The FIFO pointers change only by increments and by the paired clear, so no
Gray pointer jumps under a running synchronizer. The noc side starts a clear
when the trc side requests one at arm, when it sees the trc side in reset, or
after its own reset. It raises its clearing flag, stops issuing bursts,
finishes the W beats of every burst already issued, sets its read pointer and
its page and burst counts to 0, and latches its copy of BUFFER_CONFIG. The
trc side, seeing the clearing flag and a read pointer of 0, sets its write
pointer to 0. The noc side lowers the clearing flag once it sees a write
pointer of 0. Each side ignores the other's pointer while the flag is raised.
Because the flag is held until the noc side has finished its bursts, no new
capture can be armed, or write into the FIFO, while an old burst is still
being sent, however long the interconnect stalls it.
