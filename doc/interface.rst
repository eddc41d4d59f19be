.. ===========================================================================
.. interface.rst
.. Scafell-TCE ports, register ring and registers
.. ===========================================================================

=====================================
Scafell-TCE Interface Specification
=====================================

This document gives what is seen at the ports and in the registers of both
parts of Scafell-TCE, fully enough to verify either from outside. The base
part ``scafell_tce`` keeps 128 samples of history per channel, and the
deep-history part ``scafell_tce_h256`` keeps 256. The two parts have the same
ports, register ring and registers. They differ only in the history depth
field of ID, in the width of the fill count in STATUS and in the range of the
history count (section 3.4), and each table that holds one of these gives
both parts. The function behind them is in the block specification, and the
deep-history part in its section 19.

The document covers the releases of the base part. Release 1.1 is an ECO of
the release 1.0 layout that adds the loss flags of STATUS (bits 34 and 35,
section 3.3) and reads revision 2 in ID. Release 2.0 is a new layout of the
release 1.1 function. Release 2.1 is a metal-only ECO of the release 2.0
layout that adds the Trigger pin seen flag (STATUS bit 36, section 3.3) and
reads revision 3 in ID. Releases 3.0 to 5.0 keep the release 2.1 function,
and release 5.0 adds the deep-history part, which reads revision 3 too.
Where a field applies to some releases only, the field table says so.

1 Ports
=======

All ports are listed below, grouped by interface. Inputs are sampled and
outputs launched on the rising edge of the named clock. Widths are fixed, and
both parts have the same ports.

1.1 Trace input (west edge)
---------------------------

The trace port has no handshake. A sample is taken in every clk_trc cycle.

================= ===== ===== ======== ===========================================
Port              Dir   Width Clock    Meaning
================= ===== ===== ======== ===========================================
``trc_valid``     in    4     clk_trc  Channel c has a sample in this cycle
``trc_data``      in    256   clk_trc  Channel c in bits 64c+63 to 64c
``trc_trigger``   in    1     clk_trc  Trigger on this cycle's sample, if
                                       enabled in CAPTURE_CONFIG
================= ===== ===== ======== ===========================================

1.2 AXI4 write master (east edge)
---------------------------------

The write address, write data and write response channels follow AXI4. The
read channels are not present. The fixed field values are in the block
specification, section 5.3.

================= ===== ===== ======== ===========================================
Port              Dir   Width Clock    Meaning
================= ===== ===== ======== ===========================================
``axi_awvalid``   out   1     clk_noc  Write address valid
``axi_awready``   in    1     clk_noc  Write address ready
``axi_awaddr``    out   40    clk_noc  Burst byte address, 512-byte aligned
``axi_awlen``     out   8     clk_noc  15
``axi_awsize``    out   3     clk_noc  5
``axi_awburst``   out   2     clk_noc  1
``axi_awid``      out   4     clk_noc  0
``axi_awcache``   out   4     clk_noc  3
``axi_awprot``    out   3     clk_noc  0
``axi_wvalid``    out   1     clk_noc  Write data valid
``axi_wready``    in    1     clk_noc  Write data ready
``axi_wdata``     out   256   clk_noc  One stream word
``axi_wstrb``     out   32    clk_noc  All ones
``axi_wlast``     out   1     clk_noc  Sixteenth beat of a burst
``axi_bvalid``    in    1     clk_noc  Write response valid
``axi_bready``    out   1     clk_noc  High whenever the noc side is out of
                                       reset
``axi_bresp``     in    2     clk_noc  Response; other than 0 counts as an
                                       error
``axi_bid``       in    4     clk_noc  Response ID; other than 0 counts as an
                                       error
================= ===== ===== ======== ===========================================

The address of a burst is sent no later than its first data beat, and the W
beats of bursts follow the order of their addresses. ``axi_awvalid`` and
``axi_wvalid``, once high, stay high with stable payload until accepted.

1.3 Register ring (south edge)
------------------------------

The ring carries frames of bytes between ring nodes (section 2).

==================== ===== ===== ========= ======================================
Port                 Dir   Width Clock     Meaning
==================== ===== ===== ========= ======================================
``ring_in_valid``    in    1     clk_ring  A frame byte is on ``ring_in_data``
``ring_in_data``     in    8     clk_ring  Frame byte
``ring_out_valid``   out   1     clk_ring  A frame byte is on ``ring_out_data``
``ring_out_data``    out   8     clk_ring  Frame byte
==================== ===== ===== ========= ======================================

1.4 Test (south edge)
---------------------

The test ports are used only with ``scan_mode`` high. In functional use,
``scan_mode`` and ``scan_en`` must be low.

============== ===== ===== ========= ==============================================
Port           Dir   Width Clock     Meaning
============== ===== ===== ========= ==============================================
``scan_clk``   in    1     (clock)   Shift clock, slow clock of both OCCs
``scan_mode``  in    1     static    Test mode: all trees from the OCCs and the
                                     ring test mux
``scan_en``    in    1     scan_clk  Shift when high, capture when low
``scan_in``    in    16    scan_clk  Scan chain inputs
``scan_out``   out   16    scan_clk  Scan chain outputs
============== ===== ===== ========= ==============================================

1.5 Clocks and resets (south edge)
----------------------------------

The clocks and resets are listed below. Each reset is asynchronous at the pin
and active low. Its synchronization and minimum length are in the block
specification, sections 7.1 and 9.

============== ===== =====================================================
Port           Dir   Meaning
============== ===== =====================================================
``clk_trc``    in    1.0 GHz, trace domain, through OCC A
``clk_noc``    in    800 MHz, NoC domain, through OCC B
``clk_ring``   in    100 MHz, register ring domain
``rst_trc_n``  in    Reset of the trc domain
``rst_noc_n``  in    Reset of the noc domain; assert with the interconnect's
                     reset of this port
``rst_ring_n`` in    Reset of the ring domain
============== ===== =====================================================

2 Register Ring
===============

2.1 Frames
----------

A frame is 11 bytes on consecutive clk_ring cycles with ``ring_in_valid``
high. Frames may follow each other with no gap. Its bytes are listed below.

====== ============================================================================
Byte   Contents
====== ============================================================================
0      Header: bits 3:0 hop count, bits 5:4 operation (0 none, 1 write, 2 read,
       3 unused), bit 6 error, bit 7 done
1      Register address, bits 15:8
2      Register address, bits 7:0
3-10   Data, bits 7:0 in byte 3 up to bits 63:56 in byte 10
====== ============================================================================

2.2 Node behaviour
------------------

The node passes every frame on with a fixed delay: byte ``i`` of a frame that
starts at clk_ring edge ``e`` on ``ring_in`` leaves on ``ring_out`` at edge
``e + 16 + i``. ``ring_out_valid`` is high for exactly those bytes.

A frame whose done bit is 0, whose operation is write or read and whose hop
count is 0 is served by this node. It leaves with the done bit set and, for a
read, the register's value in bytes 3 to 10. A served frame that fails leaves
with both the done and the error bits set and, for a read, zero data. A frame
whose done bit is 0 and whose hop count is not 0 leaves with the hop count
decremented by one. Any other frame leaves unchanged.

A served frame fails when its address is not in the register map, when a
register on another domain does not answer before the frame's header leaves,
or when that domain is in reset. A write that fails on one domain may have
changed the copy on another. Reads of CAPTURE_CONFIG, BUFFER_CONFIG and
COMMAND and writes to read-only registers need no other domain, so they do
not fail while trc or noc is in reset or busy. A write to a read-only
register is ignored.

2.3 Timing of an access
-----------------------

The access starts when byte 10 of the frame has been taken and must complete
before the frame's header, which carries the done and error bits, leaves the
node, 5 clk_ring cycles later. A read or write of a register on the trc or
noc side takes about 3 clk_ring cycles with both clocks running. The access of
the next frame starts only after the previous one has completed or failed. If
a trc or noc access is still unanswered when a later frame is served, that
later access to the same domain fails until the answer arrives or that domain
is reset.

3 Registers
===========

3.1 Map
-------

Registers are 64 bits wide. Addresses not listed here fail. A read-write
register reads back the ring's copy, which is the last value written since
rst_ring_n. The registers are listed below with the domains that a write and
a read must reach (section 2.2).

======== ================== ===== ======= ====== ============================
Address  Name               Kind  Write   Read   Reset value
======== ================== ===== ======= ====== ============================
0x0000   ID                 RO    ring    ring   see 3.2
0x0001   COMMAND            WO    trc     ring   reads 0
0x0002   CAPTURE_CONFIG     RW    trc     ring   0
0x0003   BUFFER_CONFIG      RW    trc,noc ring   0
0x0004   TEST_CONTROL       RW    ring    ring   0
0x0005   RESET_STATUS       RW1C  ring    ring   0, see 3.2
0x0008   STATUS             RO    ring    trc    0
0x0009   TRIGGER_TIME       RO    ring    trc    0
0x000A   NOC_STATUS         RO    ring    noc    0
0x0100+k INDEX[k]           RO    ring    trc    not reset (k = 0 to 255)
======== ================== ===== ======= ====== ============================

3.2 Fields
----------

The fields of each register are listed below. Bits not listed read 0 and are
ignored on write.

================ ======= ===================================================
Register         Bits    Field
================ ======= ===================================================
ID               7:0     Revision: 1 in release 1.0, 2 in releases 1.1 and
                         2.0, 3 in release 2.1 and later, in both parts
                 15:8    DICT_DEPTH
                 17:16   History depth code: the history depth in samples is
                         128 shifted left by the code. 0 in ``scafell_tce``,
                         1 in ``scafell_tce_h256`` (section 3.4)
                 63:32   0x54434531
COMMAND          0       Arm
                 1       Trigger
                 2       Stop
                 3       Clear the sticky flags of STATUS
CAPTURE_CONFIG   31:0    Stop count: live cycles after the trigger; 0 means
                         no limit
                 32      Decimation enable
                 33      Trigger pin enable
BUFFER_CONFIG    39:12   Base address bits 39:12 (the base is page
                         aligned). The buffer must lie below 2\ :sup:`40`
                 47:40   Page count minus one (1 to 255 for 2 to 256 pages)
TEST_CONTROL     0       OCC A issues two pulses (else one)
                 1       OCC B issues two pulses (else one)
RESET_STATUS     0       trc reset seen. Set in every clk_ring cycle in
                         which the ring domain sees the trc domain in
                         reset, so after power-up it reads 1 if the ring
                         domain left reset before the trc domain
                 1       noc reset seen. As bit 0, for the noc domain
STATUS           2:0     State (block specification, section 6.1)
                 3       Command ignored (sticky). Cleared only by
                         rst_trc_n and by a COMMAND write with bit 3 set
                         that is not ignored whole, not by an arm
                 4       Arm refused (sticky), cleared as bit 3
                 5       Configuration loaded in trc (both copies)
                 6       Noc side ready
                 8:7     Keep ratio (0 for 1, 1 for 1/2, 2 for 1/4)
                 9       Paused
                 17:10   Capture ring fill count, bits 7:0 (section 3.4)
                 33:18   Segment count S of the current or last capture
                         (saturates at 65535)
                 34      Decimated (sticky, release 1.1; reads 0 in 1.0)
                 35      Paused (sticky, release 1.1; reads 0 in 1.0)
                 36      Trigger pin seen (sticky, release 2.1; reads 0
                         before 2.1)
                 37      Capture ring fill count, bit 8 (``scafell_tce_h256``;
                         reads 0 in ``scafell_tce``)
TRIGGER_TIME     47:0    Timestamp of the first live sample, kept until
                         the next trigger
NOC_STATUS       15:0    Write responses received since rst_noc_n (wraps)
                 31:16   Error responses received (saturates)
                 32      Error flag (sticky until rst_noc_n)
                 33      Clearing
                 34      BUFFER_CONFIG loaded in noc
INDEX[k]         63:0    Index entry of page k (block specification, 5.2)
================ ======= ===================================================

For each of the five sticky flags of STATUS (bits 3, 4 and 34 to 36), a set
and a clear in the same clk_trc cycle leave the flag set, so a clear never
hides an event. Outside TRIGGERED, bits 8:7 keep the last capture's ratio
until the engine next enters ARMED, and bit 9 reads 0. Both follow the state
one clk_trc cycle late, so a read that samples STATUS in the first ARMED
cycle, or in the first cycle after TRIGGERED, can return their earlier
values.

A write to CAPTURE_CONFIG or BUFFER_CONFIG updates the ring's copy and loads
the copies on the trc side (and the noc side for BUFFER_CONFIG). A capture
takes its values during CLEARING (block specification, section 6.3) and
keeps them to its end, so a write from ARMED on takes effect at the next arm.
Section 4 gives the outcome of a write during CLEARING. No register shows
which value a capture took, so software that must know the capture's page
ring writes BUFFER_CONFIG only in IDLE. TEST_CONTROL is held
in the ring domain, which is on ``scan_clk`` in test mode, so its flops are
loaded by the scan chains there.

3.3 Capture flags
-----------------

Three sticky flags of STATUS tell software, without decoding the stream, how
a capture went. Decimated and Paused say whether it kept every sample, and
Trigger pin seen says whether the trigger pin rose at all, so that a pin that
was never high since the last clear can be told from one that was high
while the engine was not armed or the pin enable (CAPTURE_CONFIG bit 33) was
off. All three are in the trc domain and read like the other STATUS bits.
Their rules are listed below.

================ ==============================================================
Flag             Rule
================ ==============================================================
Decimated        Set at the end of every clk_trc cycle in TRIGGERED in which
(bit 34)         the keep ratio is not 1 (STATUS bits 8:7 not 0)
Paused           Set at the end of the clk_trc cycle in which the engine writes
(bit 35)         a pause record (block specification, section 6.5)
Trigger pin      Set at the end of every clk_trc cycle in which the port
seen (bit 36)    register of ``trc_trigger`` holds 1, in every state and
                 whatever CAPTURE_CONFIG bit 33 holds
All three        Cleared by rst_trc_n, by a COMMAND write with bit 3 set that is
                 not ignored whole, and by an arm that is accepted (IDLE to
                 CLEARING)
================ ==============================================================

A set wins over a clear in the same cycle (section 3.2). Decimated and Paused
cannot be set in the cycle of an accepted arm, so every capture starts with
both clear. Trigger pin seen stays set after an arm if the port register
holds 1 in the cycle of the arm, and a pin that is held high sets it again in
every cycle after a clear. A flag is set from the clk_trc cycle after the
event, so a STATUS read that samples STATUS in the cycle of the event returns
the flag as it was before, and the next read returns 1. A decimated or paused capture
keeps both flags set through DRAIN and ENDING and in IDLE afterwards, until
the next clear.

The port register samples ``trc_trigger`` at every rising edge of clk_trc. A
pin that is high at edge k holds the port register at 1 in the cycle from
edge k to edge k + 1, which is the cycle of the event, and the flag is set at
edge k + 1. A STATUS read that samples STATUS at edge k + 1 returns the flag
as it was before, and one that samples at edge k + 2 or later returns 1. A
pin pulse of one cycle is enough. The port register and the flag are both
cleared by rst_trc_n.

Decimated and Paused read 0 in release 1.0, and Trigger pin seen reads 0 in
every release before 2.1.

3.4 History depth
-----------------

Software tells the two parts apart by ID bits 17:16 and reads the fill count
and the history count the same way in both, so one decoder serves both. The
items that differ are listed below.

=================================== ======================= =======================
Item                                ``scafell_tce``         ``scafell_tce_h256``
=================================== ======================= =======================
ID bits 17:16                       0                       1
History depth (samples a channel)   128                     256
Fill count in STATUS                0 to 128                0 to 256
STATUS bit 37                       always 0                fill count bit 8
History record count, bits 62:54    0 to 128, bit 62        0 to 256
                                    always 0
=================================== ======================= =======================

The fill count is ``STATUS[37] * 256 + STATUS[17:10]``. It is cleared in
CLEARING (block specification, section 6.3), counts the samples recorded
while ARMED and stops at the history depth, so a full ring of the
deep-history part reads 0 in bits 17:10 and 1 in bit 37.
The history section of a capture holds ``h = min(fill, depth)`` samples of
each channel, oldest first, and its history record carries ``h`` in bits
62:54 with the time ``TRIGGER_TIME - h`` (block specification, sections 3.4
and 19.1). Bit 63 of every record is 0 in both parts.

4 Requests That Meet
====================

Where two requests can meet on one address or resource, the outcome is fixed
as listed below.

========================================== ====================================
Case                                       Outcome
========================================== ====================================
Ring read of INDEX[k] in the cycle that    The read waits one clk_trc cycle and
the packer writes an index entry           returns the table after the write
Ring read of INDEX[k] for the page being   Returns the entry as it is; it may
written in the current capture             belong to the previous lap or capture
Write to CAPTURE_CONFIG or BUFFER_CONFIG   Accepted into the copies. The capture
from ARMED to ENDING                       keeps the values that it took in
                                           CLEARING
Write to CAPTURE_CONFIG or BUFFER_CONFIG   Taken by this capture or by the
during CLEARING                            next. The trc side and the writer
                                           take the same value
Write to BUFFER_CONFIG with one page       May be taken by this capture, which
(bits 47:40 = 0) during CLEARING           then writes every segment to page 0
                                           and describes it in INDEX[0]; the
                                           arm check is not made again
Arm while the FIFO still holds words of    CLEARING waits until the writer has
the previous capture                       sent them
Trigger pin and trigger command in the     One trigger
same cycle
Sticky flag of STATUS set and cleared in   The flag is set (section 3.2)
the same clk_trc cycle
Trigger pin high in the clk_trc cycle in   The read may return either value;
which a STATUS read samples STATUS, which  the next STATUS read returns 1
is not known from the ports to the cycle   (section 3.3)
Trigger, stop or arm in each state         Block specification, section 6.2
rst_trc_n during a ring access to trc      The frame fails; the next access
                                           after the reset works
rst_ring_n during a ring access            The frame is lost; the copies in trc
                                           and noc keep their values
rst_trc_n or rst_noc_n during a burst      Issued bursts complete unless
                                           rst_noc_n is asserted; then the
                                           paired clear (block specification,
                                           7.4)
Write response error during later bursts   Counted; later bursts are issued as
                                           normal and nothing is repeated
Write responses and new addresses          The order between them is free; at
                                           most eight bursts are outstanding
========================================== ====================================
