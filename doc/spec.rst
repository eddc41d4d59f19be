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

Release 5.0 adds a second part, ``scafell_tce_h256``, whose capture rings
hold 256 samples per channel in two register files each, which gives it 13
macros. Its ports and the rest of its function are those of the base part,
and its layout is its own (section 19). Sections 1 to 18 describe the base
part ``scafell_tce``.

1.1 Parameters
--------------

The block has one sizing parameter. Its value is the one of the accepted
range that comes nearest the planned 50,000 placed cells (section 11). At
depth 12, run 016 placed 48,022 cells, and release 2.0 (run 024) 46,152
cells and 480 spare cells.

============== ======= ========= ================================================
Parameter      Range   Chosen    Effect
============== ======= ========= ================================================
``DICT_DEPTH`` 4 to 12 12        Dictionary entries per channel. Sets the hit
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
                        (x4)       write pointer, fill count, paced read (two
                                   macros and 256 flops in section 19)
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
``tce_ring_scan_clock``            Ring tree's scan clock, one capture edge
``tce_clock_gate``                 Clock gate cell wrapper
``tce_reset_sync``                 Reset synchronizer
``tce_sync``                       Two-stage synchronizer
``tce_handshake``                  Toggle handshake with held data
``tce_ram_128x64_2p``              Wrapper of ``fakeregfile_128x64``, with a clock
                                   gate on each port (section 8.5)
``tce_ram_256x64_sp``              Wrapper of ``fakeram_256x64``, with a clock gate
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
assertion on every live group at the macro write of its last bit. History
groups carry the timestamps of their recorded cycles and are read from the
capture rings at stop, so the bound does not apply to them.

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
Code      Prefix Payload after the prefix                     Bits at depth 12
========= ====== ============================================ ================
idle      0      none (valid low)                             2
hit       1      entry index, clog2(DICT_DEPTH) bits           6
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
62:54   count  History: the number of history cycles, 0 to 128 in
               ``scafell_tce`` and 0 to 256 in ``scafell_tce_h256``; else 0
63             0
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
pause    When the engine stops keeping groups  The timestamp of the first
         to protect the FIFO                   paused cycle, whatever the keep
                                               ratio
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

The timestamp is a 48-bit count of clk_trc cycles that is 0 in the first
cycle after rst_trc_n's synchronized reset ends and increments in every cycle.
A sample's timestamp is the count in the cycle that it is held in the port
register (T1), so the first sample taken after a reset has timestamp 1.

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

A segment is 4096 bytes of stream, 128 words or 32,768 bits. When the first
group whose bits run past a segment boundary is appended to the window at P1,
the segment unit requests a restart. The request is taken at T2, where it
tags the next kept group, which is then preceded by a restart record. The
groups that were between T2 and P1 at the time, at most five, land in the new
segment ahead of the record and are coded with the old dictionary, so a
decoder of the segment starts at the record, not at bit 0.

When a restart or history record is placed, its bit offset within its segment
(0 to 32,767) and its time field are written to the index entry of that
segment's page. Only the first such record of a segment writes the entry.

4.4 Throughput workload
-----------------------

The throughput of the block is shown with all four channels valid in every
clk_trc cycle, so every cycle carries 256 bits of samples. Each channel's
sample is a fresh random 64-bit value (a literal, 66 bits) with a
probability of 0.4, and otherwise the previous sample plus a random
difference of 24 to 32 significant bits (a delta of 31 to 39 bits, 35 on
average). At most three channels of a cycle are literals, so that no run of
four-literal groups builds a backlog. A group then averages
1 + 4 x (0.4 x 66 + 0.6 x 35) = 190.6 bits, or about 189.8 bits with the cap
of three literals. At 1.0 GHz that is 23.7 GB/s, 93% of the 25.6 GB/s of
the AXI port, so the stream fits the port without decimation or pause.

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
1     CLEARING   Waits for the FIFO to empty, takes the configuration and
                 clears the fill counts and the writer (section 6.3)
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
loaded since rst_noc_n, or clearing), or when the page count in the trc copy
of BUFFER_CONFIG is below 2. A command word with more than one of arm,
trigger and stop set is ignored whole, its clear bit included. A trigger from
the pin in the same cycle as a stop command in ARMED is overridden by the
stop.

6.3 Arm, trigger and stop
-------------------------

At arm, the engine enters CLEARING and waits until the FIFO is empty. The
capture rings' fill counts keep their values until then. Once the FIFO is
empty, the trc side latches its copy of CAPTURE_CONFIG for the capture,
clears the fill counts and the rings' write pointers, and requests the paired
clear of section 7.4. In every cycle of that clear after the writer has sent
its last burst, the writer takes the base address and the page count from
the noc copy of BUFFER_CONFIG, so the value that the copy holds in the last
cycle of the clear is the one used. The writer keeps it until the next paired
clear. The engine enters ARMED once the trc side sees the clear complete, and
at that edge the trc side takes the writer's page count, so that its index
entries and the writer's bursts follow one page ring. The segment count and
the trc side's page position are cleared at the end of the first ARMED
cycle. If the noc side stops being ready before ARMED (a noc reset), the
engine returns to IDLE.

A configuration write during CLEARING is therefore taken by this capture or
by the next, and the trc side and the writer use the same page count.
Configuration written from ARMED on takes effect at the next arm.

While ARMED, every cycle's samples and valid bits are written to the capture
rings, and the fill count increments up to 128 (256 in the deep-history part,
section 19.1). A sample belongs to the state of its T1 cycle: recording
starts with the sample in T1 in the first ARMED cycle, so a trigger in that
cycle gives a fill count of 0.

A trigger takes effect on the sample in T1 when the trigger pin or command is
seen. That sample is the first live sample. It is not recorded in the rings,
which are frozen from then on, and its timestamp becomes TRIGGER_TIME. The
first live group is preceded by a restart record at stream bit 0.

A stop takes effect after the last live cycle, either on a stop command or
when the programmed count of live cycles, the trigger sample included, is
reached. The sample in T1 when a stop command is seen is not live, and no
later live cycle is kept. The end record's time is the timestamp of the first
cycle that is not live. The history section follows: a history record with
a count of ``h = min(fill, 128)`` (``min(fill, 256)`` in the deep-history
part) and the time ``TRIGGER_TIME - h``, then one sample group for each
recorded cycle, oldest first, with the recorded valid bits. The history section is never decimated or paused. The rings are read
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
starts at a ratio of 1, and its first change needs no wait. History
records, end records and restart records inside the history carry a ratio of
0. A pause record carries the ratio in force. With decimation disabled, the ratio stays 1 and only
the pause protects the FIFO and the window.

6.5 Pause
---------

Up to 15 words can still be on their way to the FIFO after a keep decision
(eight groups with records in the pipeline and the window's backlog). In
TRIGGERED, the engine pauses when the FIFO fill reaches 112 words, or, with
decimation disabled, when the backlog is over 336 bits: it keeps no group and
writes a pause record. It resumes when the fill is under 96 words and the
backlog under 256 bits, and the first kept group carries a ratio record.
With decimation enabled, this happens only while the AXI port is stalled.
The FIFO never overflows, and the stream stays decodable.

6.6 End and padding
-------------------

After the last history group, the packer writes an end record. If the
segment in which the end record would start has no restart or history record
yet, a restart record with the stop's time is written first, and writes that
page's index entry. If the end record runs past the end of its segment, a
restart record and a second end record, both with the stop's time, follow it
in the next segment, and that restart record writes the next page's index
entry, so the last page also decodes from its own entry. The packer then
fills the rest of the segment with zero bits, so every page is whole and every burst has 16 beats. The end record and
each fill word are written only while the FIFO fill is under 112 words. The
engine returns to IDLE when the last fill word has been written to the FIFO.
The writer then sends the remaining bursts by itself.

6.7 Capture flags (releases 1.1 and 2.1)
----------------------------------------

Release 1.1 adds two sticky flip-flops to the trace input unit, next to the
command-ignored and arm-refused flags, and brings them to STATUS bits 34 and
35 (interface specification, section 3.3). Release 1.0 has neither and reads
0 there.

========== =================================== ================================
Flip-flop  Set in a clk_trc cycle with         Cleared in a clk_trc cycle with
========== =================================== ================================
decimated  state TRIGGERED and keep ratio      reset, a COMMAND clear that is
           not 1                               not ignored whole, or an arm
                                               that is accepted
pause      a pause record requested (state     as decimated
written    TRIGGERED, paused, and no pause
           record for the current pause yet)
========== =================================== ================================

Each next state is the flag held and not cleared, or set, so a set wins over
a clear in the same cycle. An accepted arm and a set cannot meet, since the
arm is taken in IDLE and both sets need TRIGGERED. ID bits 7:0 read 2 in
release 1.1. The change is made as an ECO of the release 1.0 layout; the
integration notes give its cells and run.

Release 2.1 adds a third sticky flip-flop, ``trigger_pin_seen``, brought to
STATUS bit 36. It is set in every clk_trc cycle in which the port register
of ``trc_trigger`` (T1) holds 1, in every state and whatever the pin enable
holds, and is cleared as the two loss flags are. Unlike theirs, its set can
meet an accepted arm, and the set wins. ID bits 7:0 read 3. The change is
made in the metal layers of the release 2.0 layout with spare cells
(section 16).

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
paired clear. The fill and segment counts are cleared. The ring records the
reset in RESET_STATUS.

rst_noc_n sets the AXI outputs idle at once, discards the FIFO's words and
clears the writer. The noc copy of BUFFER_CONFIG becomes unloaded. The trc
side sees the noc side clearing, aborts any capture and returns to IDLE. The
fill and segment counts keep their values until the next capture clears them
(section 6.3). The ring records the reset in RESET_STATUS. A burst cannot be
cut short on AXI, so rst_noc_n must be asserted together with the
interconnect's reset of this port.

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

The FIFO pointers change only by increments, by the paired clear, and by
their own domain's reset once it has been held for eight cycles of that
domain's clock. By then the other side has seen the reset and ignores the
pointer, so no Gray pointer jumps under a synchronizer that is in use, and
the pointers are known after any reset of at least the minimum length. The noc side starts a clear
when the trc side requests one at arm, when it sees the trc side in reset, or
after its own reset. It raises its clearing flag, stops issuing bursts,
finishes the W beats of every burst already issued, sets its read pointer and
its page and burst counts to 0, and takes its copy of BUFFER_CONFIG
(section 6.3). The trc side, seeing the clearing flag and a read pointer of
0, sets its write pointer to 0. The noc side lowers the clearing flag once it
sees a write pointer of 0. Each side ignores the other's pointer while the
flag is raised.
Because the flag is held until the noc side has finished its bursts, no new
capture can be armed, or write into the FIFO, while an old burst is still
being sent, however long the interconnect stalls it.


8 Clocks, OCCs and Test Modes
=============================

8.1 Clocks per mode
-------------------

Each clock domain has one tree with one root. OCC A sits between the
``clk_trc`` pin and the trc tree, OCC B between the ``clk_noc`` pin and the
noc tree, and ``tce_clock_mux`` selects the source of the ring tree, which is
``clk_ring`` or, in test, the gated ``scan_clk`` of ``tce_ring_scan_clock``. The
source of each tree in each mode is given below.

======= ========= ======= ========================== ============================= =================
Mode    scan_mode scan_en trc tree                   noc tree                      ring tree
======= ========= ======= ========================== ============================= =================
func    0         0       clk_trc, 1.000 ns          clk_noc, 1.250 ns             clk_ring, 10.0 ns
shift   1         1       scan_clk, 10.0 ns          scan_clk                      scan_clk
capture 1         0       1 or 2 pulses of clk_trc   1 or 2 pulses of clk_noc,     E0 of scan_clk only
                                                     after OCC A
======= ========= ======= ========================== ============================= =================

The constraints declare all four clocks in every mode. In shift,
``clk_trc`` and ``clk_noc`` reach only the OCCs' own registers and the
clock pins of the fast gates, whose outputs are held low (section 8.4). In
capture, ``clk_ring`` reaches no register, since the ring tree runs on
``scan_clk``, but the specification's limits name it in that mode.
``scan_mode`` is held by case analysis in each mode.

8.2 On-chip clock controllers
-----------------------------

Each OCC contains two latch-based clock gates whose outputs are joined by
an OR gate. One gate passes ``scan_clk`` while ``scan_mode`` and ``scan_en``
are both high. The other passes the fast clock while ``scan_mode`` is low, or
while a capture pulse train is active and ``scan_en`` is low. The two enables
are never high together, so the OR gate never sees both clocks. In func mode
the OCC therefore passes the fast clock, in shift mode ``scan_clk``, and in
capture mode the programmed count of fast pulses, once per capture, holding
the tree low otherwise.

In capture, ``scan_en`` falls after the last shift edge and the
``scan_clk`` gate closes in the following low phase, so the first
``scan_clk`` rising edge after the fall (E0) is not passed to the tree. A flop
on ``scan_clk`` takes that edge as the trigger. A two-stage synchronizer
carries it into the fast domain, the fast gate opens for one or two cycles,
and OCC A then sets its done flag. OCC B takes its trigger from that flag
through a two-stage synchronizer on ``clk_noc``, so the two domains are pulsed
in turn.

Each gate changes its enable only in the low phase of its own clock, because
the gate's latch is transparent then. The fast gate opens only after the
``scan_clk`` gate has closed, and ``scan_en`` closes the fast gate again
before the ``scan_clk`` gate reopens. No pulse at either switchover is
therefore shorter than half a period of its source clock.

The pulse count of each OCC comes from TEST_CONTROL (interface
specification, section 3.2). That register is on the ring tree, which runs on
``scan_clk`` in test mode, so it is loaded by the scan chains and holds still
through the capture. The OCC reads it without a synchronizer. The OCC's own
flops are not on the scan chains, and ``scan_mode`` low holds them cleared.

8.3 Capture window
------------------

The sequence from E0 to the last pulse of OCC B is given below, with two
pulses on each OCC and each synchronizer taking its slowest case (one cycle
of unknown phase, one cycle lost to a metastable first stage, one cycle for
the second stage).

====================================================== ======= ======== =======
Step                                                   Clock   Cycles   ns
====================================================== ======= ======== =======
Trigger into the fast domain                           clk_trc 3        3.00
Gate enable register of OCC A                          clk_trc 1        1.00
Two pulses of OCC A                                    clk_trc 2        2.00
Done flag of OCC A                                     clk_trc 1        1.00
Done flag into clk_noc                                 clk_noc 3        3.75
Gate enable register of OCC B                          clk_noc 1        1.25
Two pulses of OCC B                                    clk_noc 2        2.50
Clock-to-Q of the trigger flop, insertion delay                         0.50
Total from E0                                                           15.00
====================================================== ======= ======== =======

The last pulse of OCC B arrives at most 15 ns after E0, between E1 (10 ns)
and E2 (20 ns). Since ``scan_en`` has a minimum input delay of 0, it is
launched high at E2, not at E1, where it could change while OCC B still
pulses.

``scan_en`` must stay low for **3** ``scan_clk`` cycles (30 ns), launched low
at the last shift edge and high at E2. E0, E1 and E2 see it low, E3 is the
first shift edge, and the margin is about 5 ns. The OCC simulation applies
this window on RTL and on the final netlist, measures the time from E0 to
the last pulse of each OCC, and checks the pulse counts and the shortest
pulse at each switchover. On the final netlist of run 016 the last pulse of
OCC B ended at most 12.9 ns after E0, over 32 captures, and no phase at a
switchover was shorter than half a fast period (0.50 ns on clk_trc,
0.625 ns on clk_noc). Patterns hold ``ring_in_valid`` low in the window
and load no ring frame that writes TEST_CONTROL, so the pulse counts hold
still from the last shift to the end of the capture.

The ring domain captures at E0 alone. ``tce_ring_scan_clock`` gates
``scan_clk`` ahead of the ring mux with a latch-based clock gate whose
enable is ``scan_en`` or the inverse of OCC A's trigger flop, which E0
sets. The gate therefore passes every shift edge and E0, and stays closed
from E1 until ``scan_en`` rises again. At E0 no trc or noc register has
been pulsed yet, so the ring registers take only loaded state, and OCC A's
first pulse comes at least 3 ns after E0, when the ring registers have
settled (2.73 ns at the 1.1 GHz grade, section 17.7). If the ring tree also took E1 and E2, a ring register could sample
trc or noc state while OCC B pulses (9 to 15 ns after E0), and a noc
register could sample ring state as it changed, at a phase to the PLLs that
differs from pattern to pattern.

Within the window each synchronizer's input is stable when its first stage
is pulsed. A trc register samples noc state before OCC B starts and ring
state at least 3 ns after E0, and a noc register samples trc state three
``clk_noc`` cycles after OCC A's last pulse. No scan flop is therefore
unknown after a capture, and the mask list for the pattern generator is
empty. The capture determinism simulation runs one scan load, then the same
capture with ``clk_trc`` and ``clk_noc`` started at eight phases spread over
one ``scan_clk`` period, and unloads every chain. Every scan flop must
unload the same value at every phase.

8.4 Scan
--------

Functional flops are mapped to ``DFFHQNx*`` cells and replaced by mux-D
``SDFHx*`` scan flops after the floorplan. These have only a QN output, so
the shift data inverts at every flop, and the scan shift simulation accounts
for the parity of each chain. No scan flop has an asynchronous reset, so
functional flops use synchronous resets, which cannot disturb a shift
because ``scan_en`` selects SI. With ``scan_mode`` high, each reset
synchronizer is bypassed, so the reset pins drive the domain resets directly
in test.

The chains are stitched by location after global placement and reordered
by clock tree leaf after the tree is built. Each chain stays in one domain,
so no lockup latch is needed. The chain count per domain follows the
estimated flop counts of section 11.2.

======== ======= ========================== ===========================
Chains   Domain  Estimated flops            Estimated length per chain
======== ======= ========================== ===========================
0 to 12  trc     8,000                      620
13, 14   noc     1,100                      550
15       ring    300                        300
======== ======= ========================== ===========================

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. A load takes about
620 cycles of ``scan_clk`` (6.2 µs) at the estimated lengths. Run 016 built
chains of 780 or 781 flops on trc, 592 on noc and 659 on ring, 11,988 in all,
so a load takes 781 cycles (7.81 µs). The OCC flops
(trigger flop, synchronizers, counters, done flags and gate enables) stay
off the chains. Synchronizer flops are on the chains of their receiving
domain, and no chain ends on a synchronizer's first stage.

``scan_en`` drives the SE pins of every scan flop and of the clock gates
through a buffer at its pin and a tree of buffers and inverters behind it
that the layout flow's repair builds. In run 016 the tree reached 11,988 scan flops and 48 clock gates
through 3 to 11 levels, with a fanout of at most 45. In release 2.0 it
reaches the 75 clock gates of section 8.5 as well.

``scan_en`` is timed in shift mode only, from the budget of section 12.4,
at the ends listed below. In func and capture modes it is held low by case
analysis and is not timed.

=================================================== ===== ======================================
End                                                 Count Check
=================================================== ===== ======================================
SE of each scan flop                                all   Setup and hold against ``scan_clk``
SE of each functional clock gate (section 8.5)      75    Setup and hold against ``scan_clk``
Enable of each OCC's ``scan_clk`` gate              2     Setup and hold against ``scan_clk``
Enable of the gate in ``tce_ring_scan_clock``       1     Setup and hold against ``scan_clk``
D of OCC A's trigger flop                           1     Setup and hold against ``scan_clk``
Enable of each OCC's fast gate                      2     At most one ``scan_clk`` period less
                                                          one period of the fast clock, no hold
=================================================== ===== ======================================

The setup check at the next ``scan_clk`` edge covers both edges of the
capture window: the fall after the last shift edge must reach the
``scan_clk`` gates before E0, and the rise at E2 must reach every end
before E3. The fast gate's enable changes with ``scan_en`` only when a pulse
train outlives its window, and the gate must then be shut before the last
fast edge ahead of E3. Because ``scan_en`` is asynchronous to the fast
clocks, that end has a bound and no hold check. In shift the fast gate's
output is held low, as ``scan_en`` high makes it, so that the fast clocks
do not reach the trees.

8.5 Clock gates and clock-path cells
------------------------------------

Functional clock gates are ICG cells behind ``tce_clock_gate``, with their
test enable (SE) on ``scan_en`` so that gated registers and macros shift.
A gate's latch takes its enable in the low phase before a rising edge, the
edge at which the registers or the macro behind it sample the same terms,
so no gate changes the function. Gates serve the dictionary entries of each
encoder (48 gates), the nine macros' clock pins (17 gates) and seven groups
of wide registers that hold their value for long stretches (10 gates).

The kit's Liberty gives every macro clock pin (``rclk`` and ``wclk`` of
``fakeregfile_128x64``, ``clk`` of ``fakeram_256x64``) 1.345 pJ of internal
energy on each rising and each falling edge, whatever the enables, which is
2.69 mW at 1 GHz and 2.15 mW at 800 MHz. In sign-off run 019, with every
macro clock running in every cycle, the macros' own Liberty power was
44.8 mW of the 86.41 mW at TT. Each RAM wrapper therefore gates each clock
pin of its macro with the enable of that port. An edge with the enable low
changes nothing in the macro models, and the read data of both macro types
holds between reads, so the registers that take it see the same values as
before. The layout flow must place each macro gate in front
of its macro's clock pin. The macro gates are listed below, with N from 0
to 3.

================================================ ===================== ====== ===========
Gate                                             Enable                Pin    Idle saving
                                                                              (mW)
================================================ ===================== ====== ===========
``u_capture_ring_N.u_ram.u_write_gate``          ``write_enable``      wclk   2.69
``u_capture_ring_N.u_ram.u_read_gate``           ``read_now``          rclk   2.69
``u_spill_fifo.g_macro[N].u_ram.u_write_gate``   ``fifo_write_enable`` wclk   2.69
``u_spill_fifo.g_macro[N].u_ram.u_read_gate``    ``read_request``      rclk   2.15
``u_index_table.u_ram.u_clock_gate``             ``chip_enable``       clk    2.69
================================================ ===================== ====== ===========

The capture rings are written only while ARMED and read only in the drain,
and the index macro is written about once a segment, so these clocks are
idle in almost every cycle of a capture. The FIFO macros are clocked in the
cycles that write the open word or read a word.

A flop took about 1.03 µW at TT in run 019 (12.19 mW for 11,853 flops),
most of it on its clock pin, and an ICGx1 with its enable costs about as
much as one flop. Registers of 64 flops or more that were clocked in every
cycle, but whose value is new or used only at rare events, are therefore
gated in groups, one gate a group, so that few new sinks join the register
trees. They are
listed below with their enables.

================================= ========================================== ===== ==========================
Gate                              Registers                                  Flops Enable
================================= ========================================== ===== ==========================
``u_capture_ring_N.u_store_gate`` ``valid_bits``, ``data_present``           192   ``write_enable`` or
                                                                                   ``read_issued``
``u_index_table.u_data_gate``     ``index_read_data``                        64    ``read_issued``
``u_segment.u_entry_gate``        ``index_write_page``, ``index_write_data`` 72    ``entry_write``
``u_trace_in.u_time_gate``        ``trigger_time_q``, ``stop_time``,         144   reset, trigger, stop,
                                  ``history_time``                                 history group
``u_reg_ring.u_trc_copy_gate``    ``capture_config_q``, ``page_count_q``,    106   reset, pending request,
                                  ``trc_answer_data``                              index answer
``u_reg_ring.u_noc_copy_gate``    ``noc_base_q``, ``noc_pages_q``,           101   reset, pending request
                                  ``noc_loaded_q``, ``noc_answer_data``
``u_axi_writer.u_spare_gate``     ``spare_full_q``, ``spare_last_q``,        258   reset, spare full, word
                                  ``spare_q``                                      waiting for ``axi_wready``
================================= ========================================== ===== ==========================

Idle, the ten gates save about 1.5 mW at 1.03 µW a flop (0.82 µW on
clk_noc). The enable of ``u_spare_gate`` comes from ``axi_wready`` in the
same cycle, as the load enable of the pin register does (section 12.3).
Registers that take new values in most cycles of a capture, such as the
port, sample and packer stages, the FIFO read register and the pin register,
stay on the plain tree. So do the handshakes' response registers, the
request payload copies, the live cycle count and the writer's address
registers, which together would save about 0.3 mW for seven more gates.

The layout flow swaps the cells on the clock paths to SLVT: the pin buffer,
the OCC gates, mux and OR gate, ``tce_clock_mux``, the tree buffers and the
functional clock gates (``ICGx*_ASAP7_75t_SL``). An RVT gate alone takes
about 44 ps at SS against 28 ps in SLVT (11.5 fF), more than the margin of
section 8.6. These are about 500 cells, far inside the SLVT limit of 32% of
cells. Synthesis chooses between LVT and RVT for the logic by slack. After
placement in run 016, 96.3% of the cells were RVT, 2.7% LVT and 1.0% SLVT
(446 cells).

8.6 Insertion delay and skew
----------------------------

Insertion delay is at most 350 ps from each clock pin at SS, OCC included.
The budget below is an estimate from the SLVT Liberty at SS, with the clock
wires' resistance and capacitance taken on M5 (about 19 Ω/µm, against the
platform's 51 Ω/µm default for clock wires).

======================================================== ================
Part                                                     Estimate (ps)
======================================================== ================
Pin buffer (BUFx12f, SLVT)                               30
OCC (clock gate and OR gate; the ring mux alike)         50
Tree of about 10,000 sinks, one level of clock gates     260
Total                                                    340
Limit                                                    350
======================================================== ================

The margin is 10 ps, so the insertion script measures each tree at SS in all
three modes. In layout r6 of run 022 the worst insertion delay at SS was
234.1 ps (trc, shift mode), against 234.9 ps in run 016, and the figures of
each domain are given in the integration notes, section 2.2. Skew is at most
80 ps within each domain, macros' clock pins included, and was at most 57.3
ps (trc) in layout r6, against 32.8 ps in run 016. Sign-off read a skew of
30.4 ps there, against 28.1 ps in run 016.

The tree is built without the macros' clock pins, so that the macros are not
clocked early on a tree of their own. Each macro clock pin is driven by the
clock gate of its port (section 8.5). The layout flow takes the gate's clock
pin off the tree before the tree is built, and then hangs it on the net two
levels above the register leaf nearest the macro pin. The gate's own delay
stands in for a leaf buffer's, so the macros are clocked somewhat ahead of
the registers around them, which keeps the hold buffers on their inputs few
(section 12.5). In layout r6 of run 022 the earliest sink of the trc tree
was the index table's clock pin at 172.0 ps, and the capture rings' pins
were clocked at 187 to 196 ps. The same tree with the gates fed like leaf
buffers (layout r4) clocked its earliest register at 195.4 ps and its macros
last, up to 235.2 ps. The gate is sized up to ICGx4 in SLVT, because the
RTL's ICGx1 drove the wire to a north macro's pin with 320 ps of slew at SS.
A macro clock pin without a gate would get an SLVT BUFx12 of its own in the
same place, fed from the net just above the nearest leaf.

Each gate stands in its own macro's pin channel. The channel holds no rows
beside the macro (section 11.4), so its rows are those at its open end,
inside the 1.08 µm row keep-out below a north macro or above a south one,
and west of the keep-out at the macro's west edge. The flow places each gate
on the free site of those rows nearest the pin and fixes it there, so that
no later stage moves it. The positions of layout r6 are listed below. From the
open end of a north channel the wire runs about 34 µm to the pin.

====================================== =================== ============ ===============
Macros                                 Gate rows, y (µm)   Gates        Distance to the
                                                                        pin (µm)
====================================== =================== ============ ===============
Capture rings 0 to 3                   74.25 to 74.79      8            33.7 to 37.1
FIFO lanes 0 and 2 (north)             74.25 to 74.79      4            33.8 to 34.2
FIFO lanes 1 and 3 (south)             35.91 to 36.45      4            3.9 to 5.9
Index table                            44.28               1            3.3
====================================== =================== ============ ===============

In run 016 the flow aimed an SLVT buffer for each pin just west of the
channel, where for capture rings 1 to 3 and the second FIFO column the spot
lay inside the neighbouring macro. The legalizer moved those buffers by up
to 27.4 µm (507 sites), and six of them stood together at the west end of
the ring row, where the worst static IR drop of that layout lay.

9 Resets
========

9.1 Synchronization
-------------------

Each reset pin passes a three-stage synchronizer in its own domain (section
7.1), and each domain's reset state crosses into the other two through
two-stage synchronizers. A domain's time in reset can fall short of the pin's
low time L by one period of its own clock.

9.2 Minimum lengths
-------------------

Each minimum length must meet three conditions, with all clocks running at
their nominal periods.

1. Each other domain sees the reset state at three consecutive edges of its
   own clock. Two edges pass the two-stage synchronizer, and the third covers
   the skew between the reset-state synchronizer and the toggle
   synchronizers of the handshakes, so that each receiver reloads a settled
   toggle (section 7.3). With the crossing bound d of section 10, this needs
   L >= 3 T(other) + d + T(own).
2. For rst_trc_n, the noc side raises its clearing flag and the flag reaches
   trc while trc is still in reset, so that trc never reads an old noc
   pointer against its cleared write pointer. The loop takes 3 T(trc) to
   enter reset, 3 T(noc) + d to reach noc, T(noc) to raise the flag, and
   3 T(trc) + d to return: 3 + 4.75 + 1.25 + 4 = 13 ns. The release delay
   of trc is not counted, as margin.
3. L is at least three clk_ring cycles (30 ns).
4. Each FIFO pointer clears once its domain has been in reset for eight
   cycles of its own clock (section 7.4). With the three cycles of the
   synchronizer that is 11 ns for rst_trc_n and 13.75 ns for rst_noc_n.

The paired clear itself can outlast the reset, because the noc side
finishes the bursts that it has issued, however long the interconnect
stalls them. That time is not part of the minimum length. The clearing flag
keeps the trc write side cleared and refuses arming until the clear ends
(section 7.4).

The derivation for each reset is given below, in ns.

========== ====== ================================== =========== ===== ==================
Reset      T(own) Condition 1, slowest other         Condition 2 Floor Minimum
========== ====== ================================== =========== ===== ==================
rst_trc_n  1.00   30 + 1.00 + 1.00 = 32.00 (ring)    13.00       30    **40 ns** (4 cycles)
rst_noc_n  1.25   30 + 1.25 + 1.25 = 32.50 (ring)    none        30    **40 ns** (4 cycles)
rst_ring_n 10.00  3.75 + 1.25 + 10 = 15.00 (noc)     none        30    **30 ns** (3 cycles)
========== ====== ================================== =========== ===== ==================

Each result is rounded up to whole clk_ring cycles. The same lengths apply
when resets are asserted together. With a slower clk_ring, the lengths are
four and three of its cycles. The bench run "reset_min_length" applies
these lengths.

10 Crossings
============

10.1 Crossing table
-------------------

Every crossing is listed below with its scheme. Each gets a
``set_max_delay -ignore_clock_latency`` with the bound d and a
``set_false_path -hold``, written between the two clocks in each mode where
both exist. In shift mode all trees run on ``scan_clk``, and the paths
between domains are timed as ordinary ``scan_clk`` paths.

================== ================================ ================================ ========
From, to           Signal                           Scheme                           d (ns)
================== ================================ ================================ ========
trc to noc         FIFO write pointer, Gray         Two-stage synchronizer           1.00
noc to trc         FIFO read pointer, Gray          Two-stage synchronizer           1.00
trc to noc         FIFO words                       Written before the pointer moves none
trc to noc         Clear request                    Two-stage synchronizer           1.00
noc to trc         Clearing, clear served, ready    Two-stage synchronizer           1.00
noc to trc         Page count of the writer         Data held, taken on clear served 1.00
each to the others Reset state                      Two-stage synchronizer           1.00 (a)
ring to trc, noc   Configuration, commands          Toggle handshake, data held      1.00 (a)
trc, noc to ring   Status, index data, answers      Toggle handshake, data held      1.00 (a)
ring to OCC A, B   Pulse counts (TEST_CONTROL)      Static through capture           none
scan_clk to trc    OCC A trigger                    Two-stage synchronizer           1.00
trc to noc         OCC A done flag                  Two-stage synchronizer           1.00
trc, noc, ring to  Last register of each chain      Read only in shift               (c)
``scan_out``
reset pins         rst_trc_n, rst_noc_n, rst_ring_n Three-stage reset synchronizer   (b)
================== ================================ ================================ ========

Rows marked (a) take 1.25 ns between noc and ring. For the reset pins (b),
the bound runs from the pin to the first stage and is one period of the
reset's own clock (1.00, 1.25 and 10.0 ns). In both test modes the reset
synchronizers pass the pins straight to their domains, and the tester holds
each pin still through a shift or capture. The chain ends (c) are bounded
to 5.5 ns outside shift, because nothing samples ``scan_out`` until the next
shift, where every register runs on ``scan_clk``. No scan chain ends on a
synchronizer stage that feeds another stage.

The writer's page count changes only during a paired clear or a noc reset.
The trc side takes it as the engine enters ARMED, after clear served has
passed its synchronizer, so it is then stable as with a toggle handshake
(section 6.3). A noc reset at that moment also takes the noc side's ready
flag away, and the capture is aborted whatever value was taken. The FIFO
macros have no timing arc from ``wclk`` to ``rdata_out``, so the words need
no exception. A word is read only after its pointer has passed the
synchronizer, at least two ``clk_noc`` cycles after the write.

10.2 The bound
--------------

The bound d is one period of the faster clock of each pair. It keeps the
skew between the bits of a Gray pointer within one period of the sending
clock, and it is shorter than the two cycles that a toggle spends in its
synchronizer, so held data is stable before the toggle is seen. In capture
mode the same exceptions cover the cross-domain paths, because the OCCs
pulse trc and noc in turn and each path between them ends on a synchronizer
or on held data.

11 Floorplan
============

The figures below are first estimates from the unit areas of section 11.2
and the kit's views. They are derived again from the first placed netlist.

11.1 Core
---------

The cell area is estimated at 6,400 µm² (about 50,000 cells) and the macro
area is 2,949 µm² (eight 8.36 x 33.6 µm regfiles and one 16.72 x 42.0 µm
RAM). At 56% utilization the core needs (6,400 + 2,949) / 0.56 = 16,695 µm²,
and at a width of 1.5 times the height that is 105.5 µm tall. The height is
rounded up to 105.84 µm (392 rows). That is a multiple of 2.16 µm, the least
common multiple of the 0.27 µm row and the 0.048 µm M4 pitch, so a macro
flush with the north edge keeps its M4 pins on tracks. The width is
1.5 x 105.84 = 158.76 µm (2,940 sites).

The estimate gives a core of 158.76 x 105.84 µm (16,803 µm²). The first
full layout, sized by the flow from the synthesized netlist at 56%
utilization and a 1.5:1 aspect, gave a core of **160.056 x 106.650 µm**
(17,070 µm², 395 rows) in a die of **164.420 x 111.059 µm** (18,260 µm²).
That outline was frozen at RTL freeze and is fixed in the flow's settings.

11.2 Unit areas
---------------

The estimate is split over the units as below, at the planned
DICT_DEPTH of 8. Flops are ``SDFHx1`` at 0.365 µm², and the buffers that
repair and hold fixing add are spread in proportion. The flops of each unit
in run 016, at DICT_DEPTH 12, are given beside the estimate.

============================================ ========= ================ ==========
Unit                                         Flops     Cell area (µm²)  Flops,
                                                                        run 016
============================================ ========= ================ ==========
Trace input                                  330       220              1,146
Capture rings, logic of four                 640       390              904
Encoders, four                               3,680     2,150            4,504
Packer                                       2,700     2,200            3,114
Decimator, segment, index control            300       250              182
Spill FIFO logic                             380       290              381
AXI writer and output buffer                 660       480              655
Register ring and configuration copies       700       370              1,093
Clock control, reset synchronizers           60        50               21
Total                                        9,450     6,400            12,000
============================================ ========= ================ ==========

Run 016 placed 48,022 cells with 8,074 µm² of cell area, taps aside, which
is 26% more area than the estimate. Most of the difference is in the flops,
because depth 12 adds about 1,050 of them to the encoders and synthesis
keeps every register. Of the placed cells, 3,095 are hold buffers
(265 µm²), against the 4,900 that section 12.3 allows for the macro inputs
alone. Release 2.0 has 1,341 (run 024). Section 12.5 gives their split by
stage.

11.3 Bands
----------

The units are placed in bands from west to east, following the data flow.
Each band's width comes from the macros that it holds, or from its cells at
the average density of 52% of the area left free by macros and pin
channels.

==== ================================= ================ ====== ======= ===================================
Band Contents                          x (µm)           Width  Density Width set by
==== ================================= ================ ====== ======= ===================================
1    Trace input                       0 to 12.96       12.96  with 2  Tap rule, north rows 15.96 µm
2    Capture rings, encoders           12.96 to 66.40   53.44  52.8%   4 x (5.0 channel + 8.36 macro)
3    Packer, decimator, segment, index 66.40 to 115.84  49.44  54.4%   Cells at the average density
4    Spill FIFO, two columns           115.84 to 142.56 26.72  47.5%   2 x (5.0 channel + 8.36 macro)
5    AXI writer, ring node             142.56 to 158.76 16.20  46.7%   Tap rule, rows 14.2 µm
==== ================================= ================ ====== ======= ===================================

Bands 1 and 5 are set by the tap rule of section 11.4.

The encoders fill band 2 below the ring row and the south part of band 1.
The packer's write data and mask registers sit in the FIFO gap, next to the
macros' pins. The noc copies, the ring node and OCC B sit in band 5. Taps,
repair and the clock tree add about 7 to 10 points of density, which leaves
the densest band (3) near 63% before routing. In run 016 cells, taps and
macros filled 62.7% of the core after placement and 65.0% after routing.

11.4 Macros
-----------

The macros are placed unrotated (R0), because their M4 pins leave the track
grid when turned. The layout flow places the capture ring row from x 16 µm,
the index macro centred near x 95 µm and the FIFO columns from x 115 µm,
each figure given for a core 158 µm wide and scaled to the frozen core, with
every pin channel west of its macro. It snaps each lower-left corner to a
0.432 µm step in x, which holds both the site and the M5 tracks over the
pins, and to the 0.048 µm M4 pitch in y. The positions of run 016 are given
below in die coordinates.

=========================== ==================== ================= ============
Macro                       Cell                 x (µm)            y (µm)
=========================== ==================== ================= ============
Capture ring c (0 to 3)     fakeregfile_128x64   23.328 + 13.392 c 75.168
Index table                 fakeram_256x64       89.856            2.160
FIFO lanes 0, 1 (column 1)  fakeregfile_128x64   123.552           75.168, 2.160
FIFO lanes 2, 3 (column 2)  fakeregfile_128x64   136.944           75.168, 2.160
=========================== ==================== ================= ============

All signal pins of both macro types are on M4 at the west edge. The
regfile's 210 signal pins lie at a pitch of 0.144 µm (three M4 tracks) over
31.8 µm. Each macro keeps a 5.04 µm channel on its west side, where the pins
turn onto M3, M5 and M7 (about 320 vertical tracks). FIFO lane k holds bits
64k to 64k+63 of each word. The gap in band 4 runs from y 35.76
to 75.17 (39.41 µm) and holds the FIFO write pointer, the synchronizers and
the read registers. FIFO read data crosses the gap and the macros on M5 to
M7. The macros block M1 to M4 only.

The keep-outs are as follows.

- Rows are cut back 1.08 µm from each macro side that is not flush with the
  core edge (the platform's row halo, MACRO_ROWS_HALO_X and _Y).
- The rows are cut at the west edge of every pin channel, so that tap cells
  end them there, and each channel is a hard placement blockage.
- No row segment beside a macro is shorter than 14 µm unless it is blocked,
  because such rows get no tap cells. Bands 1 and 5 are sized for this.

11.5 Pins
---------

Pins are placed on these edges. The west and east edges use horizontal
layers, and the south edge a vertical one. The layout flow spreads each
edge's pins evenly in a fixed order and snaps them to the tracks of their
layer, so the pitch varies a little along each edge. The pitches below are
those of the abstract of run 016.

===== ======================================= ===== ================ =============== ======================
Edge  Ports                                   Pins  Layers           Pitch (µm)      Track use
===== ======================================= ===== ================ =============== ======================
West  trc_valid, trc_data, trc_trigger        261   M4               about 0.41      12% of 2,222
East  axi_*                                   365   M4, M6 alternate about 0.58      8% of M4, 11% of M6
                                                                     per layer
South clocks, resets, ring, scan              59    M5               about 1.53      2% of 3,334
North none                                    0
===== ======================================= ===== ================ =============== ======================

Positions are given in die coordinates. On the west edge, the pins run from
y 108.59 down to y 2.36 µm, 0.384 or 0.432 µm apart. Channel 0 is at the
north, each channel's valid bit precedes its 64 data bits, and
``trc_trigger`` is last, south of channel 3. On the east edge, AW, W and B
follow from north to south between y 108.68 and 2.32 µm, with 183 pins on
M4 and 182 on M6 in turn, about 0.29 µm apart. The south edge holds, from
west to east, ``clk_trc`` at x 62.94 µm with OCC A beside it, ``rst_trc_n``,
``scan_clk``, ``scan_mode`` and ``scan_en``, the pairs ``scan_in[c]`` and
``scan_out[c]`` of chains 0 to 14 from x 70.8 to 115.2 µm, ``clk_ring`` and
``rst_ring_n``, the ring ports from x 119.7 to 145.7 µm, the pair of chain
15, ``rst_noc_n``, and ``clk_noc`` at x 152.08 µm with OCC B. Signals route
on M2 to M7, and M8 and M9 carry only the supply grid.

12 Power Grid and Budgets
=========================

12.1 Grid
---------

The grid is given below. M5 and M6 keep the platform's straps. M7 straps
are needed because M6 and M8 both run horizontally. The M7 width is one of
the widths that the layer's width table allows, and M8 and M9 stay under
their 2.0 µm maximum width.

====== =========== ========== ============ =================================
Layer  Direction   Width (µm) Pitch (µm)   Use
====== =========== ========== ============ =================================
M1, M2 horizontal  0.018      0.54         Rails on the cell rows
M5     vertical    0.12       5.4          Straps; 2.16 over the macros, to
                                           their M4 supply pins
M6     horizontal  0.288      5.4          Straps
M7     vertical    0.544      10.8         Straps joining M6 to M8
M8     horizontal  1.6        10.8         Mesh
M9     vertical    1.6        10.8         Mesh, block supply pins (15
                                           pin shapes a rail)
====== =========== ========== ============ =================================

Pitches are per net. VDD and VSS alternate at half the pitch. The via arrays
from M6 to M7 and from M8 to M9 get explicit cut pitches, because the
default arrays break the kit's via spacing. The M7 straps take about 11% of
the M7 tracks.

12.2 IR drop estimate
---------------------

The estimate works each term of the grid over a spill FIFO macro, the
densest load in sign-off's workload. In sign-off of the 77.5% layout at the 1.1 GHz
grade (R77 of section 18.7, 51.34 mW), each FIFO macro draws 4.5 mW, 2.5 mW
from its Liberty view and the 2 mW that the specification adds for each
macro. That is 6.43 mA over 280.9 µm², or 22.9 µA/µm². A capture ring macro
draws 2.24 mW and the index table 2.14 mW. The cells draw 22.3 mW (31.8 mA),
or 3.6 µA/µm² over the 8,761.5 µm² of rows of the release 4.0 core.

The supply is taken to enter at the M9 pins over their full length. Each
crossing of two strap layers feeds the area of one pitch of each, so a
crossing of M8 and M9 carries 2.67 mA, one of M6 and M7 1.34 mA and one of
M5 and M6 over the macro 0.27 mA. A strap that is loaded along its length
and fed at both ends drops I·R·L/8 at its middle. A strap that is loaded only where the
layer below crosses it is worked with those point loads, at the offsets of
``flow/pdn.tcl``. The sheet resistances are 0.463 Ω/sq on M5, 0.380 Ω/sq
on M6 and 0.401 Ω/sq on M7 and M8, and a cut takes 11.8 Ω on V4 and V5,
8.2 Ω on V6 and V7 and 6.3 Ω on V8. The cut counts are those of the grid's
via arrays. Each term below is the worst drop in its own layer, on the worse
rail. Summing them overstates the drop, because their worst points do not
coincide.

================================================= =========== ====================
Term                                              Drop (mV)   Basis
================================================= =========== ====================
M8, from an M9 crossing to the M7 strap           1.7         0.25 Ω/µm, M7 4.1 µm
                                                              from M9
Vias M7 to M8 and M8 to M9                        0.2         147 and 196 cuts
M7 straps, fed every 10.8 µm                      3.0         0.74 Ω/µm, two M6
                                                              loads a span
Vias M6 to M7                                     0.4         28 cuts
M6 straps, fed every 10.8 µm                      2.4         1.32 Ω/µm
Vias M5 to M6                                     1.6         2 cuts
M5 straps over the macro, fed every 5.4 µm        0.7         3.86 Ω/µm
Vias M4 to M5 at the macro's supply bars          0.2         2 cuts, 38 µA
Total over a FIFO macro, each rail                **10.2**
Rails fed from one side, 2.93 µm (section 18.4)   1.4         27.9 Ω/µm, t80's
                                                              currents
Limit, 3% of 0.70 V                               21.0
================================================= =========== ====================

The estimate is 1.5% a rail over a FIFO macro, and the M7 and M6 straps and
the two cuts between M5 and M6 take most of it. In the rows, the M1 and M2
rails between two M5 pairs 5.4 µm apart and the stacks from M2 to M5 add
about 0.2 mV each at the cells' average of 3.6 µA/µm². A row whose rails
reach a strap pair at one end only has no such bound, because all of its
current flows along the rail to that one pair. The rows east of the second
FIFO column are such rows (section 18.4). With the cell currents of trial
t80 in the same outline, their 2.93 µm of rail adds 1.4 mV, most of it from
two clock buffers near the row end. Sign-off read 0.69% on the worse rail
of release 4.0 at 1.1 GHz (run 039).

The first estimate of this section took 0.8 µW per cell at 1 GHz and 2 mW a
macro (58 mW in all) and worked the terms over a register file at
10.2 µA/µm² through the first grid, in which M6 ran at 4.32 µm and M7 to M9
at 21.6 µm. It gave 11.6 mV, but at the workload each capture ring macro
then drew about 7.5 mW, and sign-off read 3.8% at that row (run 008), mostly
on the M7 straps that carried the row's current to an M8 strap below the
macro tops. With M7 to M9 at 10.8 µm it read 1.73% (12.1 mV) on VDD and
1.56% (11.0 mV) on VSS at 86.5 mW (run 016), both worst at a macro clock
buffer near (17.7, 107.2) µm, west of the capture ring row. Release 3.0 reads
0.68% at 1.1 GHz (run 032).

12.3 Timing budget at SS
------------------------

The budget of a register-to-register path at SS (0.63 V, 100 °C) is given
below. The flop figures come from the LVT Liberty at a 30 ps clock slew and
a 6 fF load.

=================================================== =========== ===========
Item                                                clk_trc     clk_noc
=================================================== =========== ===========
Period                                              1000        1250
Setup uncertainty                                   30          38
Clock-to-QN of SDFHx1                               85          85
Setup of D                                          25          25
5% late derate on the data path                     44          56
5% derate on about 150 ps of unshared clock path    15          15
Logic and wire left (ps)                            **800**     **1031**
=================================================== =========== ===========

The stages to watch are listed below with the estimates of the design
review. Those of P1 and P3 assumed 265-bit groups. A group now holds up to
329 bits with its record (section 4.2), so they are estimated again from the
first synthesis.

================================================== ============ ===========
Stage                                              Estimate     Budget
================================================== ============ ===========
E1 dictionary match and update at DICT_DEPTH 12    630 ps       800 ps
P1 group length and write offset loop              750 ps       800 ps
P3 rotation of the group                           750 ps       800 ps
Synchronized reset to about 8,000 trc flops        300 ps       800 ps
================================================== ============ ===========

In run 016 the worst setup path at SS lies in the P1 loop, from
``u_packer.write_position`` to ``u_packer.backlog_high``, with 148.9 ps of
slack.

The macros have a typical view only, so figures that rest on them are
estimates. Their clock-to-data delay of 218 ps takes a 10% derate, giving
240 ps. Read data is registered beside each pin channel before any logic,
which leaves about 690 ps for the wire. Macro inputs need 50 ps of setup and
50 ps of hold at each corner. The hold needs about five buffers on each of
the 970 switching macro inputs (the capture rings' masks are tied), about
4,900 cells, which the estimate of section 11.2 carries in its buffers. Run
016 needed 3,095 hold buffers for every class of end together (section
12.5).

``axi_awready`` and ``axi_wready`` drive the load enables of the output
registers and the two-word buffer in the same cycle. Of the 1250 ps period,
500 ps is the input delay, 38 ps uncertainty, 25 ps setup and 17 ps the
early derate of the capture clock. With 5% derate this leaves 638 ps for the
input buffer, a fanout tree to about 600 enables and the buffer's select.
That path is estimated at 250 ps.

12.4 Port budgets
-----------------

Port delays count from the mean clock arrival at the port registers. Inputs
go straight into registers and outputs come straight from registers, with a
buffer beside each pin. The trace, AXI and ring budgets are the sign-off
limits, and the scan port budgets are set here at the ring's figures. The
time left inside the block is an estimate at SS after uncertainty, setup or
clock-to-QN, and derate.

=============================== ======== ============= ============ ==========
Ports                           Clock    Input max,    Output max,  Left (ns)
                                         min (ns)      min (ns)
=============================== ======== ============= ============ ==========
trc_*                           clk_trc  0.450, 0                   0.455
axi_* inputs                    clk_noc  0.500, 0                   0.638
axi_* outputs                   clk_noc                0.560, 0     0.520
ring_in_*                       clk_ring 4.0, 0                     5.4
ring_out_*                      clk_ring               4.5, 0       4.9
scan_in, scan_en                scan_clk 4.0, 0                     5.4
scan_out                        scan_clk               4.5, 0       4.9
=============================== ======== ============= ============ ==========

The ends at which ``scan_en`` is timed are listed in section 8.4.

All inputs, the clocks included, are driven by a ``BUFx4_ASAP7_75t_L``,
which stands for a neighbouring block's output buffer. Each output carries
8 fF, about 45 µm of wire at 0.17 fF/µm and one input pin.

12.5 Hold margins
-----------------

Hold is repaired at FF, where every class of end has its least slack. The
least hold slack at SS was +28.4 ps at sign-off in run 022. The hold
uncertainty of 8 ps is the specification's, and each repair keeps a margin
above it. Sign-off times each corner in a session of its own, and a session
that holds both corners links the cells to the first and passes by the FF
XOR2 and XNOR2 timing groups that the SS files lack. Every session of the
layout flow therefore holds one corner, with sign-off's Liberty set, and the
stages repair hold as listed below.

=============================== ====== ===================== ==================================
Stage                           Corner Modes                 Hold repaired to
=============================== ====== ===================== ==================================
Clock tree                      SS     func                  10 ps on the placement estimate
Hold, after the tree            FF     func, then shift      Margin of each class on the
                                                             placement estimate
Global route                    SS     func                  10 ps on the global routes
ECO after routing, first        FF     func, shift, capture  11 ps on the extracted layout,
session                                                      ends under it only
ECO after routing, second       SS     func, shift, capture  Setup only
session
=============================== ====== ===================== ==================================

At SS the ends under the margin are mostly trace port registers, which take
their data straight from the pins. The margin of each class covers how far
the placement estimate reads better than the extracted layout. That
difference was measured on layout r2 of run 022, which had the margins of
release 1.0, end by end at the ends that the hold stage had left within 30
ps. The ECO stage pads every end that extraction puts under 11 ps, so a
margin need not cover the worst difference of its class. Each margin is the
99th percentile of the difference plus a reserve of about 4 ps, the spread
between two estimators of the same wires, rounded up. The chain heads are
only 16 ends and take their worst difference over the layouts of run 022,
11.2 ps, plus the reserve.

=========================== ====== ========== ========== ======== ========
Class of end                Ends   Difference Difference Margin   Margin,
                                   p99 (ps)   worst (ps) (ps)     release
                                                                  1.0 (ps)
=========================== ====== ========== ========== ======== ========
SI from another flop        8,976  2.1        5.6        10       12
D from a flop               453    3.3        5.4        10       12
D from an input port        281    5.5        13.0       10       12
Macro inputs                268    6.2        9.7        11       15
Chain heads from scan_in    16                11.2       15       20
First synchronizer stages   22     0.8        0.8        10       10
=========================== ====== ========== ========== ======== ========

SI is timed in func mode as well as in shift, because the SI hold check of
the scan flop in the kit's Liberty has an arc without a condition on SE.
The SI and D ends of one flop share its clock pin, so the flops take the
largest of their margins, 10 ps, as HOLD_SLACK_MARGIN. Macro inputs and
chain heads take the rest of their margin as added hold uncertainty on
their clock pins, in the flow's own constraints only. Outputs and clock gate
enables had more than 17 ps of slack and need no margin. The worst
difference, 13.0 ps at ``u_trace_in.port_valid[0]``, is on a path from an
input port, whose budget counts from the mean clock arrival at its
reference register and so moves with the extracted tree.

The macros' clock gates are fed two levels above the register leaves
(section 8.6), so each macro is clocked a little ahead of the registers
that drive its inputs. Fed like the leaf buffers, as in layout r4 of run
022, the gated macros were clocked up to 40 ps after the registers and
their inputs took 2,038 hold buffers, against 549 in layout r6.

The hold buffers of layout r6 of run 022 are compared with those of the
release layout (run 016) below, by stage and by class of end. Each buffer's
class is that of the end with the least hold slack at FF in its fanout, in
shift mode, where the chain heads are timed.

=============================== ========= ========
Hold buffers                    Run 016   Run 022
=============================== ========= ========
Clock tree stage                2,577     254
Hold stage, func mode           none      1,115
Hold stage, shift mode          none      98
Global route stage              518       0
ECO stage                       0         27
D of a flop                     859       834
SI of a flop                    156       62
Macro inputs                    2,025     549
Chain heads                     42        34
Other ends                      13        15
Total                           3,095     1,494
Share of the placed cells       6.4%      3.2%
=============================== ========= ========

Run 016 repaired hold at both corners in one session at the clock tree
stage (2,435 buffers in func mode and 142 in shift mode) and again at FF
after global routing. The other ends are outputs and first synchronizer
stages. At sign-off the least hold slack at FF in run 022 was +9.9 ps in
each of the three modes, against +11.7, +7.9 and +8.1 ps in func, shift and
capture modes in run 016.

13 Functional ECO of Release 1.1
================================

Release 1.1 adds the loss flags of section 6.7 and ID revision 2 to the
release 1.0 layout as an ECO, so that the rest of the layout stays as it
was signed off. The RTL of release 1.0 and its scripts are left as they
are, and ``make gds`` still rebuilds the release 1.0 database exactly. The
change and its testbench are patches in ``eco/`` that make applies to a
copy of the RTL, the testbench and the model.

13.1 Steps
----------

The ECO runs as the stages below (``mk/eco1.mk`` of the release 1.1
commit, 5d1dd2d), each redone when the content of its inputs changes. Later
checkouts no longer hold these stages, and ``make release RELEASE=1.1`` runs
them in that commit.

=========== ==================================================================
Stage       Work
=========== ==================================================================
source      Copy of the RTL, testbench and model, with every patch in
            ``eco/`` applied, and a design description that names the copy
synth       Synthesis of the copy with the release's script and settings
patch       The registers whose next state changed, and the cells that make
            the routed netlist compute it (``flow/eco_patch.py``)
apply       The patch on a copy of the routed release database: new cells,
            sweep of dead gates, placement of the new cells alone, scan,
            incremental routing and fill (``flow/eco_apply.tcl``)
timing      Hold repair at FF and setup repair at SS in every mode on the
            extracted layout, one corner a session (``flow/eco_timing.tcl``)
gds         The flow's final report, netlist, parasitics and GDS
=========== ==================================================================

The patch is found by simulating the routed release netlist and the new
netlist on the same random values of their common leaves (input ports and
the outputs of registers and macros). Sixteen sets of 4,096 values are
used, and each set gives each word of the design a share of ones between
1/64 and 63/64, so that decoders of wide words are reached. scan_en is held
at 0, as the equivalence check holds it, and scan_mode is left free. A
register, macro input or output port whose next value differs is a changed
sink. Its cone is copied from the new netlist and cut at the nets of the
routed netlist that carry the same values. A net that is nearly constant in
every set is never a cut, and every cut is proved by SAT on the two cones
before it is used; a cut that fails is dropped and the copy goes further
down the cone.

In the layout, every release cell is locked while the new cells are
legalized, and each new cell gets two sites of padding on each side, so
that the router does not have to move the neighbours' wires to reach its
pins. A new register joins the scan chain just ahead of the nearest scan
flop on its clock, or ahead of a new register already joined, and takes
that flop's clock leaf and scan enable. The chain lengths are traced again
from the scan ports. Only nets whose pins changed are routed again, and
each filler that no new cell covers goes back under its own name.

13.2 What the flow's ECO stage shares
-------------------------------------

The timing stage of the ECO repeats the flow's own ECO stage after routing
(``flow/eco.tcl``, section 12.5), with the differences below. Both use the
same extraction script, the per-mode constraints written in a session of
each mode alone (``flow/write_mode_sdc.tcl``), a scene for each mode, a
hold margin of 5 ps at FF that pads only the ends that miss it, setup
repair of failing ends at SS, legalization with every unchanged cell
locked, and the route settings of the flow.

======================== ================================ ==============================
Item                     Flow's ECO stage, release 1.0    Release 1.1 timing stage, and
                                                          the flow's ECO stage from
                                                          release 2.0
======================== ================================ ==============================
Corners in a session     SS and FF together               One; hold at FF first, then
                                                          setup at SS
Liberty                  Flow's corner lists              Sign-off's set
                                                          (``flow/signoff_libraries.mk``)
FF XOR2 and XNOR2 arcs   Passed by at link (the SS file   Timed; the stage fails if a
                         lacks them)                      group is passed by
Fill                     Removed and placed again         Put back under its own names
                                                          (release 1.1); removed and
                                                          placed again (release 2.0)
======================== ================================ ==============================

From release 2.0 the flow's ECO stage also repairs one corner a session,
with its own hold margin of 11 ps (section 12.5).

14 Power
========

Sign-off measures the block's power at TT on the workload run of the
testbench, with 2 mW added for each macro, and the release goal is a
power_mw of at most **79.5 mW**. Release 1.1 reads 86.41 mW (run 019). The
breakdown and the estimates below come from ``make power-breakdown`` on the
release 1.1 layout with sign-off's activity, parasitics and macro views
(run 021). Every row named below is a row of the tables that it writes.

14.1 Breakdown
--------------

The power of release 1.1 is split below into its main parts, in mW at TT.
The parts add up to sign-off's figure.

============================== ============================================ ====== =====
Part                           Rows of the breakdown                        Power  Share
============================== ============================================ ====== =====
Macros, Liberty                the three macro rows                         44.81  51.9%
Macro allowance                macro allowance                              18.00  20.8%
Flops' clock pins              flop clock pins                              9.42   10.9%
Clock tree, gates and OCCs     clock tree buffers, clock gates, OCC and     4.92   5.7%
                               clock muxes
Flops' data                    registers                                    3.02   3.5%
Logic                          logic gates, repair buffers, port buffers,   5.45   6.3%
                               tie cells
Hold buffers                   hold buffers                                 0.79   0.9%
Total                                                                       86.41
============================== ============================================ ====== =====

The macros' views charge 1.345 pJ on each edge of each clock pin, whatever
the enables, and every macro clock runs in every cycle. The flops spend
three times as much on their clock pins as on their data, and with the tree
the clock takes 14.3 mW of the 23.6 mW outside the macros. Leakage is
1.20 mW, of which 1.16 mW is the macros'.

14.2 Savings
------------

The savings below were judged against the breakdown. Each estimate is for
the workload of sign-off, in which no capture runs for 48% of the time.

================================================ ======== ===========================
Saving                                           Estimate Status
                                                 (mW)
================================================ ======== ===========================
Macro clock pins gated by their ports' enables   34.2     planned (section 8.5)
Ten gates on wide registers that seldom load     1.6      planned (section 8.5)
Fewer hold buffers from the repair of section    0.3      planned (section 12.5)
12.5
Trace path clock stopped while no capture runs   4.7      held in reserve
Hold buffers, by their margins and chain order   0.5 or   not planned
                                                 less
Drive strengths, flavours and power recovery     0.6 or   not planned
                                                 less
================================================ ======== ===========================

The planned savings bring the block to about 50.3 mW, and the macro gates
alone to about 52.2 mW, well under the goal. The saving in reserve would
take it to about 46 mW. Layout r6 of run 022 carries the 27 gates of
section 8.5 and the hold repair of section 12.5. The breakdown script,
given the activity, parasitics and macro views of that layout's IR check,
read 49.54 mW on it. Its macros took 10.61 mW and its flops' clock pins
7.78 mW, as estimated, and its clock tree 0.76 mW less than in release
1.1, which the estimates leave out.

14.3 Macro clocks
-----------------

The estimate for the macro gates gives each macro clock pin its clock's
rate times the duty of its port's enable, and computes the macro's power
again. The rows of the table "macro clocks gated by enable" are given
below for one macro of each kind. The four capture rings read alike, and so
do the four FIFO macros.

============================ =============== =============== ===== ===== ======
Macro                        Enables         Enable duty     Now   Gated Saving
============================ =============== =============== ===== ===== ======
Capture ring (each of 4)     wen_in, ren_in  0.0274, 0.0081  5.509 0.225 5.284
Index table                  ce_in           0.0053          2.819 0.144 2.676
Spill FIFO macro (each of 4) wen_in, ren_in  0.4927, 0.4279  4.990 2.395 2.596
All nine                                                     44.81 10.62 34.20
============================ =============== =============== ===== ===== ======

The 17 gates add about 0.04 mW, at the 2.1 µW a gate of the row clock
gates (48 gates, 0.101 mW). A gate in front of a macro's own clock buffer
also stops that buffer, which the estimate leaves out (17 buffers,
0.35 mW in the clock tree buffers). The FIFO's share rests on the
workload's idle time, since its macros are written in every cycle of a
capture. The allowance of 2 mW a macro stays as it is. The macro inputs
carry 1,705 of the hold buffers and share 354 more with logic (0.55 mW
together). These grow if the gates make the macro clocks later, as layout
r4 of run 022 showed (section 12.5).

14.4 Register groups
--------------------

Only the 48 dictionary entry gates gate registers in release 1.1. The
largest groups that load through an enable mux and hold their value for
long stretches are listed below from the table of register groups, with
their output toggles per clock cycle. The clock pin power of each group
is given in mW.

======================================================== ===== ===== ======= ==========
Registers                                                Flops Clock Toggles Clock pins
                                                               (GHz)
======================================================== ===== ===== ======= ==========
``u_capture_ring_N.valid_bits``, N 0 to 3                512   1.0   0.0001  0.596
``u_axi_writer.spare_q``                                 256   0.8   0.0000  0.248
``u_reg_ring.trc_answer_data``                           64    1.0   0.0004  0.076
``u_reg_ring.u_trc_handshake.target_response_data_q``    64    1.0   0.0004  0.076
``u_reg_ring.noc_answer_data``                           64    0.8   0.0000  0.062
``u_reg_ring.u_noc_handshake.target_response_data_q``    64    0.8   0.0000  0.062
``u_trace_in.trigger_time_q``                            48    1.0   0.0000  0.058
``u_trace_in.stop_time``                                 48    1.0   0.0000  0.057
``u_trace_in.history_time``                              48    1.0   0.0004  0.057
``u_reg_ring.trc_payload_q``                             37    1.0   0.0002  0.044
``u_reg_ring.capture_config_q``                          34    1.0   0.0000  0.041
======================================================== ===== ===== ======= ==========

The registers behind the ten gates of section 8.5 are 1,513 flops with
1.70 mW on their clock pins. Their enables are high only at rare events,
so the gates save about 1.6 mW after their own power. The other groups
with an enable mux and under 0.01 toggles a cycle hold 0.63 mW more, spread
over many small groups. The wide pipeline registers of the packer and the
trace input have no enable, and their bits change in 7% to 36% of the cycles
of this workload (``u_packer.rotated_p4``, 584 flops, 0.688 mW, 0.114
toggles), so a gate saves on them only while no capture runs.

14.5 Trace path while no capture runs
-------------------------------------

While the engine is IDLE, the registers of the trace input, the encoders,
the packer, the decimator and the segment unit hold their values but are
clocked. Their clock pins take 6.74 mW in the unit table (u_packer 3.575,
the four encoders 1.740, u_trace_in 1.297, u_segment 0.115, u_decimator
0.010). The FIFO macros are written in 49.3% of the workload and the
capture rings in 2.7%, so no capture runs in about 48% of it. A gate at the
root of each of these units' trees, open from arm to the last fill word,
would save about 3.2 mW at the clock pins, and about 1.5 mW more in the
tree below the gates if that part of the tree draws in proportion to its
sinks' clock pins (72% of the 4.43 mW of the tree without the macro
buffers). The timestamp counter must stay on the plain tree. The saving
rests on the idle share of the workload, and it adds a gate level to the
trc tree, whose insertion delay in release 1.1 was 234.9 ps against the
350 ps limit. It is not needed for the goal and is held in reserve.

14.6 Hold buffers
-----------------

The 3,095 hold buffers of release 1.1 take 0.79 mW. By the pin at the end
of each chain, through the buffers and inverters that follow, 1,705 end at
macro inputs (0.451 mW), 354 at macro inputs and logic (0.103 mW), 820 at
the D pins of flops (0.230 mW) and 198 at SI pins (0.008 mW), and 18 at
other logic and output pins. The repair of section 12.5 leaves 1,494 hold
buffers in layout r6 of run 022, which take 0.49 mW there, so it saves
0.30 mW. The SI ends draw so little that the chain order is no lever for
power. A cut in the margins of section 12.5 would remove part of the rest,
but all of them together come to 0.49 mW, against the risk of a hold miss
at sign-off. The margins are left as they are.

14.7 Drive strengths, flavours and power recovery
-------------------------------------------------

The standard cells leak 0.04 mW at TT, so a move to higher threshold
flavours saves nothing that sign-off measures. The flow's power recovery
(RECOVER_POWER) downsizes cells with setup slack and changes their flavour
after global routing. The rows it can change (logic gates, repair, port and
hold buffers) take 6.24 mW, and a tenth of that, 0.6 mW, is the most that
it is expected to give. It is not planned, and can be tried on a new layout
if the goal is ever missed. The clock tree buffers (4.78 mW, 3.05 mW of it
switching power of the clock nets) are sized for the insertion delay of
section 8.6 and stay as they are.

15 Spare Cells
==============

The layout carries 480 spare cells in 32 groups, so that a later change of
logic can be made in the metal layers alone while every base layer stays as
it was signed off. A group can build a small next-state change, such as one
new register with its set, clear and hold terms, or a few gates in front of
existing registers. The spares are added after global placement, once the
scan chains are stitched. They are fixed in place and kept from repair, with
every input tied and every output open.

15.1 Mix of a group
-------------------

Each group contains the cells below. Every input is held at its
non-controlling value, so that an ECO rewires only the inputs that it uses.
A NAND2 with one input taken is an inverter, and an AOI21 whose B stays tied
is a NAND2. The two tie cells of a group hold every input of that group.

===== ======================= ===== ======================== =======================
Kind  Cell                    Count Inputs held at           Use
===== ======================= ===== ======================== =======================
nand2 ``NAND2x1_ASAP7_75t_R`` 2     A, B at 1                Enable and set terms
nor2  ``NOR2x1_ASAP7_75t_R``  2     A, B at 0                Clear terms
inv   ``INVx1_ASAP7_75t_R``   2     A at 0                   Polarity, mux select
buf   ``BUFx2_ASAP7_75t_R``   1     A at 0                   Long wire, hold delay
xor2  ``XOR2x1_ASAP7_75t_R``  1     A, B at 0                Compare, toggle
aoi21 ``AOI21x1_ASAP7_75t_R`` 1     A1, A2 at 1, B at 0      Next state with hold
oai21 ``OAI21x1_ASAP7_75t_R`` 1     A1, A2 at 0, B at 1      Next state with hold
ao22  ``AO22x1_ASAP7_75t_R``  1     A1, A2 at 1, B1, B2 at 0 Two-way mux
sdfh  ``SDFHx1_ASAP7_75t_R``  2     CLK, D, SE, SI at 0      New register
tielo ``TIELOx1_ASAP7_75t_R`` 1                              Constant 0 of the group
tiehi ``TIEHIx1_ASAP7_75t_R`` 1                              Constant 1 of the group
===== ======================= ===== ======================== =======================

The kit's library has no MUX2 cell, so the AO22 with the group's second
inverter on its select serves as a two-way mux. A sticky flag like those of
section 6.7 takes one flop, an OAI21 and an inverter for its next state, a
NAND2 or NOR2 for its set condition and the AO22 to bring it onto a read
path, so one group builds one such flag with cells to spare.

15.2 Flavour and size
---------------------

Every spare is an RVT cell, for three reasons.

1. RVT is the base of the logic, 97% of the function cells after placement,
   so a patch synthesized from changed RTL maps onto the same cells and
   delays that synthesis timed.
2. A metal-only change cannot change a cell's threshold implant, so the
   flavour is chosen once. Hold is the repair that this block needs most
   (3,095 hold buffers in run 016, against 148.9 ps of setup slack at SS),
   and a slower cell pads a hold path with fewer cells.
3. The leakage of idle spares is small in either flavour. In the kit's TT
   tables NAND2x1 leaks 46 pW in RVT and 426 pW in LVT on average over its
   input states, and the 480 RVT spares leak about 0.03 µW together.

The gates are x1, the smallest drive that the flow's cell list allows and
the size of most of the design's logic, and the buffer is BUFx2, the
smallest allowed buffer. The flops are SDFHx1, like every register after the
scan swap, so a register added by an ECO has the clock-to-QN and setup of
section 12.3.

15.3 Count and spread
---------------------

The count is about 1% of the placed cells. Release 1.1 placed 48,034 cells,
which gives 480 spares, or 32 groups of 15 cells.

The groups are spread in proportion to the logic. After global placement the
core is cut in turn across its longer side into 32 parts of equal cell area,
and each group is placed in the two free rows nearest to the cell that lies
closest to its part's centroid. Dense logic therefore gets its groups closer
together, and a part that lies beside a macro keeps its group on the side of
the logic. The figures below were measured on the placed database of the
first layout with spare cells, a trial build of these scripts with the
release 1.1 RTL, except the cells of each part, which are those of release
2.0 (run 024).

======================================================== ===================
Figure                                                   Value
======================================================== ===================
Cells of each part at global placement                   1,074 to 1,945
Function cell to the centre of its nearest group, median 10.1 µm
Function cell to the centre of its nearest group, 95%    17.5 µm
Function cell to the centre of its nearest group, worst  28.8 µm
Area of the spares                                       59.7 µm², 0.35% of
                                                         the core
Utilization after placement                              63.1% (62.7% in
                                                         run 016)
======================================================== ===================

Distances are Manhattan, between cell centres. A wire of 17.5 µm adds
about 3 fF at 0.17 fF/µm, the load of three NAND2x1 inputs. Each group takes
its region's name from the unit around it (section 15.5), and the groups of
release 2.0 (run 024) fall into the units below. Each of the packer, the
encoders, the register ring and the AXI writer holds groups of its own.

================================= ======
Region                            Groups
================================= ======
Encoders 0 to 3                   13
Packer                            10
Register ring                     3
Capture ring 3                    2
Segment                           1
Trace input                       1
AXI writer                        1
Spill FIFO                        1
Total                             32
================================= ======

15.4 Spare flops and the clock trees
------------------------------------

The clock pins of the spare flops are tied low, like their D, SE and SI
pins. A tied flop adds no sink, load or clock power to any tree, and the tree
builder never meets it, which matters because an untouchable flop on a clock
net stops the tree builder. The alternative, each spare flop on the nearest
leaf net of its region's domain, was counted on the same layout and is
compared below.

=============================== ================= ===============================
Item                            Tied (chosen)     On the nearest leaf
=============================== ================= ===============================
Sinks added                     0                 64, 0.5% of the 11,990
Pin capacitance added           0                 30.5 fF, 0.48 fF a flop
Wire added                      0                 about 0.8 fF a flop (4.5 µm
                                                  on average to the leaf driver)
Clock power at 1 GHz, TT        0                 about 0.11 mW (1.7 fJ a flop
                                                  and cycle)
Skew                            unchanged         about 0.5 ps at each leaf that
                                                  takes a flop
=============================== ================= ===============================

The clock energy is the internal energy of SDFHx1's clock pin in the TT
tables (1.09 fJ a cycle on average) with the pin and wire charged at 0.70 V.
A leaf of that layout drives 31 sinks on average, and its BUFx12 SLVT driver
slows by 0.39 ps/fF at SS, so each flop hung on a leaf makes that leaf about
0.5 ps later. The 0.11 mW would spend a tenth of a percent of the power of
run 019, for flops that hold nothing. An ECO that takes a spare flop moves
its clock pin from the tie to the nearest leaf net that carries the clock of
the register it builds, and adds that 0.5 ps to one leaf. Nearest by
distance alone is not enough, because the leaves beside a group can belong
to a gated branch of the same domain (a register group's clock gate, block
specification section 14.4). A register that the RTL clocks in every cycle
takes a leaf with no clock gate between it and the root, and a gated one
takes a leaf behind its own gate.

15.5 Names
----------

Each spare is named ``spare_REGION_GROUP_KIND_N``, so that an ECO script
finds the spares of a region and kind by pattern
(``spare_packer_*_aoi21_*``).

- REGION is the unit that owns most of the 40 nearest cells that carry a
  unit's name, written without ``u_`` and underscores, for example
  ``packer``, ``encoder0`` to ``encoder3``, ``capturering0`` to
  ``capturering3``, ``tracein``, ``regring``, ``axiwriter`` or
  ``spillfifo``.
- GROUP is the group's number, two digits, counted from west to east.
- KIND is the kind of section 15.1, and N counts from 1 within the group.

The tie nets of a group are ``spare_REGION_GROUP_low`` and
``spare_REGION_GROUP_high``.

15.6 Scan and use
-----------------

The spares are added after the scan chains are stitched, and the SE and SI
pins of the spare flops are tied low, so no chain takes a spare flop. The
floorplan check of the placed layout counts the scan flops on the chains
without the spares, and fails on a spare flop whose SI is not held by a tie
cell of its own group. That check runs before any ECO. A spare that an ECO
uses is a function cell from then on, on a chain if it is a flop.

The spares and their tie nets are untouchable in the database. An ECO that
uses a spare clears that mark on the spare and on its group's tie net,
takes the inputs that it needs off the tie net, connects them and the output,
and routes only the nets that changed. A used spare keeps its name and its
place. The cell mix report counts spare cells apart from the function's
cells and counts a spare with a connected output as in use. It fails on a
spare that is not fixed, or on an unused spare with an input that is not
held by a tie cell of its group.

The spares need no entry in the sign-off configuration. On the first layout
with spare cells, the early run on the placed design and the structure,
equivalence, crossing, clock, electrical, placement, routing, DRC and LVS
checks of sign-off all passed with them in, as did the equivalence check of
the placed netlist against the RTL. On release 2.0 the whole sign-off run
and every own check passed with them in (run 024).

16 Metal-only ECO of Release 2.1
================================

Release 2.1 adds the Trigger pin seen flag of section 6.7 and ID revision 3
to the release 2.0 layout with spare cells alone, so that every base layer
stays as release 2.0 was signed off. ``rtl/`` and ``tb/`` hold the release
2.1 function, and release 2.0 is rebuilt from its own commit by ``make
release RELEASE=2.0``, which compares its final DEF and GDS with the
checksums of the run records. The frozen design's RTL and scripts therefore
stay as they are in that commit, and ``make gds`` of a later checkout builds
a layout of the later RTL, which is no release.

16.1 Stages
-----------

The ECO runs as the stages below (``mk/eco2_patch.mk`` and ``mk/eco2.mk``
of the release 2.1 commit, d4db252), each redone when the content of its
inputs changes. The first needs the release 2.0 build, which make does once
and stamps. Later checkouts no longer hold these stages, and ``make release
RELEASE=2.1`` runs them in that commit.

=========== ==================================================================
Stage       Work
=========== ==================================================================
synth       Synthesis of the release 2.1 RTL with the release's script
points      Equivalence check of the release 2.0 netlist against the new one,
            registers paired by name, scan_en and scan_mode at 0
patch       Spare cells chosen for each differing point and joined to nets of
            the layout, written as a list of pin moves (``patch.json``)
proof       The patch applied to a copy of the release 2.0 netlist and
            proved equal to the new netlist
route       Every pin move made in a session read from the release DEF, the
            touched nets routed beside every other net held as fixed metal,
            and their wiring spliced into the release DEF
database    Database and netlist written from the new DEF, rule, antenna and
            open checks around the touched nets, and the scan chains traced
gds         The flow's GDS merge of the new DEF, with the via count of each
            layer against release 2.0
extract     Parasitics of the new layout
timing      Setup and hold of every mode at SS and FF, one corner a session
=========== ==================================================================

16.2 Differing points
---------------------

The points check lists the registers of the new netlist that have no
partner in the layout and the registers whose next state differs. A second
check cuts the registers without partner to inputs on both sides, so that
what reads them is compared in full. Each point must be one that the change
explains, and an undecided point stops the stage. The change gives the
three points below.

======================================= =========== ==========================
Register                                Point       Cause
======================================= =========== ==========================
``u_trace_in.trigger_pin_seen``         no partner  The new flag
``u_reg_ring.trc_answer_data[36]``      next state  STATUS bit 36 on the read
                                                    path
``u_reg_ring.access_data_q[0]``         next state  ID bit 0, revision 3
======================================= =========== ==========================

16.3 Patch
----------

Each point is built from the spares of section 15 that lie nearest to the
nets that it joins, by kind and then by distance between cell centres. The
nets that a term needs are taken from the layout where it already computes
them: the flag's hold term is the one that the layout shares between the two
loss flags, with the clear and the reset in it, and the new read terms are
the STATUS select of bit 35 and the ID decode of bit 1. Each choice of net is
proved by SAT on the two cones before it is used. The flag is held inverted
in its spare flop, because SDFHx1 has only QN, so QN is the flag itself. The
cells that release 2.1 uses are listed in the integration notes, section 12.

The flop's clock pin leaves its tie for the nearest leaf of the clk_trc tree
whose path to the root holds no clock gate, because the flag samples in
every cycle (section 15.4). The flop joins a scan chain of its domain by
metal: its SI takes the net of the link that it cuts, its QN drives the SI
of the next flop and its SE takes that flop's scan enable. The link is the
nearest one on a chain shorter than the longest, so the longest chain and
the shift length of a pattern stay at 781.

16.4 Layers
-----------

The change is meant to touch only the metal and via layers M2 to M7 and V1
to V6. New wires use M2 to M5 and V1 to V4, which the router is given as its
layers for the patch. The old wiring of each net that gains or loses a pin
is routed again, and where that wiring ran on M6 or M7 those layers lose it.
Every other layer must be equal to release 2.0: the base layers (wells,
fins, gates, diffusion, implants, the local interconnect, V0 and M1, whose
shapes lie in the cells and the rails) and M8, M9, V7, V8 and the pads.
``scripts/gds_layers.py`` compares the two GDS files layer by layer and
fails on a base layer or a layer outside that list that differs.

16.5 Timing
-----------

The patch's paths are timed in every mode at SS and FF after extraction.
Their repair may use only spare cells, a spare BUFx2 as a hold delay for
instance. A path that no spare can mend stays a listed miss, and no base
layer changes for it. The flop adds one sink to a leaf of 56 sinks, which
adds about 0.5 ps to that leaf (section 15.4).

17 The 1.1 GHz Speed Grade
==========================

Release 3.0 is one layout of the release 2.1 function that is signed off at
two grades, so that one mask set serves both and parts are binned at test.
The faster grade runs both fast clocks 10% faster, and every other target
of the requirements stands at both grades. The layout is built at the
faster grade's constraints.

17.1 Clocks
-----------

The periods of each grade are given below in ns. Uncertainties and port
budgets keep their absolute values at both grades. The constraints take
the grade from the variable ``GRADE`` (1000 or 1100), which the layout
flow and each sign-off configuration set, so there is one set of
constraint files for the three modes.

=========== ============ ============ ===================================
Clock       1.0 GHz      1.1 GHz      Sign-off configuration
=========== ============ ============ ===================================
clk_trc     1.000        0.909        ``scafell_tce`` and
clk_noc     1.250        1.136        ``scafell_tce_1100``
clk_ring    10.0         10.0
scan_clk    10.0         10.0
=========== ============ ============ ===================================

The ratio of the two fast clocks stays 1.25, and the grade's periods are
rounded down. At the faster grade the AXI port carries 28.16 GB/s, and the
workload's compressed stream must reach 25.3 GB/s of it, as the testbench's
workload run measures it (verification plan).

The bounds of section 10.2 follow the grade too. Each crossing between
clk_trc and clk_noc or the ring, each reset pin and each path from scan_clk
is bounded by one period of the faster clock of its pair at the grade
(909 ps on clk_trc and 1136 ps on clk_noc at 1.1 GHz), and the scan outputs
outside shift by 4.5 ns plus one clk_trc period. The one layout therefore
meets the tighter bounds, and the Gray pointer rule of section 10.2 holds
at both grades.

17.2 Timing budget at SS
------------------------

The budget of section 12.3 is given again below at both grades, in ps, with
the same flop figures. The data path derate is 5% of the logic and the
clock-to-QN together, as in section 12.3.

=================================================== ====== ====== ====== ======
Item                                                trc    trc    noc    noc
                                                    1.0    1.1    1.0    1.1
=================================================== ====== ====== ====== ======
Period                                              1000   909    1250   1136
Setup uncertainty                                   30     30     38     38
Clock-to-QN of SDFHx1                               85     85     85     85
Setup of D                                          25     25     25     25
5% late derate on the data path                     44     40     56     50
5% derate on about 150 ps of unshared clock path    15     15     15     15
Logic and wire left                                 800    714    1031   923
=================================================== ====== ====== ====== ======

The stages of section 12.3 are set against the new budget below. The
estimates are those of the design review, and the measured column is the
worst slack of the stage on the release 2.0 final database timed at SS at
the faster grade's periods (run 029, func mode, the flow's extraction). The
timing there reads the project's constraints, which carry sign-off's 5%
early and late derates on cells and nets and 10% on the macros, with
propagated clocks.

================================================== ========= ======== ==============
Stage                                              Estimate  Budget   Measured slack
                                                   (ps)      (ps)     at 1.1 GHz (ps)
================================================== ========= ======== ==============
E1 delta subtract, dictionary match and update     630       714      -26.3
P1 group length and write offset loop              750       714      +0.5
P3 rotation of the group                           750       714      +65.9
Synchronized reset to about 8,000 trc flops        300       714      +82.6
================================================== ========= ======== ==============

The P1 and P3 estimates assumed an unsized netlist and are 30 to 100 ps
above what the layout reached, so the measured slack decides. The AXI ready
inputs leave 1136 - 500 - 38 - 25 - 17 ps, or 529.5 ps after the 5% derate,
for their buffer, the fanout to about 600 enables and the select, against
the 250 ps estimate of section 12.3. The macros' read data keeps about
600 ps for the wire after the 240 ps clock-to-data delay.

17.3 Ends that fail on the release 2.0 layout
---------------------------------------------

The release 2.0 final database was timed at SS at 909 and 1136 ps in func
and capture modes with ``scripts/setup_classes.tcl``, which sorts every end
under a slack bound by the class of its path (run 029). 22 ends fail, all of
them in the encoders' E1 stage, and the two modes give the same ends. The
classes of the issue and the others found are listed below with their worst
slack, and the fix of each.

================= ====== ========= ======================================= =========================
Class             Ends   Worst     Worst path                              Fix
                  < 0    (ps)
================= ====== ========= ======================================= =========================
E1 delta subtract 9      -26.3     ``u_encoder_0.base[0]`` to              Synthesis at 909 ps,
                                   ``u_encoder_0.delta_e2[54]``            setup repair with margin
E1 dictionary     13     -21.5     ``u_trace_in.sample_data_q[91]`` to     Synthesis at 909 ps,
match, update                      ``u_encoder_1.pointer[1]``              setup repair with margin
P1 group length,  0      +0.5      ``u_encoder_0.code_length[2]`` to       Setup repair with margin
write offset                       ``u_packer.append_position[10]``
P5 write position 0      +9.1      ``u_packer.write_position[2]`` to       Setup repair with margin
loop                               ``u_packer.backlog_high``
E2 code select    0      +15.9     ``u_encoder_1.delta_e2[31]`` to         None needed
                                   ``u_encoder_1.payload_e3[0]``
Timestamps        0      +39.0     ``u_capture_ring_0.fill_q[2]`` to       None needed
                                   ``u_trace_in.history_time[14]``
P3 rotation       0      +65.9     ``u_packer.offset_p3[1]`` to            None needed
                                   ``u_packer.rotated_p4[250]``
P2 compaction     0      +77.1     ``u_packer.length01_p2[0]`` to          None needed
                                   ``u_packer.group_p3[131]``
Reset tree        0      +82.6     ``u_reset_sync_trc.reset_q`` to         None needed
                                   ``u_spill_fifo.empty_q``
P4 merge          0      +97.7     ``u_packer.offset_p4[9]`` to            None needed
                                   ``u_packer.window[3][54]``
AXI ready fanout  0      +185.0    ``axi_wready`` to                       None needed
                                   ``u_axi_writer.wdata_q[176]``
Macro read paths  0      +615.2    capture ring 3 ``rdata_out[60]`` to     None needed
                                   ``u_capture_ring_3.data_present[60]``
Other             0      +9.4      ``u_encoder_0.code_length[2]`` to       Setup repair with margin
                                   ``u_segment.append_page[5]`` (the P1
                                   sum's segment end)
================= ====== ========= ======================================= =========================

Both failing classes end in E1. The dictionary paths start in the T2
sample register and the worst delta paths in the encoder's base register,
and their reports show the causes. The E1 subtract was mapped at 1000 ps as a chain of FAx1
and AO32 cells in RVT (about 600 ps from ``base`` to ``delta_e2``), and the
dictionary compare starts from an SDFHx1 whose QN drives seven loads with
112 ps of slew, 234 ps before the first XNOR2. In both reports the capture
clock arrives 30 ps before the launch clock. In release 2.0 no stage after
the tree repaired setup, because at 1000 ps no end was under the zero
margin (run 022), so these paths kept the cells of synthesis. The path from
``write_position`` to ``backlog_high``, which section 12.3 counts as the P1
loop, is the write position loop of P5.

The fixes go to those causes, and none changes the RTL. Synthesis at the
grade's constraints maps both E1 stages for 909 ps. The setup repair at SS
after the tree and after global routing is given a margin of 50 ps, so that
it sizes the drivers and swaps the flavours of every path under 50 ps at
the grade instead of leaving the cells of synthesis. The estimate was +50 ps
at the final layout for both E1 classes, from the +116.1 ps (delta) and
+125.5 ps (dictionary) that the first placement at the grade gave with ideal
clocks (run 030), less about 60 ps of tree skew and routing. The dictionary
loop and the write offset loop stay one-cycle loops, and no multicycle or
false path is added.

The outcome is given below, as sign-off's worst setup slack at SS at the
faster grade. Synthesis at the grade alone closed every class (run 030),
but left the slack to where placement happened to put the E1 cells: with
the clock slots alone it fell to +32.9 ps (run 031). The repair margin
keeps it at about +130 ps for 0.08 mW.

=============================================== ============ =========
Layout                                          Setup, SS    Run
=============================================== ============ =========
Release 2.0, timed at the grade (flow SPEF)     -26.3 ps     029
Synthesis at 909 ps, no margin, no slots        +79.2 ps     030
As above, with clock slots                      +32.9 ps     031
Clock slots and a 50 ps repair margin (3.0)     +127.8 ps    032
=============================================== ============ =========

17.4 Port budgets
-----------------

The time left inside the block at the faster grade is given below, worked as
in section 12.4. The ring and scan ports keep their figures.

=============================== ======== ============= ============ ============ ============
Ports                           Clock    Input max     Output max   Left at 1.0  Left at 1.1
                                         (ns)          (ns)         (ns)         (ns)
=============================== ======== ============= ============ ============ ============
trc_*                           clk_trc  0.450                      0.455        0.369
axi_* inputs                    clk_noc  0.500                      0.638        0.529
axi_* outputs                   clk_noc                0.560        0.520        0.411
=============================== ======== ============= ============ ============ ============

17.5 Flow
---------

The flow of release 2.0 is kept with the changes below. Every session holds
one corner and reads the Liberty set that sign-off times that corner with.

- Synthesis and every layout stage read the constraints with ``GRADE`` at
  1100.
- The repair after the tree and after global routing runs at SS with a
  setup margin of 50 ps (``SETUP_SLACK_MARGIN``), in the one-corner SS
  sessions of those stages. Hold at FF keeps its own stage and margins
  (section 12.5).
- Each macro clock gate is placed in a clock slot of its own pin channel,
  which a hard blockage keeps free through placement (section 17.6).
- The scan chain reorder after the tree follows a chain through a buffer
  that the placement's repair put on a flop's output.

17.6 Floorplan
--------------

The die, the core, the pin sides, the macros' places and orientation, the
bands and the grid are those of release 2.0, and the 480 spare cells are
placed again by the same script in the same 32 groups and names. The one
change is in the pin channels. Each channel keeps four rows (1.08 µm)
beside its macro at the macro's clock pins, which lie 1.8 µm below the top
edge of a register file and 0.3 µm below that of the index table. Between
two macros the slot's rows are 2.86 µm long inside the 1.08 µm row
keep-outs, and the tap step ends each of them with a tap cell at both ends,
as it ends every row. A hard blockage covers the slot through placement,
up to those tap cells, so that no cell takes its sites
(``flow/clock_slots.tcl``), and hard blockages cover the rest of the channel
as before. The clock tree stage removes the slot's blockage, places each
macro's clock gate on the free site of its slot nearest the pin and fixes
it there. An ICGx4 takes 1.13 µm. In release 3.0 all 17 gates stand 1.8
to 2.0 µm from their pins (run 031). In release 2.0 the north macros' gates
stood at the open end of the channel, 33.7 to 37.1 µm from their pins,
because the channel held no rows beside the macro.

The M5 straps of the core grid stand 5.4 µm apart, so they cross a 2.86 µm
slot only for some channel positions. The grid script gives each slot that
no strap pair crosses a pair of its own, centred on its rows, so that the
gates' rails reach the grid. At the release 2.0 macro places these are the
slots of capture ring 2 and of the second FIFO column, north and south,
which share one pair. The slots whose rows run on west of the channel (capture ring 0,
the first FIFO column and the index table) are fed along their rows.

17.7 Clocks at the faster grade
-------------------------------

The tree, its cells and its insertion budget (section 8.6) are unchanged,
since the insertion delay does not depend on the period. The skew limit of
80 ps includes the macros' clock pins, as in section 8.6. With the gates
beside the pins the wire of about 34 µm moves from the gate's output to its
clock input, which changes a north macro's clock arrival by a few ps, and
the gates' enable and test enable nets now run the length of the channel.
Their clock gating checks are timed by sign-off in every mode and corner.
In release 3.0 the own clock tree report reads a trc skew of 65.7 ps and a
worst insertion delay of 243.8 ps (shift mode) at SS, against 61.5 ps and
235.2 ps in release 2.1, and the same figures at both grades, since the
tree does not depend on the period (run 033). The noc skew is 16.8 ps and
the ring skew 4.4 ps.

Each OCC passes whole pulses of its fast clock, so its shortest pulse at the
faster grade is half a period, 454.5 ps on clk_trc and 568 ps on clk_noc.
The capture window of section 8.3 is counted in fast cycles, so it is
shorter at the faster grade, as given below in ns.

====================================================== ======= ======== ======= =======
Step                                                   Clock   Cycles   1.0     1.1
====================================================== ======= ======== ======= =======
Trigger into the fast domain                           clk_trc 3        3.00    2.73
Gate enable register of OCC A                          clk_trc 1        1.00    0.91
Two pulses of OCC A                                    clk_trc 2        2.00    1.82
Done flag of OCC A                                     clk_trc 1        1.00    0.91
Done flag into clk_noc                                 clk_noc 3        3.75    3.41
Gate enable register of OCC B                          clk_noc 1        1.25    1.14
Two pulses of OCC B                                    clk_noc 2        2.50    2.27
Clock-to-Q of the trigger flop, insertion delay                         0.50    0.50
Total from E0                                                           15.00   13.68
====================================================== ======= ======== ======= =======

``scan_en`` stays low for the same three ``scan_clk`` cycles, and E1 and E2
still fall after OCC B's last pulse. OCC A's first pulse comes three
clk_trc periods after E0, 2.73 ns at the faster grade against 3 ns at the
base grade, and the ring registers that E0 clocked settle within about
0.2 ns. The OCC simulations on RTL and on the final netlist and the capture
determinism simulation run at each grade's periods.

17.8 Power
----------

The goal at the faster grade is a power_mw of at most 57.0 mW on the
workload at the grade's clocks. Release 2.0 drew 49.39 mW at 1.0 GHz, of
which 18 mW is the macros' allowance. The other 31.39 mW scale with the
clocks to 34.5 mW, which gives 52.5 mW, and 4.5 mW is left for the sizing
that the faster grade needs. The repair margin of section 17.5 costs power
in the larger and faster cells that it chooses. Measured against a layout
built without it, the cost is 0.08 mW (51.517 against 51.600 mW, run 031).
Release 3.0 reads 51.64 mW at the grade (run 032), 5.4 mW under the goal.

18 The Compact Die of Release 4.0
=================================

Release 4.0 places the RTL of release 3.1, unchanged, in a smaller die,
because the die area of this block is pure cost. The die may take at most
15,521.2 µm², 85% of the 18,260.3 µm² of releases 1.0 to 3.1, and stays a
rectangle 1.5 times as wide as tall. The pin edges and their order, the nine
macros and their orientation, the signal layers M2 to M7 and both speed
grades of section 17 are kept. Release 4.0 takes 80% of the old area,
148.020 x 98.680 µm (14,606.6 µm²), at a placement density of 0.91.

The 77.5% outline was the smallest that closed, and its layout passed
sign-off at 1.1 GHz, but it was dropped for three reasons. Its trace band
kept less than 5 µm² of free rows after the hold stage, its rows had room
in place for only 59 new registers (section 18.1), and its
final layout left 24 row sites empty beside the index table's clock slot
(section 18.3). The 85% outline remains as a larger fallback.

The outlines below were tried on the synthesized netlist of the 1.1 GHz grade.
Each trial is ``make route`` in a build folder of its own at ``GRADE=1100``
(clk_trc 0.909 ns, clk_noc 1.136 ns), with the default placement seed of the
flow and with ``CORE_OUTLINE``, ``DIE_OUTLINE`` and ``PLACE_DENSITY`` given on
the command line. Trials t80 and t77 were then taken through the ECO stage to
GDS with ``make gds``. Two layouts were built with ``make gds THREADS=8``
from the outline and density set in ``flow/config.mk``. The release 4.0
layout (R4.0 in the tables) has the outline and density of t80b (commit
d981d74). It differs from t80b in the thread count and in the blockage beside
the taps of the index table's clock slot, which the tree stage now removes
(section 18.3). The dropped layout (R77) has the outline and density of t77
(commit 883d6e3). Release 3.0 (run 032, R3.0 in the tables) is the
reference, since releases 3.0 and 3.1 share one layout. The outlines are
listed below.

======= =================== ========== ===== =================== ===== ======= =======
Layout  Die (µm)            Die area   Share Core (µm)           Rows  Place   Threads
                            (µm²)                                      density
======= =================== ========== ===== =================== ===== ======= =======
R3.0    164.420 x 111.059   18,260.3   100%  160.056 x 106.650   395   0.66    8
t85     152.580 x 101.720   15,520.4   85%   148.176 x 97.200    360   0.88    4
t80     148.020 x 98.680    14,606.6   80%   143.640 x 94.230    349   0.95    4
t80b    148.020 x 98.680    14,606.6   80%   143.640 x 94.230    349   0.91    4
R4.0    148.020 x 98.680    14,606.6   80%   143.640 x 94.230    349   0.91    8
t77     145.690 x 97.130    14,150.9   77.5% 141.318 x 92.610    343   0.95    4
R77     145.690 x 97.130    14,150.9   77.5% 141.318 x 92.610    343   0.95    8
t75     143.320 x 95.550    13,694.2   75%   138.942 x 90.990    337   0.99    3
======= =================== ========== ===== =================== ===== ======= =======

Each die is its share of the old area at an aspect of 1.5, with both sides
rounded down to 10 nm. The core starts 2.16 µm inside the die at the west and
south edges, as in section 11.1, and ends on whole rows of 0.27 µm and whole
sites of 0.054 µm. The 80% core holds 349 rows of 2,660 sites.

18.1 Area budget
----------------

The frozen netlist needs the same cells in each outline, and the macros and
their keep-outs do not scale, so the die shrinks only by the rows that are
left free. The area of each class is given below in µm², from the final
database of release 3.0, the database of trial t85 after detailed routing and
the final databases of R4.0 and R77.

============================================ ========== ========== ========== ============
Item                                         R3.0       85% (t85)  80% (R4.0) 77.5% (R77)
============================================ ========== ========== ========== ============
Flops                                        4,378.1    4,376.8    4,373.9    4,376.1
Logic gates of synthesis, tie cells          3,037.1    2,928.7    3,067.9    3,065.4
Repair and port buffers, remapped gates      266.5      387.0      227.6      226.9
Hold buffers                                 99.4       99.5       77.1       92.1
Hold buffers, count                          1,227      1,137      951        1,148
Clock tree buffers, clock gates, OCCs        160.4      158.8      155.6      154.5
Spare cells, 480 in 32 groups                59.7       59.7       59.7       59.7
Taps and row ends                            76.7       70.1       66.5       65.7
Cells                                        8,077.9    8,080.6    8,028.3    8,040.4
Macros                                       2,949.4    2,949.4    2,949.4    2,949.4
Row keep-outs of 1.08 µm beside the macros   291.9      291.9      291.9      291.9
Pin channels of 5.04 µm, less the slot rows  1,532.4    1,532.4    1,532.4    1,532.4
Core                                         17,070.0   14,402.7   13,535.2   13,087.5
Rows                                         12,296.3   9,629.0    8,761.5    8,313.7
Rows left free after routing                 4,218.4    1,548.4    733.2      273.3
Utilization after routing                    64.6%      76.6%      81.1%      84.0%
Rows filled after routing                    65.7%      83.9%      91.6%      96.7%
Utilization after placement                  63.2%      74.8%      79.6%      82.3%
Rows filled after placement                  63.8%      81.3%      89.2%      94.0%
============================================ ========== ========== ========== ============

Utilization counts cells, taps and macros against the core, as the flow
does. The cells of the four layouts differ by about 50 µm², and the rows of
R4.0 shrink by 3,534.8 µm², the whole of what the 80% core loses. In t85 the
repairs rebuilt more of the logic (1,416 remapped gates against 386 in
release 3.0), which moves about 110 µm² from the second row of the table to
the third. Trial t85 lacks the few hold buffers of the ECO stage, which it
did not run (79 in release 3.0, 33 in R4.0 and 41 in R77).

Between placement and routing, the clock tree, the hold buffers and the
repairs added 236 µm² in release 3.0, 255 µm² in t85, 210 µm² in R4.0 and
224 µm² in R77, 1.5 to 1.8 points of utilization in the compact cores. The
80% outline is therefore planned at 79.6% after placement (79.7% by the
count of the detailed placer) and 81.1% after routing. Its rows are then
91.6% full, and 733.2 µm² of them (8.4%) are left for fill, legalization and
later ECO cells, against 273.3 µm² at 77.5%. The floorplan check of the
placed design (``scripts/check_floorplan.tcl``) fails when placement fills
more than 83% of the core, and R4.0 stays 3.4 points under that limit.

The hold buffers do not spread over the core. Most of those of the trace
ports go to the trace band, the rows west of the first pin channel
(x 0 to 16.56 µm at 80% and 77.5%), beside the port registers and the
encoder cells that the placer also puts there. The band is therefore
budgeted on its own. It is given below for each layout from ``3_place.def``
and from ``4_cts.def``, which holds the hold stage, with each cell counted in
the band of its centre.

======= ========== ========= ========= ================ ========= ===========
Layout  Band rows  Filled    Free      Hold buffers in  All hold  Free after
        (µm²)      after     after     the band, count  buffers   the hold
                   placement placement and area (µm²)             stage (µm²)
                             (µm²)
======= ========== ========= ========= ================ ========= ===========
R3.0    1,718.9    64.0%     618.9     865, 71.0        1,148     522.0
t85     1,440.5    80.3%     283.9     760, 69.8        1,136     184.5
t80     1,355.7    88.9%     150.4     679, 56.1        897       74.4
t80b    1,355.7    89.7%     139.8     894, 72.0        1,544     40.8
R4.0    1,355.7    90.2%     132.4     628, 52.5        916       48.0
t77     1,332.4    94.9%     68.5      635, 55.0        1,002     2.6
R77     1,332.4    94.6%     71.6      796, 65.2        1,107     4.9
t75     1,269.8    98.8%     14.7      236, 23.4        381       none
======= ========== ========= ========= ================ ========= ===========

The band needs 52.5 to 72.0 µm² of hold buffers in every outline down to
77.5%, while its free rows after placement fall from 283.9 µm² at 85% to
about 70 µm² at 77.5%. Both 77.5% layouts left less than 5 µm² of the band
free after the hold stage, and a run that needed the 72.0 µm² of t80b would
not have fit. The band also loses its port registers as it fills. After
placement 31 of the 261 trace port registers of R77 stand east of
x 16.56 µm, against 24 in R4.0, 19 in t80 and 9 in release 3.0.

The floorplan check therefore holds the band to at most 92% full after
placement (check ``trace_band``, which clips each cell at the channel's west
edge). At 80% that leaves 108 µm² of the band, the largest need seen
(72.0 µm² in t80b) and half as much again. R4.0 reads 90.1% by the check and
keeps 48.0 µm² of the band after the hold stage. The placement of R77 reads
94.6% and fails.

Free rows also take later ECO cells, but only in runs long enough for a
whole cell. A functional ECO by the method of section 13 keeps every release
cell in place and gives each new cell two sites of padding on each side. The
runs were
counted on ``6_final.def`` of each layout, where fill and decap cells that
touch form one run, and a run of length L holds L / (w + 0.216 µm) padded
cells of width w, rounded down (L / w for an unpadded buffer). The cells that
fit in place are listed below, by band for R4.0 and in total for the other
final layouts.

========================= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cells that fit in place   Band 1 Band 2 Band 3 Band 4 Band 5 R4.0   R77    t77    t80    R3.0
========================= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
SDFHx1 with padding       23     56     108    19     41     247    59     58     562    3,078
NAND2x1 with padding      145    659    768    142    291    2,005  507    531    2,798  19,502
BUFx2 without padding     415    2,251  2,323  471    916    6,376  1,846  1,921  7,277  48,444
========================= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The 733.2 µm² of free rows of R4.0 lie in 9,664 runs with a median of
0.162 µm (three sites), and 17.6% of that area lies in runs that take a
padded SDFHx1, against 11.8% at 77.5% and 40.0% in t80. At the lower density
the same free area is spread over more and shorter runs, so R4.0 holds fewer
registers than t80. The change of release 1.1 placed two registers beside
``u_trace_in.command_ignored`` (run 019). In R4.0 the nearest room for a
padded register lies 5.0 µm from that flag, against 23.1 µm at 77.5%,
5.8 µm in t80 and 1.5 µm in release 3.0. Beside ``u_axi_writer.wvalid_q``
it lies 11.3 µm away (41.9, 9.6 and 0.3 µm). No row is reserved for ECO
cells. The metal-only path through the spare cells does not depend on this
room.

18.2 Macro arrangement
----------------------

The arrangement follows the data flow from west to east as in section 11.3,
in this order:

- the trace input registers against the west pins,
- the capture ring row flush with the north edge, with the encoders below,
- the packer, decimator and segment unit, with the index table flush with
  the south edge,
- the spill FIFO in two columns, each with one macro flush north and one
  flush south,
- the FIFO read side, the AXI writer and the ring node against the east pins.

The macro script places this arrangement again in the smaller core without a
change (``flow/macro_place.tcl``). Its positions are given for a core 158 µm
wide and scale with the real width, the north row is flush with the north edge
of the core, and each lower-left corner is snapped as in section 11.4. The
positions are listed below in die coordinates from the floorplan databases.

=========================== ================= ================= ================= ================= ===================
Macro                       R3.0 x, y (µm)    85% x, y (µm)     80% x, y (µm)     77.5% x, y (µm)   Moved at 80% (µm)
=========================== ================= ================= ================= ================= ===================
Capture ring c (0 to 3)     23.328 + 13.392 c 22.032 + 13.392 c 21.600 + 13.392 c 21.600 + 13.392 c -1.728, -12.384
                            75.168            65.760            62.784            61.152
Index table                 89.856, 2.160     82.944, 2.160     80.352, 2.160     78.624, 2.160     -9.504, 0
FIFO lanes 0, 1 (column 1)  123.552           114.912           111.888           110.160           -11.664
                            75.168, 2.160     65.760, 2.160     62.784, 2.160     61.152, 2.160     -12.384, 0
FIFO lanes 2, 3 (column 2)  136.944           128.304           125.280           123.552           -11.664
                            75.168, 2.160     65.760, 2.160     62.784, 2.160     61.152, 2.160     -12.384, 0
=========================== ================= ================= ================= ================= ===================

The ring pitch of 13.392 µm (an 8.36 µm macro and its 5.04 µm channel) and the
two FIFO columns keep their widths. The 16.4 µm that the core loses in width
therefore comes out of the bands beside them. The packer band loses 9.9 µm,
the AXI band 4.7 µm and the trace band 1.7 µm. The north row moves down with
the north edge of the core by 12.384 µm, and the south macros stay flush with
the south edge. The space below the ring row falls from 73.0 to 60.6 µm, the
gap between the two macros of a FIFO column from 39.4 to 27.0 µm, and the
space between the ring row and the index table from 31.0 to 18.6 µm. The
bands are compared below, each with its cells against its rows after
routing. Bands 1 and 5 are measured from the die edge.

==== ================================== ====== ====== ====== ====== ================ =======================
Band Contents                           Width  Width  Width  Width  x at 80% (µm)    Rows filled, R3.0,
                                        R3.0   85%    80%    77.5%                   t85, R4.0, R77
                                        (µm)   (µm)   (µm)   (µm)
==== ================================== ====== ====== ====== ====== ================ =======================
1    Trace input                        18.29  16.99  16.56  16.56  0 to 16.56       69.9, 87.3, 96.6, 99.7%
2    Capture rings, encoders            53.58  53.58  53.58  53.58  16.56 to 70.14   65.8, 84.8, 91.8, 97.5%
3    Packer, decimator, segment, index  46.65  39.30  36.71  34.98  70.14 to 106.85  64.6, 82.1, 89.4, 94.6%
4    Spill FIFO, two columns            26.79  26.79  26.79  26.79  106.85 to 133.64 65.9, 87.4, 91.4, 95.8%
5    AXI writer, ring node              19.12  15.92  14.38  13.78  133.64 to 148.02 63.6, 79.8, 90.1, 95.5%
==== ================================== ====== ====== ====== ====== ================ =======================

The placer fills the narrower packer band by spreading the packer further
west under the ring row (section 18.5). Band 2 holds 2,946 µm² of cells in
R4.0 against 2,551 µm² in release 3.0, and band 3 holds 2,180 µm² against
2,555 µm². The bands of R4.0 end between 89.4% and 96.6% full, and the trace
band is the fullest.

18.3 Clock slots
----------------

Each pin channel keeps its four rows at the clock pins of its macro (section
17.6). At 80% they lie at y 93.960 to 95.040 µm for the north row, at
33.210 to 34.290 µm for FIFO lanes 1 and 3 and at 42.930 to 44.010 µm for the
index table (messages FLW-0903 of the floorplan log of R4.0). The span that
the blockage of each slot covers is listed below from the messages FLW-0905
of R4.0, R77 and the trials.

=============== ================== ====== ====== ====== ====== ============
Macro           Blocked x at 80%   Width  Width  Width  Width  Own M5 pair
                (µm)               R3.0   85%    80%    77.5%  at 80%
                                   (µm)   (µm)   (µm)   (µm)   (x, µm)
=============== ================== ====== ====== ====== ====== ============
Capture ring 0  16.560 to 20.412   3.852  3.852  3.852  3.852  none
Capture ring 1  31.158 to 33.804   2.646  2.646  2.646  2.646  32.325
Capture ring 2  44.550 to 47.196   2.646  2.646  2.646  2.646  none
Capture ring 3  57.942 to 60.588   2.646  2.646  2.646  2.646  59.109
Index table     77.112 to 79.164   3.852  3.852  2.052  3.420  none
FIFO lane 0     106.848 to 110.700 3.852  3.852  3.852  3.852  none
FIFO lane 1     106.848 to 110.700 3.852  3.852  3.852  3.852  none
FIFO lane 2     121.446 to 124.092 2.646  2.646  2.646  2.646  122.613
FIFO lane 3     121.446 to 124.092 2.646  2.646  2.646  2.646  122.613
=============== ================== ====== ====== ====== ====== ============

Between two macros the rows of a slot are 2.86 µm long inside the row
keep-outs, and the tap cells at both ends leave 2.646 µm. Where the rows run
on west of the channel (capture ring 0, the first FIFO column and the index
table), the slot starts at the west edge of the channel and keeps 3.852 µm.

In the 80% and 77.5% outlines the tap cells of three of the index table's
four slot rows fall inside the channel, at x 77.004 to 77.112 µm, and the
slot keeps the wider side of them for the gate. At 80% that is the 2.052 µm
east of the taps. The 1.692 µm west of them, from the west edge of the
channel at x 75.312 µm, gets a hard blockage of its own (message FLW-0909),
so that no cell stands in the channel at placement. At 77.5% the channel
starts 1.728 µm further west, so the slot keeps the 3.420 µm west of the taps,
and the blockage covers the 0.324 µm east of them (x 77.112 to 77.436 µm).

That side blockage carries the property ``clock_slot_side``, and the tree
stage removes it together with the slot (``flow/post_cts.tcl``), which the
log of R4.0 shows as two messages FLW-0946 for the index table. The fill
stage then covers its sites. In R77, built before that change, the side
blockage stayed to the end of the flow, and its final layout left 24 sites empty in four gaps of six
sites at x 77.112 µm, y 42.93 to 43.74 µm. The empty sites check
(``scripts/empty_sites.tcl``, run by ``make empty-sites`` and by
``make signoff``) counts every row site that no cell covers in the final
database. It fails the final layout of R77 on those 24 sites and passes
release 3.0 and R4.0.

At 80% the grid adds three strap pairs for the slots (messages FLW-0907),
for capture rings 1 and 3 and one that FIFO lanes 2 and 3 share, because the
M5 straps of the core stand 5.4 µm apart and cross a 2.646 µm slot only at
some channel positions. It added two at 77.5% (capture rings 1 and 3), two in
release 3.0 (capture ring 2, and FIFO lanes 2 and 3) and two at 85% (capture
rings 1 and 3).

The tree stage places each gate on the free site of its slot nearest the pin.
Two measures of that distance are in use, both along x plus y. The flow's own
(message FLW-0943 of the tree stage) runs from the centre of the gate to the
west edge of the clock pin at its mid-height and is printed to 0.1 µm. The
figures of section 17.6 use it. The other runs from the centre of the gate's
output pin to the centre of the macro's clock pin, measured on the final
databases. Both are given below in µm for the 17 gates, read clock first.

==================== ============ ============ ============ ============
Macro                Pin centres  Pin centres  Flow         Flow
                     R3.0         R4.0         R3.0         R4.0
==================== ============ ============ ============ ============
Capture rings 0 to 3 1.41, 1.43   1.37, 1.47   1.8, 1.8     1.8, 1.9
Index table          1.40         1.40         1.8          1.8
FIFO lanes 0 and 2   1.41, 1.43   1.37, 1.47   1.8, 1.8     1.8, 1.9
FIFO lanes 1 and 3   1.47, 1.60   1.47, 1.60   1.9, 2.0     1.9, 2.0
==================== ============ ============ ============ ============

All 17 gates of R4.0 stand 1.37 to 1.60 µm from their pins between pin
centres and 1.8 to 2.0 µm by the flow's measure, as in release 3.0. In R77
the index table's gate stood west of the taps, 1.83 µm (2.2 µm) from its pin.
In R4.0 it stands east of them, with its lower-left corner at (78.030,
43.740) µm.

Once the tree stage has opened the slots, the later repairs may use the
sites that the gates leave free. In R4.0 four cells besides the gate stand
wholly or partly in the index table's channel: two INVx1 in the slot beside
the gate, and an OR4x1 and an SDFHx2 that reach 0.072 µm over the channel's
west edge. R77 had 15 such cells and release 3.0 two. The floorplan check
looks at the channels of the placed design, before the slots open, and
routing to the index table's pins closed without a violation in each of
these layouts.

The clock tree report (``scripts/clock_tree_report.tcl``, run at SS with
``GRADE=1100`` on each final database and its extracted parasitics) gives the
figures below in ps. The trc skew includes the 13 macro clock pins of that
tree. The release 3.0 figures equal those of run 033.

=========================== ============== ============== ============== ==============
Figure                      R3.0 (final)   t80 (final)    R77 (final)    R4.0 (final)
=========================== ============== ============== ============== ==============
trc skew                    65.7           48.3           58.1           56.6
trc insertion, func mode    229.2          233.1          222.3          226.9
trc insertion, shift mode   243.8          237.7          237.3          240.8
noc skew                    16.8           15.3           16.9           14.4
ring skew                   4.4            6.7            5.3            6.7
=========================== ============== ============== ============== ==============

R4.0 keeps 23.4 ps of the 80 ps skew limit and 109.2 ps of the 350 ps
insertion limit. The report covers the slow corner in func and shift mode
only, and run 039 gives every corner and mode.

18.4 Supply grid
----------------

The grid keeps the layers, widths, pitches and offsets of section 12.1, and
only the number of straps follows the outline. The straps of each net are
counted below from the floorplan databases. Where the two nets differ, VDD is
given first.

============================= ========== ====== ====== ========== ======
Straps of each net            Pitch (µm) R3.0   85%    80% (R4.0) 77.5%
============================= ========== ====== ====== ========== ======
M5 in the core                5.4        30     28     27         27
M5 pairs of the clock slots              2      2      3          2
M5 over the macros            2.16       40     40     40         40
M6                            5.4        20     18     18         17, 18
M7                            10.8       15     14     14         13
M8                            10.8       10     9      9          8, 9
M9, the supply pins           10.8       15     14     13         13
============================= ========== ====== ====== ========== ======

At 80% the last M7 pair of the core stands at its east edge, at x 144.56 and
145.65 µm, and the last VDD strap of M8 runs at y 95.76 µm. The 77.5% core
lacked both and ended 8.6 µm east of its last M7 pair.

The rows east of the second FIFO column start 1.08 µm east of its macros, at
x 134.72 µm in R4.0. The nearest M5 pair on their west (x 132.06 and
132.25 µm) stands over those macros, where the core has no rows, so the
rails of these rows are fed from the east alone, from the pair at x 137.46
(VSS) and 137.65 µm (VDD), up to 2.93 µm away. At 77.5% the same rows
started at x 132.99 µm and ran 4.66 µm to that pair. Clock leaf buffers of
the AXI band stand at these row ends, and the worst points of both 77.5%
layouts lay there (t77 7.95 mV on VSS, R77 7.47 mV on VSS), while t80 was
worst over the macro of FIFO lane 2 (4.79 mV). The one-sided rail term of
section 12.2 is compared below with the drop that sign-off read on the
worse rail. The worked terms take the cell currents of each layout's own
sign-off run.

=========================================== ============ ============ ============ ============ ============
Figure                                      R3.0         t80          R4.0         t77          R77
=========================================== ============ ============ ============ ============ ============
Rows east of FIFO column 2 start at (x, µm) 146.38       134.72       134.72       132.99       132.99
One-sided rail to the M5 pair (µm)          2.07         2.93         2.93         4.66         4.66
One-sided rail term, worked (mV)            not worked   1.4          not worked   4.6          4.3
Static drop at 1.1 GHz, sign-off            0.68%        0.69%        0.69%        1.14%        1.07%
Limit                                       3%           3%           3%           3%           3%
=========================================== ============ ============ ============ ============ ============

The one-sided rail accounts for the step from 0.69% at 80% to 1.07% and
1.14% at 77.5%. In R77 the 32 µA leaf buffer at x 133.54 µm gives most of
the 4.3 mV, and the measured voltages along that rail fall by 3.5 mV from
the row end to the strap. The sign-off figures are those of run 032 for
release 3.0, of the layout and timing runs of section 18.7 for t80 and t77,
and of the ``make signoff`` run of R77 described there. The estimate over a
FIFO macro (section 12.2, 10.2 mV or 1.5% a rail) bounds every measured drop.
No strap pair was added for the one-sided rows, because the worked term at
80% stays under a tenth of the 21.0 mV limit. The macros of different rows
come closer, but the nearest two (the ring row and the index table) still
stand 18.6 µm apart, more than the 10.8 µm pitch of M7 to M9, so no cell of
the mesh feeds two macros.

18.5 Routing demand
-------------------

The global route stage counts demand and capacity in tracks across the edges
of its 0.57 µm gcells, after it has kept back 25% of each layer (15% of M6).
Its report after the congestion rounds is given below for release 3.0 and
R4.0, with the usage of R77 and the trials.

===== ========== ======== ====== ========== ======== ====== ====== ====== ====== ====== ====== ======
Layer Capacity   Demand   Usage  Capacity   Demand   Usage  Usage  Usage  Usage  Usage  Usage  Usage
      R3.0       R3.0     R3.0   R4.0       R4.0     R4.0   R77    t77    t80    t80b   t85    t75
===== ========== ======== ====== ========== ======== ====== ====== ====== ====== ====== ====== ======
M2    331,263    53,459   16.1%  230,967    44,541   19.3%  18.9%  20.8%  19.3%  19.7%  17.5%  24.1%
M3    529,860    142,277  26.9%  403,968    127,307  31.5%  31.9%  32.6%  31.4%  31.7%  28.9%  38.0%
M4    396,578    127,283  32.1%  300,757    120,194  40.0%  40.1%  42.6%  40.3%  40.6%  37.1%  45.8%
M5    437,495    86,083   19.7%  347,272    79,131   22.8%  22.7%  23.9%  22.8%  23.0%  21.1%  27.6%
M6    327,395    94,264   28.8%  260,413    90,687   34.8%  35.3%  38.7%  35.5%  37.1%  32.9%  43.6%
M7    292,545    59,906   20.5%  233,218    52,764   22.6%  23.4%  24.5%  23.6%  23.0%  21.9%  28.9%
Total 2,315,136  563,272  24.3%  1,776,595  514,624  29.0%  29.2%  30.9%  29.2%  29.6%  26.9%  35.2%
===== ========== ======== ====== ========== ======== ====== ====== ====== ====== ====== ====== ======

R4.0 loses 23% of the capacity and 9% of the demand, and each layer is used
about a fifth more. M4 stays the busiest layer. Trial t77 needed 6% more
demand than R77 in the same outline (528,716 tracks), and R4.0 3% more than
R77, so the placement of one run moves the demand more than the step from
80% to 77.5% does.

The regions are compared below from ``scripts/route_demand.py``, run on the
placed DEF and the route guides of each layout with the capacities of the
table above. It counts the route guides that the stage writes, edge by edge,
against the free tracks of each gcell (those under no strap and, on M2 to M4,
under no macro), with each layer scaled to the capacity that the stage
reports. The bands run from die edge to die edge as in section 18.2, the ring
row includes its macros and channels, and the pin channels are the nine
5.04 µm strips. The packer's cells are the gcells in which cells of
``u_packer`` take more than half of the cell area (options ``--cell-lef``
and ``--owner``), wherever the placer put them. The hottest window is the
fullest 2.28 µm square of the region on any layer, and a window belongs to
the packer's cells when the packer holds more than half of its cell area.

======================= ====== ====== ====== ====== ====== ====== ==============
Region and layout       M2     M3     M4     M5     M6     M7     Hottest window
======================= ====== ====== ====== ====== ====== ====== ==============
Trace input band, R3.0  13.7%  23.6%  25.6%  14.4%  16.3%  10.5%  54% (M3)
Trace input band, R4.0  17.9%  28.6%  35.3%  16.9%  25.4%  12.4%  68% (M6)
Capture ring row, R3.0  1.9%   9.3%   12.8%  6.9%   22.3%  11.1%  88% (M6)
Capture ring row, R4.0  2.5%   12.1%  14.4%  8.9%   25.3%  13.1%  72% (M6)
Encoders, R3.0          17.9%  28.8%  35.2%  21.1%  29.0%  21.9%  83% (M5)
Encoders, R4.0          23.6%  35.1%  47.0%  26.0%  39.7%  27.5%  96% (M4)
Packer band, R3.0       19.7%  28.8%  35.9%  18.4%  28.9%  18.0%  77% (M4)
Packer band, R4.0       24.1%  33.7%  45.1%  22.1%  37.1%  20.9%  96% (M4)
Packer's cells, R3.0    17.8%  30.1%  43.6%  23.3%  35.6%  24.3%  81% (M7)
Packer's cells, R4.0    21.7%  35.8%  55.2%  28.9%  50.6%  31.5%  96% (M2)
Spill FIFO band, R3.0   16.8%  25.2%  33.0%  18.5%  45.6%  22.5%  102% (M6)
Spill FIFO band, R4.0   17.7%  29.3%  35.2%  18.7%  43.3%  22.5%  103% (M6)
AXI writer band, R3.0   13.6%  29.6%  23.6%  26.7%  13.5%  29.8%  74% (M3)
AXI writer band, R4.0   16.4%  34.3%  27.7%  33.8%  14.5%  33.2%  87% (M7)
Pin channels, R3.0      3.2%   10.6%  14.0%  10.5%  21.5%  12.4%  68% (M7)
Pin channels, R4.0      4.2%   17.4%  16.3%  15.1%  23.3%  17.7%  80% (M5)
======================= ====== ====== ====== ====== ====== ====== ==============

The encoders and the packer carry the most horizontal wire. In R4.0 the
encoder and packer bands use 47% and 45% of M4. The packer's own cells use
55% of M4 and 51% of M6, 10 and 14 points more than band 3, which also holds
the index table, its channel and the smaller units. The packer's 256-bit shifters and
offset sums fan out across the whole stream word, and as the die shrinks the
placer spreads its cells west of band 3, under the ring row. Its own cells
are therefore listed below for every layout, with the share of the packer's
cell area that lies west of band 3 and the place of the hottest window (its
lower-left corner).

====== ====== ====== ====== ====== ====== ====== ============== ============ ========
Layout M2     M3     M4     M5     M6     M7     Hottest window At (x, y µm) West of
                                                                             band 3
====== ====== ====== ====== ====== ====== ====== ============== ============ ========
R3.0   17.8%  30.1%  43.6%  23.3%  35.6%  24.3%  81% (M7)       139.1, 57.0  14%
t85    20.0%  33.9%  52.7%  27.3%  46.2%  28.1%  94% (M6)       98.0, 43.3   21%
t80    21.2%  35.9%  54.6%  29.7%  47.1%  31.9%  98% (M6)       70.7, 57.0   24%
t80b   22.1%  36.7%  56.3%  30.8%  50.4%  31.3%  95% (M6)       66.1, 57.0   27%
R4.0   21.7%  35.8%  55.2%  28.9%  50.6%  31.5%  96% (M2)       93.5, 43.3   27%
t77    23.5%  36.8%  58.6%  31.3%  53.3%  33.8%  98% (M4)       68.4, 54.7   25%
R77    20.5%  35.8%  55.1%  30.7%  48.4%  29.5%  99% (M4)       63.8, 54.7   29%
t75    41.1%  49.5%  70.6%  41.8%  65.6%  44.4%  104% (M4)      95.8, 45.6   26%
====== ====== ====== ====== ====== ====== ====== ============== ============ ========

In the 77.5% layouts and in t80b the packer's hottest window lies in band 2,
below the ring row at x 63.8 to 70.7 µm, y 54.7 to 59.3 µm, where its cells
take 98% of the area in R77. In release 3.0 it lies among the packer's write
registers in the FIFO gap, and in R4.0 on M2 over the north edge of the index
table. That zone below the ring row is also where the encoders' region is
hottest in R4.0 (96% on M4 at x 68.4, y 54.7 µm), and where trial t75 had the
tightest window of the die (section 18.7).

The FIFO band uses the most M6 in each outline (43% in R4.0 and 49% in t77),
because the FIFO read data crosses the gap and the macros on M5 to M7
(section 11.4). The tightest window of 2.3 µm that the stage reports lies on
a FIFO macro of the second column in most layouts, near its west edge, where
its pins meet the channel. It reads 106% in release 3.0 (lane 3), 102% at 85%
(lane 3), 104% in t80 (lane 2), 104% in t77 (lane 3) and 100% in R77 (lane 2).
In R4.0 it reads 105% at x 128.8 to 131.1 µm, y 66.1 to 68.4 µm, 3.5 µm
inside the west edge of lane 2, and in t80b 102% at the pin edge of capture
ring 3. Each edge over the reserve still had free tracks, and detailed
routing closed them all without a violation.

The pins keep their edges, layers and order (section 11.5) on edges about
11% shorter. Their pitch and use of the tracks are given below.

===== ===== ================ ===================== =====================
Edge  Pins  Layers           R3.0                  80% (R4.0)
===== ===== ================ ===================== =====================
West  261   M4               0.384 to 0.432 µm,    0.336 to 0.384 µm,
                             12% of 2,222 tracks   13% of 1,963 tracks
East  365   M4, M6 alternate 0.244 to 0.340 µm,    0.204 to 0.308 µm,
                             8% of M4, 11% of M6   9% of M4, 12% of M6
South 59    M5               1.488 to 1.776 µm,    1.344 to 1.680 µm,
                             2% of 3,334 tracks    2% of 2,992 tracks
===== ===== ================ ===================== =====================

The pitches are the same at 77.5%. The trace band takes the most from the
shorter west edge. Its M4 use rises from 26% to 35% in R4.0 (36% in R77 and
41% in t77) and its hottest window from 54% to 68%.

18.6 Spare groups
-----------------

R4.0 keeps the 480 spare cells of release 3.0 in 32 groups of the mix of
section 15.1, spread by the same script. Each group takes its region's name
from the unit around it and its number from its place west to east (section
15.5), so the names follow the placement and are not carried over from
release 3.0. An ECO script must read the names from the layout that it
patches. Of the 32 names of R4.0, 17 differ from release 3.0 (15 in R77),
as listed below from ``3_spare_cells.rst`` of the two builds.

===== ============================ ============================
Group Release 3.0                  R4.0
===== ============================ ============================
02    ``spare_encoder1_02``        ``spare_encoder2_02``
05    ``spare_encoder0_05``        ``spare_encoder1_05``
06    ``spare_encoder3_06``        ``spare_encoder2_06``
07    ``spare_encoder2_07``        ``spare_encoder1_07``
08    ``spare_encoder2_08``        ``spare_encoder1_08``
10    ``spare_encoder2_10``        ``spare_encoder3_10``
11    ``spare_packer_11``          ``spare_capturering0_11``
12    ``spare_capturering3_12``    ``spare_packer_12``
17    ``spare_capturering1_17``    ``spare_packer_17``
18    ``spare_capturering2_18``    ``spare_capturering3_18``
19    ``spare_packer_19``          ``spare_capturering3_19``
23    ``spare_regring_23``         ``spare_packer_23``
24    ``spare_packer_24``          ``spare_regring_24``
28    ``spare_axiwriter_28``       ``spare_spillfifo_28``
29    ``spare_spillfifo_29``       ``spare_regring_29``
30    ``spare_regring_30``         ``spare_spillfifo_30``
31    ``spare_regring_31``         ``spare_axiwriter_31``
===== ============================ ============================

The regions keep their shares. R4.0 has 10 packer groups and 12 encoder
groups, as release 3.0 has, three groups of the register ring (four in
release 3.0), three of the capture rings, two of the spill FIFO (one), and
one each of the trace input and the AXI writer.

18.7 What fails first
---------------------

The trials are compared below. Setup slack is the worst at SS at the 1.1 GHz
grade over all groups, from the placement report of the flow (ideal clocks)
and from the last row of the repair at the global route stage (global route
parasitics). Hold buffers are those of the tree, hold and global route
stages. The trace band figures are those of section 18.1. Overflow is
counted against the reserve of section 18.5, and the tightest window and the
share of the die above 100% are those that the global route stage reports,
against what detailed routing can fill. The slacks after the ECO stage are
the worst of the three modes on the extracted layout, setup at SS and hold at
FF. Padded registers are the SDFHx1 that fit in place in the final layout
(section 18.1). The last four rows come from sign-off at the 1.1 GHz grade,
described after the table.

======================================== =========== =========== =========== =========== =========== =========== =========== ===========
Figure                                   R3.0        t85         t80         t80b        R4.0        t77         R77         t75
======================================== =========== =========== =========== =========== =========== =========== =========== ===========
Die area (µm²)                           18,260.3    15,520.4    14,606.6    14,606.6    14,606.6    14,150.9    14,150.9    13,694.2
Place density, least feasible            0.632       0.807       0.887       0.888       0.888       0.936       0.936       0.977
Place density, target                    0.66        0.88        0.95        0.91        0.91        0.95        0.95        0.99
Utilization after placement              63.2%       74.8%       79.6%       79.6%       79.6%       82.3%       82.3%       84.5%
Rows filled after placement              63.8%       81.3%       89.2%       89.3%       89.2%       94.0%       94.0%       98.3%
Trace band filled after placement        64.0%       80.3%       88.9%       89.7%       90.2%       94.9%       94.6%       98.8%
Setup slack at placement (ps)            +95.7       +65.8       +96.3       +76.5       +61.7       +87.5       +81.2       +61.2
trc skew at the tree stage (ps)          21.1        20.5        14.3        20.0        22.8        16.0        22.9        35.7
Largest trc slew at a register (ps)      44.9        46.2        45.1        45.4        45.4        45.7        46.7        90.0
Hold buffers                             1,148       1,137       898         1,544       918         1,003       1,107       383
Worst hold at FF after the hold stage    met         met         met         met         met         met         met         -55.7 ps
Trace band free after the hold stage     522.0       184.5       74.4        40.8        48.0        2.6         4.9         none
(µm²)
Overflow of the first routes (tracks)    3,732       4,028       4,233       4,977       4,316       5,015       4,172       11,604
Overflow edges after the rounds          M6 1        none        M2 1, M4 1, none        none        none        none        M2 3, M4 8,
                                                                 M6 2                                                        M6 20
Tightest window                          106%        102%        104%        102%        105%        104%        100%        111%
Share of the die above 100%              0.1%        0.0%        0.2%        0.0%        0.1%        0.1%        0.0%        2.4%
Setup slack at global routing (ps)       +103.4      +130.4      +85.9       +73.3       +85.6       +89.6       +93.4       +56.0
Slew, load, fanout limits left unmended  none        none        none        none        none        none        none        42
Wire length, global route (µm)           413,034     392,171     396,626     398,821     386,939     404,243     383,206     439,397
Wire length, detailed route (µm)         315,680     295,571     298,711     299,751     290,624     304,451     286,376     349,126
Violations in the first routing pass     4,736       5,059       5,815       5,355       5,326       5,713       5,568       8,222
Violations after detailed routing        0           0           0           0           0           0           0           0
Utilization after routing                64.6%       76.6%       81.1%       81.5%       81.1%       84.0%       84.0%       85.6%
Setup, hold after the ECO stage (ps)     +108.7,     not run     +89.5,      not run     +90.8,      +94.7,      +94.3,      not run
                                         +11.1                   +10.6                   +8.8        +10.7       +11.0
Padded registers that fit in place       3,078       not run     562         not run     247         58          59          not run
Sign-off setup slack at SS (ps)          +127.8      not run     +103.7      not run     +101.3      +106.3      +112.6      not run
Sign-off hold slack at FF (ps)           +10.0       not run     +9.3        not run     +8.7        +10.4       +9.8        not run
Sign-off power on the workload (mW)      51.64       not run     51.50       not run     51.30       51.43       51.34       not run
Sign-off static IR drop, worse rail      0.68%       not run     0.685%      not run     0.686%      1.136%      1.067%      not run
======================================== =========== =========== =========== =========== =========== =========== =========== ===========

The sign-off figures of release 3.0 are those of run 032. Those of t80 and
t77 come from ``signoff run signoff/scafell_tce_1100.toml`` on each trial's
final database (``-D build=`` naming the trial's folder), limited by
``--only`` to the layout, timing, power and IR checks, at clk_trc 0.909 ns and
clk_noc 1.136 ns and with the default seed for the DRC windows. Both runs
passed every check that they ran. Those of R77 come from ``make signoff
THREADS=8`` in a clean checkout with the 77.5% outline, whose sign-off at the
1.1 GHz grade read SIGNOFF PASS with 28 checks passed. The run was stopped
in its own checks at that grade when the outline was dropped, so its own
checks and the 1.0 GHz grade did not finish. Setup and hold are the worst
over the three modes, and power is that of the workload at TT. The sign-off
figures of R4.0 come from run 039, a clean ``make signoff`` of the 80%
outline.

As the die shrinks, the free rows run out before anything else fails, first
in the trace band and in runs long enough for new registers, and only later
over the whole core. The figures below name what fails, in order.

1. Room for hold buffers in the trace band. The band needs 52.5 to
   72.0 µm² of hold buffers (section 18.1). At 77.5% it was about 95% full
   after placement and kept 2.6 µm² (t77) and 4.9 µm² (R77) after the hold
   stage, and a run that needed the 72.0 µm² of t80b would not have fit.
   At 80% it kept 40.8 to 74.4 µm².
2. Room for ECO registers. At 77.5% the free rows held 58 (t77) and 59
   (R77) padded registers in place, and in R77 the nearest room to the trace
   input's flags lay 23.1 µm away. R4.0 holds 247, and that room lies
   5.0 µm away.
3. Room for hold buffers over the core. The tree, hold and repair stages
   need 210 to 255 µm² of free rows after placement. At 75% only 136.8 µm²
   was left, and the hold stage at FF found 541 ends under its margin in func
   mode and 847 in shift mode, placed 61 buffers and then found no free site.
   The worst hold slack stayed at -55.7 ps.
4. Placement density. The least feasible density rises from 0.888 at 80% to
   0.936 at 77.5% and 0.977 at 75%.
5. Electrical repair. At 75% 42 limits of slew, load or fanout were left
   unmended, because no row had room for the buffers that would mend them.
   None was left at 77.5% or 80%.
6. The clock tree. At 75% the largest clock slew at a register doubles to
   90 ps and the trc skew at the tree stage reaches 35.7 ps, against 45 to
   47 ps and 14 to 23 ps in the larger outlines.
7. Global routing. The overflow of the first routes grows from 3,732 tracks
   in release 3.0 to between 4,172 and 5,015 tracks at 80% and 77.5%, and
   then more than doubles at 75%. There 31 edges stay over the reserve, 2.4%
   of the die is above 100%, and the packer's own cells use 71% of M4 and
   66% of M6. At 80% with a density of 0.91, and at 77.5%, no edge stays
   over the reserve after the congestion rounds.
8. Wire length. At global routing it falls from release 3.0 by 3 to 6% at
   80% and by 2 to 7% at 77.5%, and rises 11% from t80 to t75 as the wires
   detour. Two layouts of one outline differ by up to 5.5%, more than the
   outline moves it.
9. Setup. The slack at global routing is +103.4 ps in release 3.0, +73.3 to
   +93.4 ps at 80% and 77.5%, and +56.0 ps at 75%. It stays positive in all
   trials, and setup does not limit the die.

At 80% the density decides the routing. At 0.95 (t80) global routing ended
its rounds with four edges one track over the reserve, all on nets of the
input of the packer's group rotation (run 037, section 4). At 0.91 (t80b and
R4.0) none was left. Trial t80b needed 1,544 hold buffers against 898 for
t80 and ended 12.6 ps worse at global routing, while R4.0 at the same
density and outline needed 918 and ended 0.3 ps short of t80. The hold count
therefore moves with the placement of each run at least as much as with the
outline or the density.

The 80% outline at a density of 0.91 is taken for release 4.0, because it is
the smallest trial that leaves the trace band room for its hold buffers and
the rows room for ECO registers. R4.0 ends the congestion rounds with no edge
over the reserve, routes without a violation and keeps +85.6 ps of setup
slack at global routing and +90.8 ps after the ECO stage. After the ECO stage
shift mode keeps 8.8 ps of hold slack at FF, under the stage's 11 ps margin,
where R77 reached 11.0 ps. Sign-off's hold check in run 039 judges it. The
77.5% outline is the smallest that closed, and R77 passed sign-off at
1.1 GHz with +112.6 ps of setup slack, +9.8 ps of hold slack, 51.34 mW and a
static drop of 1.07%. It was dropped for its trace band, its room for ECO
registers and its empty sites (section 18.3). No outline between 75% and 80%
other than 77.5% was tried.

The following were not run for this plan:

- sign-off of R4.0, whose figures come from run 039,
- sign-off, the ECO stage and GDS of t85, t80b and t75, and so the count of
  padded registers on them,
- the checks of function, equivalence and structure in the sign-off runs of
  t80 and t77, and the DRC windows that their default seed did not draw
  (the deck ran on 36 of the 150 windows of each die),
- the own checks and the 1.0 GHz grade of the sign-off run of R77,
- an ECO replayed on R4.0, beyond the count of room in its rows,
- other placement seeds and thread counts at 80%, and the 1.0 GHz grade in
  the compact die.

19 The Deep-History Part of Release 5.0
=======================================

Release 5.0 holds two parts. The base part ``scafell_tce`` keeps the
function and the layout of release 4.0, with 128 samples of history per
channel. The deep-history part ``scafell_tce_h256`` keeps 256 samples per
channel, for products that need a longer window before the trigger. Its top module, in
``rtl/scafell_tce_h256.v``, instantiates ``scafell_tce`` as ``u_core`` with
``HISTORY_DEPTH`` at 256 and has the same ports, so every flat instance name
of its netlist starts with ``u_core.``. Each capture ring is two register
files instead of one, which gives the part 13 macros. The rest of the
function is that of release 4.0: DICT_DEPTH 12, the spill FIFO, the index
table, the clocks, modes, resets and ports, and the 14-cycle bound of section
2.2. The part has a layout of its own, built at the 1.1 GHz grade's
constraints and signed off at both grades of section 17 with
``signoff/scafell_tce_h256_1100.toml`` and ``signoff/scafell_tce_h256.toml``.

The two parts differ in the items below. The register fields are given in
the interface specification, sections 3.2 and 3.4.

====================================== ==================== ======================
Item                                   ``scafell_tce``      ``scafell_tce_h256``
====================================== ==================== ======================
Top module and cell of the views       ``scafell_tce``      ``scafell_tce_h256``
Design description                     ``design.json``      ``design_h256.json``
``HISTORY_DEPTH``                      128                  256
Register files in each capture ring    1                    2
Macros                                 9                    13
Fill count and history count           0 to 128             0 to 256
ID bits 17:16                          0                    1
Die                                    148.020 x 98.680 µm  159.680 x 106.450 µm
                                       (section 18)         (section 19.4)
====================================== ==================== ======================

19.1 Banks and Addressing
-------------------------

``scafell_tce`` passes its ``HISTORY_DEPTH`` to the parameter ``DEPTH`` of each
``tce_capture_ring``, which accepts 128 and 256, and any other value stops
elaboration. At 256 a ring holds two
``fakeregfile_128x64`` banks, each behind a ``tce_ram_128x64_2p`` of its
own, and 256 valid-bit flops beside them. The ring address is 8 bits. Its top
bit selects the bank, so bank 0 holds ring addresses 0 to 127 and bank 1
holds 128 to 255, each at the address's lower seven bits.

While ARMED, every sample is written at the write pointer, which is cleared
with the fill count (section 6.3) and counts modulo 256. Both banks see the
write address and data, and only the selected bank's write enable, and with
it its write clock gate, opens. The fill count is 9 bits. It counts every
write and saturates at 256, after which each write replaces the oldest
sample.

At stop the read pointer is set to the write pointer minus the fill, modulo
256, and the ring is read ``h = min(fill, 256)`` times, oldest first, with the
pointer counting modulo 256. The read therefore passes from bank 0 to bank 1
after address 127 and wraps from address 255 to address 0. With a full ring it
starts at the write pointer. Only the bank that holds the address is read. The
two banks' read data meet in a 64-bit 2:1 multiplexer in front of the
channel's read data register, selected by the bank bit of the read, delayed to
meet its data. The valid bit comes from a 256-to-1 multiplexer of the valid
flops. The multiplexer adds one gate to the macro read paths, which kept
+619.0 ps of setup slack at 1.1 GHz on release 4.0 in the class script of
run 038. At the first placement of the part the class reads +457.7 ps,
135 ps under release 4.0 at placement, because the gate drives the wire to
the register with a slow slew (run 042).

The history record carries ``h`` in its count field (bits 62:54, section 3.4)
and the time ``TRIGGER_TIME - h``. The read-out is given below for the fills
that test the boundaries, counting the samples written since the arm. A
trigger in the first ARMED cycle gives a fill of 0 (section 6.3).

========== ============= ====== ====== ================================ ===========
Samples    Write pointer Fill   ``h``  Ring addresses read, in order    Banks, in
written    at stop                                                      order
========== ============= ====== ====== ================================ ===========
0          0             0      0      none, the history record alone   none
1          1             1      1      0                                0
128        128           128    128    0 to 127                         0
129        129           129    129    0 to 128                         0, 1
255        255           255    255    0 to 254                         0, 1
256        0             256    256    0 to 255                         0, 1
300        44            256    256    44 to 255, then 0 to 43          0, 1, 0
1000       232           256    256    232 to 255, then 0 to 231        1, 0, 1
========== ============= ====== ====== ================================ ===========

At a fill of 256 STATUS reads 0 in bits 17:10 and 1 in bit 37, and the count
field reads 256, with bit 62 set. In the base part the write pointer is 7
bits, the fill count 8 bits saturating at 128, bit 62 of a record is always 0
and STATUS bit 37 reads 0.

19.2 Read-Out Timing
--------------------

The read-out is paced as in section 6.3. The read pointer advances only while
the packer's backlog is under 256 bits and the FIFO holds fewer than 112
words, which leaves room for the 15 words that can still be in flight
(section 6.5). The timing of a 256-group history of four-literal groups,
the longest that the part can produce, is worked from that rule below.

Such a history section carries a 64-bit history record and 256 groups of
265 bits,
67,904 bits or 265.25 words. The packer writes at most one word a cycle
(section 4.2), so no pacing could read it out in fewer than 266 cycles. Each
group leaves 9 bits more in the window than a cycle writes, so the backlog
climbs to 256 bits within about 29 groups. The flag that stops the read is
registered, and it answers a read 11 cycles later: the read, the register of
the macro's read data, stages T2 to P4 of section 2.2, the write of the open
word and the flag's own register. The groups already read keep arriving after
the read stops, and the pointer starts again only when the first gap reaches
the window. In the steady pattern the pointer reads 28 or 29 groups and then
waits 11 cycles, about 0.72 groups or 191 bits a cycle. The window holds at
most about 620 bits in this pattern, well inside its 1,024.

The figures below come from a cycle count of this loop with the port open.
They are worked from the rules, and no simulation of the RTL has measured
them yet. Each restart record inside the history (section 19.3) adds about
three cycles.

================================= ========== ========== ========== ==========
History                           Bits       Cycles     1.0 GHz    1.1 GHz
================================= ========== ========== ========== ==========
128 four-literal groups (base)    33,984     183        183 ns     166 ns
256 four-literal groups           67,904     356        356 ns     324 ns
================================= ========== ========== ========== ==========

The cycles run from the first read to the last history bit written into the
FIFO. The read-out writes 0.75 words a cycle on average, and the AXI port
takes one word per clk_noc cycle, which is 0.8 words per clk_trc cycle at
both grades. With the port open the FIFO therefore does not fill during the
read-out, and the backlog alone paces it. While the port stalls, the FIFO
fills to 112 words and the read pointer holds until the writer takes words
again. It then follows the port, and the fill stays under 128 words.

The read-out is never decimated or paused, at either depth. In DRAIN no keep
decision is made (section 3.6), and decimation and pause act only in
TRIGGERED (sections 6.4 and 6.5). The only way that the read-out slows is
the read pointer waiting, which writes no record, so a history section holds
no ratio or pause record however long it is.

19.3 Segments, Resets and Commands During the Read-Out
------------------------------------------------------

A 256-group read-out lasts about twice as long as a 128-group one, so a
segment start, a reset or a command meets it twice as often. The outcomes
are those of the base part, given below for the deep-history part with the
sections that fix them.

======================================= ===============================================
Case                                    Outcome
======================================= ===============================================
A segment starts during the read-out    The next history group read gets a restart
                                        record with its own timestamp and a ratio of 0,
                                        which writes the index entry of the new
                                        segment's page. At most five groups that were
                                        between T2 and P1 land ahead of the record,
                                        coded with the old dictionary (sections 4.3 and
                                        6.3). A four-literal history of 256 groups
                                        crosses up to three segment boundaries, against
                                        two in the base part, since its 67,904 bits and
                                        records span up to four segments of 32,768 bits
rst_trc_n during the read-out           The capture aborts and the engine returns to
                                        IDLE. No further history group and no end
                                        record is written, and the words still in the
                                        FIFO are discarded. The noc side finishes every
                                        burst whose address it has sent, then the paired
                                        clear runs (sections 7.2 and 7.4). The fill
                                        count reads 0, and RESET_STATUS bit 0 is set
rst_noc_n during the read-out           The AXI outputs go idle at once, the FIFO's
                                        words are discarded and the writer is cleared.
                                        The trc side sees the noc side clearing, aborts
                                        the capture and returns to IDLE. The fill and
                                        segment counts keep their values (section 7.2),
                                        and RESET_STATUS bit 1 is set
COMMAND with the clear bit alone        The sticky flags of STATUS are cleared, and the
                                        read-out goes on unchanged. Decimated and Paused
                                        then no longer show the losses of the live
                                        section (interface specification, section 3.3)
COMMAND with arm, trigger or stop       Ignored in DRAIN, which sets the command-ignored
                                        flag, and a word with more than one of them is
                                        ignored whole (section 6.2). The read-out goes
                                        on unchanged
======================================= ===============================================

19.4 Area Budget
----------------

The cells of the deep-history part are estimated below from release 4.0,
whose sign-off read 7,961.7 µm² of cells, taps aside, for 45,720 function
cells and 480 spare cells (run 040). The added items are counted from the
change of section 19.1 with the kit's cell sizes: SDFHx1 at 0.3645 µm² after
the scan swap, about 0.1 µm² for a 2:1 selection, AO22x1 at 0.131 µm² and
ICGx4 in SLVT at 0.306 µm². Hold buffers are taken at about one for every
three switching macro inputs, which is release 4.0's 951 hold buffers split
as in layout r6 of run 022, at 0.081 µm² each. The figures are estimates
until the deep-history netlist is synthesized.

=================================================== ============= ===============
Item                                                Count         Area (µm²)
=================================================== ============= ===============
Cells of release 4.0, taps aside (run 040)          46,200        7,961.7
Valid-bit flops, 128 more in each channel           512           186.6
Load selection and write decoding of those flops    about 1,000   97
Valid-bit read multiplexers, 128 more inputs each   about 500     51
Bank read multiplexers, 64 bits in each channel     256           34
Pointers, fill counts, count field and history      about 150     25
time one bit wider
Clock gates of the four new macros                  8             2.4
Hold buffers on the new macros' 320 inputs          about 115     9
Repair buffers for the write data of two banks      about 250     20
Total, taps aside                                   about 49,000  about 8,390
=================================================== ============= ===============

The macros take 4,073.0 µm²: twelve register files of 8.36 x 33.6 µm
(280.9 µm² each, 3,370.8 µm²) and the index table of 16.72 x 42.0 µm
(702.2 µm²), from the kit's LEF files. Each macro keeps the 1.08 µm row
keep-outs and the 5.04 µm pin channel of section 11.4, with its clock slot
rows (section 19.6).

The die is the largest rectangle 1.5 times as wide as tall within the
17,000 µm² limit, with both sides rounded down to 10 nm as in section 18:
**159.680 x 106.450 µm** (16,997.9 µm²). The core starts 2.160 µm inside the
die at the west and south edges, as in section 11.1, and ends on whole sites
of 0.054 µm and rows of 0.270 µm. It is 2,876 sites by 378 rows,
**155.304 x 102.060 µm** (15,850.3 µm²), with its upper right corner at
(157.464, 104.220) µm. That leaves 2.216 µm at the east edge and 2.230 µm at
the north edge, against 2.220 and 2.290 µm in release 4.0.

The budget of the core is given below for the two arrangements of section
19.5 beside release 4.0. Rows, keep-outs and channels are counted from the
macro places with the flow's rules, a count that gives release 4.0's
8,761.5 µm² of rows exactly. Taps are taken at release 4.0's share of the
rows, and the tree, hold and repair stages at its 210 µm² between placement
and routing.

============================================ ========== ============ ============
Item                                         Release    Deep history Deep history
                                             4.0        A, estimate  B, estimate
============================================ ========== ============ ============
Core (µm²)                                   13,535.2   15,850.3     15,850.3
Macros (µm²)                                 2,949.4    4,073.0      4,073.0
Keep-outs and pin channels, less slot rows   1,824.3    2,518.8      2,578.8
(µm²)
Rows (µm²)                                   8,761.5    9,258.5      9,198.5
Cells with taps after routing (µm²)          8,028.3    about 8,460  about 8,460
Rows filled after routing                    91.6%      about 91%    about 92%
Rows filled after placement                  89.2%      about 89%    about 90%
Trace band filled after placement            90.1%      about 89%    about 90%
Utilization after routing                    81.1%      about 79%    about 79%
Utilization after placement                  79.6%      about 78%    about 78%
============================================ ========== ============ ============

At the limit the rows are about as full as those of release 4.0 after both
placement and routing, so no smaller outline is planned. The layout trials
start from release 4.0's placement density of 0.91. The floorplan check keeps
its limits of 83% of the core after placement and 92% of the trace band.

The trace band, the rows west of the first pin channel (x 0 to 17.856 µm),
is filled by the placer as the rest of the core is, and in every layout of
section 18.1 it ended within one point of the rows filled after placement.
It is therefore taken at about 90% after placement, about 30 µm² under the
check's limit, with about 160 µm² of free rows for its hold buffers.
Release 4.0 put 52.5 µm² of hold buffers there and kept 48.0 µm² after the
hold stage. The layout of the part (B2 of run 041) read 90.6% after
placement, 22.4 µm² under the limit, with 150.2 µm² free. Its tree and hold
stages put 989 hold buffers of 75.0 µm² into the band and left 40.8 µm², less
than release 4.0 kept. The placement density stays the lever if a later
layout passes the limit. No check holds the band after the hold stage, so
each run record of the layout reads it from ``4_cts.odb``.

The cell mix check (``scripts/cell_mix_report.tcl``) holds the final
utilization of the deep-history layout between 76% and 84% around a target
of 80%, the window of release 4.0. The planned 79% lies inside it, and the
final layout reads 79.6% (run 043). The room for padded ECO registers is
counted on the final layout as in section 18.1.

19.5 Floorplan
--------------

The floorplan follows the data flow from west to east as in section 18.2.
The trace input registers stand against the trace pins on the west edge,
channel 0 at the north. The capture rings come next, with the encoders beside
them, then the packer with the decimator and the segment unit, the index
table flush with the south edge, the spill FIFO in two columns and the AXI
writer against the AXI pins on the east edge. Each channel's two banks stand
side by side, bank 0 to the west, so that the write data reaches both pin
channels within 13.4 µm and the read multiplexer, the valid flops and the
fill logic stand in the rows beside the pair. Every macro keeps R0, its pin
channel on its west side and the snapping of section 11.4. Positions below
are lower-left corners in die coordinates, from the placement rules of
``flow/macro_place.tcl`` scaled to the 155.304 µm core, except the FIFO
columns. In arrangement A they move east of its ring row. In B they keep
the base part's AXI band of 12.16 µm at the core's east edge, the fix of
run 041, and trial B had them 3.456 µm further west, at x 115 µm of the
158 µm frame scaled to the core.

Two arrangements are compared. In arrangement A all eight capture banks
stand in one row along the north edge, channel 0 west-most, as the four
rings of release 4.0 do. In arrangement B channels 0 and 1 stand in a row
along the north edge and channels 2 and 3 in a row along the south edge,
below them, with the encoders between the rows. The macro places of both are
given below.

=========================== ==================== ============================ ============================
Macro                       Cell                 A: x, y (µm)                 B: x, y (µm)
=========================== ==================== ============================ ============================
Capture ring c, bank b      fakeregfile_128x64   22.896 + 13.392 (2c + b),    c 0, 1: 22.896 + 13.392
                                                 70.608                       (2c + b), 70.608

                                                                              c 2, 3: 22.896 + 13.392
                                                                              (2c - 4 + b), 2.160
Index table                 fakeram_256x64       87.264, 2.160                87.264, 2.160
FIFO lanes 0, 1 (column 1)  fakeregfile_128x64   130.464, 70.608 and 2.160    123.552, 70.608 and 2.160
                                                                              (trial B 120.096)
FIFO lanes 2, 3 (column 2)  fakeregfile_128x64   143.856, 70.608 and 2.160    136.944, 70.608 and 2.160
                                                                              (trial B 133.488)
=========================== ==================== ============================ ============================

In A the ring row runs from the first pin channel at x 17.856 µm to
125.000 µm, 107.1 µm of the north edge against 53.6 µm in release 4.0. The
FIFO columns, whose north macros are flush with the north edge, must stand
east of it, from x 125.424 µm. That leaves rows 4.168 µm wide east of the
second FIFO column, against 11.08 µm in release 4.0, and the AXI writer, the
ring node and the FIFO's read side share those rows with the gap between the
FIFO macros. The packer, the decimator, the segment unit and the index table
take the rows below the east half of the ring row, and the encoders those
below the west half. The south edge is free of macros west of the index
table, so ``clk_trc`` and OCC A keep their place, but ``clk_noc`` and OCC B
move east of the second FIFO column, into the 4.2 µm of rows there.

In B the bands of release 4.0 stay as they were, with band 2 cut into a north
and a south row of 53.6 µm. The trace pins of channels 2 and 3, in the south
half of the west edge, face the south row, so each channel's write data runs
to its pair in a straight line. Between the rows the encoders have 32.7 µm
of height. The south row covers the south edge from x 17.856 to 71.432 µm,
so the south pins move east of it, with ``clk_trc`` and OCC A near
x 74 µm, and keep their order.

The bands of each arrangement are compared below with the cells that the
same bands held in release 4.0, from the rows filled after routing of section
18.2, and the 430 µm² of new ring logic added to band 2. Each band runs from
die edge to die edge, and its rows are counted as in section 19.4.

==== ================================== ================== ========== ========== ========
Band Contents                           x (µm)             Rows (µm²) Cells at   Filled
                                                                      4.0 (µm²)
==== ================================== ================== ========== ========== ========
A1   Trace input                        0 to 17.856        1,602      1,311      82%
A2   Capture ring row with the          17.856 to 125.000  6,274      5,556      89%
     encoders, packer, decimator,
     segment and index below it
A3   Spill FIFO                         125.000 to 152.216 923        628        68%
A4   AXI writer, ring node              152.216 to 159.680 459        964        210%
B1   Trace input                        0 to 17.856        1,600      1,311      82%
B2   Capture rings, encoders            17.856 to 71.432   1,790      3,376      189%
B3   Packer, decimator, segment, index  71.432 to 115.056  3,394      2,180      64%
B4   Spill FIFO                         115.056 to 141.848 897        628        70%
B5   AXI writer, ring node              141.848 to 159.680 1,518      964        64%
==== ================================== ================== ========== ========== ========

Both arrangements hold the cells overall, A at 91% and B at 92% of the rows.
The trace band would hold its release 4.0 cells alone at 82% after routing,
but the placer fills it as it fills the other rows, so it is taken at about
90% after placement (section 19.4). What each arrangement is expected to
meet first follows from the table.

- In A the rows east of the ring row, A3 and A4, hold 1,382 µm² against
  1,592 µm² of FIFO read side, AXI writer and ring node, so about 210 µm² of
  them spread west across the FIFO columns. The 365 AXI pins arrive beside
  4.2 µm of rows, and those on M4 beside the FIFO macros (two thirds of the
  edge) must leave M4 within that strip. The AXI ready fanout, with 529.5 ps
  at 1.1 GHz (section 17.2), and M6 over the FIFO columns, the busiest layer
  of that band in release 4.0, are the figures to watch. Channel 3's write
  data runs about 100 µm from the trace band to its pair.
- In B band 2 holds 1,790 µm² of rows between the ring rows against about
  3,376 µm² of encoder and ring logic. About 1,590 µm² of encoder cells must
  spread east into the packer band, which has about 1,210 µm² free, and west
  into the trace band. The trace band check and M4 over the encoders, 47% in
  release 4.0 with a hottest window of 96% (section 18.5), are the figures to
  watch.

The arrangements are laid out at the 1.1 GHz grade from the synthesized
deep-history netlist, each to placement and global routing, with every other
setting of the release 4.0 flow. The figures of the table below are taken as
in section 18.7 and come from run 041, which also names what fails first in
each. The arrangement for the layout of the part is chosen from them.

.. table:: Arrangement trials

   ================================ ============== ============== ============== ==============
   Figure                           A              B              B2             Release 4.0
   ================================ ============== ============== ============== ==============
   Worst setup slack at placement,  +25.9          +65.6          +61.7          +80.4
   class script (ps)
   Worst setup slack at placement,  +19.8          +65.0          +61.0          +61.7
   flow report (ps)
   Worst setup slack at global      +88.3          +65.4          +64.7          +85.6
   routing (ps)
   Overflow edges after the rounds  M2 3, M4 3,    M6 5           none           none
                                    M6 1
   Tightest window                  104%           106%           105%           105%
   Usage of all layers at global    29.5%          28.7%          27.7%          29.0%
   routing
   Utilization after placement      77.9%          77.9%          77.9%          79.6%
   Trace band filled after          89.9%          90.2%          90.6%          90.1%
   placement
   Trace band free after the hold   62.3           71.9           40.8           48.0
   stage (µm²)
   Hold buffers                     1,259          932            1,195          918
   What fails first                 global route,  global route,  none at these  none at these
                                    7 edges over   5 edges over   stages         stages
   ================================ ============== ============== ============== ==============

B2 is arrangement B with the FIFO columns at the base part's AXI band. The
setup slack at placement is that of ``scripts/setup_classes.tcl`` and of the
flow's report (ideal clocks), and at global routing that of the last row of
the stage's repair. Hold buffers are those of the tree, hold and global route
stages.

Both trials kept positive setup at every stage and passed every floorplan
check, but neither ended the congestion rounds of global routing within the
reserve, which release 4.0 did. A failed by more, on three layers at the
north end of the index table's pin channel, where the packer stands under
the long ring row, and it had the thinnest setup at placement, with 920
ends under 150 ps, 455 of them in the group rotation. B failed by 5 tracks
on M6 beside the north-east FIFO macro. Most nets there are the FIFO's
write data and mask bits, whose inverters stood east of the macros in an AXI
band of 15.6 µm, so each of their wires crossed its macro twice on M6. Placing
the columns with the base part's band of 12.16 µm took the drivers east of
the macros from 327 of 512 to 104 (release 4.0 77), and B2 ends the rounds
with no edge over the reserve.

The part takes arrangement B with the FIFO columns at the base part's AXI
band, as laid out in B2. It is the only layout of the three whose global
route ends within the reserve, its setup at placement is within 0.7 ps of
release 4.0 in the flow's report, and its FIFO band uses 40.9% of M6
against 43.3% in release 4.0. Its thinnest margins are the trace band after
the hold stage (section 19.4) and setup at global routing, 20.9 ps under
release 4.0. The base part keeps its columns where they were, since its band
is already 12.16 µm.

19.6 Clock Slots
----------------

Each macro's pin channel keeps four rows at its clock pins, covered by a hard
blockage through placement and opened by the clock tree stage for the
macro's clock gates, as in sections 17.6 and 18.3. The deep-history part has
13 slots and 25 gates, two for each register file and one for the index
table. Of the 25 macro clock pins, 21 are on the trc tree (16 of the capture
banks, the four FIFO write clocks and the index table) and four on the noc
tree, against 13 and four in release 4.0. Each gate is placed on the free
site of its slot nearest its pin and fixed there.

The slot rows lie at y 101.790 to 102.870 µm for every north macro, at 33.210
to 34.290 µm for every south register file and at 42.930 to 44.010 µm for the
index table. Between two macros a slot's rows are 2.862 µm long, and the tap
cells at both ends leave 2.646 µm for the gates, as in section 18.3. A slot
whose rows run on west of its channel keeps the wider span of section 18.3
and is fed along those rows. The M5 straps of the core grid stand 5.4 µm
apart, so the grid gives a pair of its own to each slot that none of them
crosses. The slots and their supply are listed below for both arrangements.

=================================== ======================= =======================
Slot                                A: rows x (µm), supply  B: rows x (µm), supply
=================================== ======================= =======================
Capture ring 0, bank 0              along the rows          along the rows
Capture ring 0, bank 1              32.346 to 35.208, core  32.346 to 35.208, core
Capture ring 1, bank 0              45.738 to 48.600, own   45.738 to 48.600, own
Capture ring 1, bank 1              59.130 to 61.992, own   59.130 to 61.992, own
Capture ring 2, bank 0              72.522 to 75.384, core  along the rows
Capture ring 2, bank 1              85.914 to 88.776, own   32.346 to 35.208, core
Capture ring 3, bank 0              99.306 to 102.168, core 45.738 to 48.600, own
Capture ring 3, bank 1              112.698 to 115.560, own 59.130 to 61.992, own
Index table                         along the rows          along the rows
FIFO lane 0 (north)                 126.090 to 129.384,     along the rows
                                    core
FIFO lane 1 (south)                 along the rows          along the rows
FIFO lanes 2 and 3                  139.914 to 142.776, own 133.002 to 135.864, own
=================================== ======================= =======================

"Core" marks a slot that a core strap pair crosses and "own" one that gets its
own pair. Slots at the same x share one pair, so A adds five pairs and B
three, as release 4.0 does. The slots of FIFO lanes 2 and 3 stood at 129.546
to 132.408 µm in trial B, where a core pair crossed them. The trc skew limit
of 80 ps includes the macro clock pins. Release 4.0 read 56.6 ps with 13 of
them (section 18.3). The eight new gates hang on the tree as the others do,
two levels above the nearest leaf, so the skew is expected to stay near that
figure. The clock tree report measures it on each trial.

19.7 Supply Grid, IR Drop and Power
-----------------------------------

The grid keeps the layers, widths, pitches and offsets of section 12.1, and
the number of straps follows the core. The macro grid is defined by cell
type, so the four new register files get its 2.16 µm M5 straps over their
supply bars like the others. The grid places a strap wherever its centre line
falls inside the core, as the placed layout of release 4.0 shows with its
last M7 strap, centred at x 145.648 µm, 0.152 µm inside the core edge. Counted by
that rule on the planned core, the straps of each net are given below. Where
the two nets differ, VDD is given first. The counts are read again from the
floorplan database of each trial.

============================= ========== ========== ================
Straps of each net            Pitch (µm) Release    Deep history
                                         4.0
============================= ========== ========== ================
M5 in the core                5.4        27         29
M5 pairs of the clock slots              3          5 (A), 3 (B)
M5 over the macros            2.16       40         56
M6                            5.4        18         19
M7                            10.8       14         15
M8                            10.8       9          9, 10
M9, the supply pins           10.8       13         14, 15
============================= ========== ========== ================

The M8 mesh keeps its offset, so VSS gets a tenth strap, centred at
y 103.36 µm over the tops of the north macros, while the last VDD strap stays
at 95.76 µm, 8.4 µm below those tops. The top M6 crossing of VDD, at
y 100.26 µm, then reaches M8 through 4.5 µm of M7 from one end. Worked as in
section 12.2 over a north FIFO macro, that crossing carries 1.65 mA (the
macro's 22.9 µA/µm² over one M7 pitch of 10.8 µm and the 6.7 µm from half
an M6 pitch below the crossing to the macro tops), and its M7 term is
5.5 mV on 0.74 Ω/µm, against 3.0 mV for a span fed at both ends. The worked bound over a FIFO macro rises from 10.2 to about 12.7 mV
(1.8%) on VDD. The rows at the east edge of the core run 3.8 µm past their
last M5 pair, at x 153.66 and 153.85 µm, against 2.9 µm in release 4.0,
which scales the one-sided rail term of section 12.2 from 1.4 to about
1.8 mV. In A the whole AXI strip is fed by that one pair. No strap is added
for either, because both terms stay far under the 21.0 mV limit, and the
sign-off IR check of each layout judges them.

The power is estimated below by group at 1.1 GHz from the breakdown of
release 4.0 (run 040). A capture ring macro takes about 0.13 mW at rest,
release 4.0's 0.237 mW a macro less its clocked part at the enable duties of
section 14.3. The eight macros share release 4.0's writes, since each sample
goes to one bank, while a full history is read twice as long. The new valid
flops are clocked only through the store gates, while the ring records or
reads.

============================================ ========== ================ ========================================
Group                                        Release    Deep history,    Basis
                                             4.0 (mW)   estimate (mW)
============================================ ========== ================ ========================================
macro fakeram_256x64, index table            0.144      0.144            unchanged
macro fakeregfile_128x64, capture rings      0.949      about 1.6        eight macros at rest, the same writes,
                                                                         reads of up to twice as many samples
macro fakeregfile_128x64, spill FIFO         9.978      9.978            unchanged
macro allowance                              18.000     26.000           2 mW for each of 13 macros
clock tree buffers, clock gates, OCCs        4.348      about 4.6        a core 17% larger, eight more gates
flop clock pins                              8.538      about 8.6        about 40 ungated flops more
registers, logic, repair, port and hold      9.344      about 9.5        ring logic switches only while the
buffers                                                                  ring records or reads
total                                        51.302     about 60.4
============================================ ========== ================ ========================================

The estimate is 60.4 mW against the goal of **65.0 mW** at 1.1 GHz, which is
the grade's 57.0 mW and 2 mW of allowance for each of the four added macros.
It rises 9.1 mW, of which 8.0 mW is the allowance and about 1.1 mW comes
from the capture ring macros (0.65 mW), the larger clock tree (0.25 mW) and
the new logic (0.2 mW). At 1.0 GHz the same steps from release 4.0's
49.04 mW give about 58.0 mW.

The worst static drop of release 4.0 was 0.686% at the macro of FIFO lane 2,
where each FIFO macro draws 4.5 mW with its allowance. That load does not
change, and a capture bank draws about 2.2 mW on the same area, so the worst
point is expected at a north FIFO macro again. The estimate is given below.

=============================================== ============== ===============
Figure                                          Release 4.0    Deep history,
                                                (run 040)      estimate
=============================================== ============== ===============
Power at the workload, 1.1 GHz                  51.30 mW       about 60.4 mW
Die area                                        14,606.6 µm²   16,997.9 µm²
Power per die area                              3.51 µW/µm²    3.55 µW/µm²
Static drop at the worst point, unchanged load  0.69%          about 0.69%
Scaled with the whole power, as a bound         none           0.81%
Worked bound over a north FIFO macro            1.5%           1.8%
Limit                                           3%             3%
=============================================== ============== ===============

19.8 Routing Demand
-------------------

The demand of release 4.0 was read again from its build, whose final DEF
has the checksum of ``runs/releases.sha256``. The final congestion report of
its global route (``5_1_grt.log``, GRT-0096) gives the capacity, demand and
usage of each layer of section 18.5. ``scripts/route_demand.py`` reads the
placed DEF with its grid and the route guides that the stage writes, not the
stage's database, so it was run on those files of that build as below, with
the capacities of that report. It took 5 s and printed the figures of
release 4.0 in section 18.5 to the digit.

.. code-block:: text

   R=build/scafell_tce/layout/results/asap7/scafell_tce/base
   L=$FLOW_HOME/platforms/asap7/lef
   python3 scripts/route_demand.py $R/3_place.def $R/route.guide \
       --lef $L/fakeregfile_128x64.lef $L/fakeram_256x64.lef \
       --capacity M2=230967,M3=403968,M4=300757,M5=347272,M6=260413,M7=233218 \
       --cell-lef $L/asap7sc7p5t_28_R_1x_220121a.lef $L/asap7sc7p5t_28_L_1x_220121a.lef \
                  $L/asap7sc7p5t_28_SL_1x_220121a.lef $L/asap7sc7p5t_DFFHQNV2X.lef

Since commit 882996b the script also takes the twelve register files of the
deep-history part, in one north row or in north and south rows, and run 041
gives its regions for each trial.

The demand of the deep-history part is estimated below from those figures.
Capacity grows with the die on M5 to M7 (16,997.9 against 14,606.6 µm²,
16.4% more) and with the die less the macros on M2 to M4, which the macros
block (12,924.9 against 11,657.2 µm², 10.9% more). Demand is taken to grow by
7% with the wire, 5% for the new cells and 2% for the four macros' pins at
about 20 µm each, 14% in all. The usage that the global route of the part's
layout (B2 of run 041) reported is given beside the estimate.

===== ============ ================ ================ ========== ==========
Layer Usage, 4.0   Capacity,        Demand,          Usage,     Usage, B2
      (5_1_grt)    estimate         estimate         estimate   (5_1_grt)
===== ============ ================ ================ ========== ==========
M2    19.3%        256,100          50,800           19.8%      18.3%
M3    31.5%        447,900          145,100          32.4%      30.0%
M4    40.0%        333,500          137,000          41.1%      37.8%
M5    22.8%        404,100          90,200           22.3%      21.4%
M6    34.8%        303,000          103,400          34.1%      35.2%
M7    22.6%        271,400          60,200           22.2%      21.7%
Total 29.0%        2,016,000        586,700          29.1%      27.7%
===== ============ ================ ================ ========== ==========

Over the whole die each layer is used about as much as in release 4.0 or a
little more, and M4 stays the busiest. The global route of B2 used 561,233
tracks of 2,025,967, 9.1% more demand than release 4.0 rather than 14%, and
every layer but M6 stayed under its estimate. M6, the horizontal layer over
the macros, grew 18.3% to 35.2%. Over the capture ring rows it is used 35.6%
against 25.3% in release 4.0, and over the encoders between the two rows 51.3%
against 39.7%. The limits lie in the regions that each arrangement crowds,
which the table of section 18.5 gives for release 4.0. In A these are the AXI
writer band, which used 34% of M5 and 33% of M7 with a hottest window of 87%
on M7 over 11.1 µm of rows and gets 4.2 µm, and the spill FIFO band, which
used 43% of M6 with a window of 103%. In B they are the encoders, which used
47% of M4 with a window of 96% over 60.6 µm of height and get 32.7 µm, and the
packer's own cells, 55% of M4, which the encoders' cells join in band 3. Run
041 gives these regions for each trial.

19.9 Hold at the Fast Corner
----------------------------

The hold repairs of the deep-history layout are those of section 12.5. The
last, in the first session of the ECO stage, pads every end that extraction
puts under 11 ps at FF in func, shift and capture mode. In release 4.0 that
stage ended at +8.8 ps in shift mode, under its own margin, although its
repair had left no end under the margin on the estimated wires, and it wrote
no note of the miss. Sign-off read +8.7 ps in shift mode and +9.7 ps in func
and capture mode (run 040), each at the trace port path from ``trc_trigger``
to ``u_trace_in.port_trigger``, where the ECO stage had read +11.1 ps in func
and capture mode.

The two disagree on that end because a port budget is timed from a
reference register, and each picks its own. Sign-off's constraints take
``u_trace_in.t2_data[50]`` in func mode and ``u_encoder_0.base[45]`` in shift
mode, and the stage's took ``u_capture_ring_3.read_remaining[0]`` and
``u_encoder_1.g_entry[6].entry[56]``. The deep-history part changes the trc
tree, with 21 macro clock pins and OCC A near x 77 µm, and with it the
latency of each reference register.

On the deep-history layout the ECO stage must end with every end at 11 ps or
more at FF in all three modes. Two changes of the stage are planned for it,
and neither is in the flow of commit f19dc3b. The stage is to time the trace
port ends from the reference registers that sign-off's constraints use, and to
repair hold once more after its final extraction, which today only reports.
Where the stage cannot reach the margin, the run record of the layout names
each end that stops it, with its slack in the stage and in sign-off, and says
why it was not mended. That record also gives the worst hold end of each mode
from the stage and from sign-off side by side, at both grades.

The layout of the part (run 043) was built without the two changes. Its ECO
stage took the worst hold at FF from +8.1, +1.3 and +8.1 ps in func, shift
and capture mode to +11.1 ps in each, with 20 hold buffers, so the stage
reached its margin. Sign-off reads +9.8 ps at worst in every mode and at
both grades, at a scan path end from one dictionary flop to the next, and
15 to 20 ends of each mode under 11 ps, among them the trace port ends at
+10.0 ps. The readback of the hand-off views, on the router's extraction,
reads +10.9 to +11.1 ps, so the difference lies in sign-off's own
extraction and its reading of the constraints.
