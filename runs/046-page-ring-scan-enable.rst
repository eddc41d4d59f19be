.. ===========================================================================
.. 046-page-ring-scan-enable.rst
.. One page ring per capture, scan_en timed in shift
.. ===========================================================================

==================================================================
Run 046: One Page Ring per Capture and scan_en Timed in Shift Mode
==================================================================

1 Faults
========

Two faults of release 5.0 needed changes to the RTL, the constraints and
the flow, and so new layouts of both parts.

A BUFFER_CONFIG write that lands while CLEARING waits could split a
capture. The trc side latched its page count from its own copy when
CLEARING found the FIFO empty, while the AXI writer took the base and the
page count from the noc copy in every cycle of the noc side's clear, which
ends some cycles later. The two copies are loaded by separate handshakes,
so a write whose copies landed between those two moments reached the writer
and missed the trc side. The bursts then followed the new ring (segment k
in page k mod 5) while the index entries followed the old one (k mod 4), so
software that decodes page k from INDEX[k] started at the wrong bit and
time.

``scan_en`` was held by case analysis in every mode, so no timer saw its
paths to the scan flops, the clock gates and the OCCs, although block
specification, sections 8.4 and 12.4, gave it a budget in shift mode.

2 Changes
=========

The changes are listed below by commit.

=========== ==================================================================
Commit      Change
=========== ==================================================================
b727601     The trc side takes its page count from the writer at
            ``clear_finish``, as the engine enters ARMED, after the end of
            the noc clear has reached it through the served flag's
            synchronizer. Both sides then use the value that the writer
            took. The trc copy still serves the arm check. The new crossing
            is listed as qualified in the sign-off crossing entries.
48cf31c     The Makefile's ``ECO_HOLD_MARGIN``, which no longer reached the
            ECO stage, is removed. The stage's margin is ``HOLD_MARGIN_ECO``
            in the flow settings, 11 ps.
44ff796     The page_ring run writes BUFFER_CONFIG with another base and
            page count while CLEARING waits and releases ``axi_awready`` at
            31 offsets around the write (verification plan, section 11.3).
07cc3b9     Shift mode no longer holds ``scan_en``. It takes the scan port
            budget of 4.0 ns and 0 ns against ``scan_clk``, in the
            constraints and in the sign-off configuration. The output of
            each OCC's fast gate is held low in shift instead, and the path
            from ``scan_en`` to the fast gate's enable is bounded (block
            specification, section 8.4).
fa74653     The layout flow puts a buffer on the ``scan_en`` pin, with the
            tree behind it, and the floorplan check ``scan_enable_tree``
            requires that buffer.
=========== ==================================================================

3 Runs
======

The runs below decided the changes. Each sign-off figure is that of
``signoff run ... --only slack,electrical`` at 1.1 GHz (clk_trc 909 ps,
clk_noc 1136 ps) on a layout built by ``make gds``.

- The new page_ring case on the release 5.0 RTL (commit 9a095f8), base
  part at 1.0 GHz, failed at 9 of its 31 offsets, from -21.25 ns to
  -11.25 ns before the ring edge that takes byte 10 of the write. Earlier
  releases took the old ring on both sides and later ones the new ring on
  both sides. The first failure read as follows.

  .. code-block:: text

     BENCH FAIL 56215.700 ns: capture 24 (BUFFER_CONFIG in CLEARING, port released
     at -21250 ps): INDEX[0] is 03e700000000d669, segment 5 needs 03ef00000000d701
     (block specification 5.2)
     BENCH FAIL 36 failures in page_ring

  The base part at 1.1 GHz failed at 9 offsets, from -18.176 ns to
  -9.088 ns, and the deep-history part at 1.0 GHz as the base part. With
  commit b727601 every offset passes on both parts at both grades' clocks,
  6 of them on the old ring and 25 on the new one at 1.1 GHz, and all twelve
  runs pass.
- The new constraints on the release 5.0 layout of the base part failed
  sign-off. One SE pin on the ``scan_en`` port net missed hold in shift by
  37.6 ps at SS and 29.5 ps at FF, and the electrical check
  ``port_buffers`` failed for ``scan_en``. Setup held by 4.46 ns. Commit
  fa74653 puts the buffer on the pin, and the base part's layout with it,
  still on the release 5.0 RTL, held the ``scan_en`` paths by +45.6 ps at
  SS and +17.2 ps at FF (hold) and by 4.43 ns (setup). The floorplan check
  of that commit fails on the release 5.0 placement ("4 loads on the
  scan_en port net, not one port buffer").
- The layouts of commit 48cf31c (RTL change only), built at 6 threads
  (base) and 4 (deep history), gave +84.2 ps of setup and +9.0 ps of hold
  (base) and +132.9 ps and +9.4 ps (deep history).
- The layouts of commit 98412d4 (both changes), built at 3 threads each,
  have the final DEFs of run 047 (sha256 c256bcfe31ff78ba... for the base
  part and b9d1ec1c458c2015... for the deep-history part), which run 047
  built at 7 threads. Their sign-off slack and electrical checks at
  1.1 GHz passed with the figures below, which run 047 gave again.

===================== =============== =============== ==================
Figure                Base part       Deep history    Release 5.0
                                                      (base, deep)
===================== =============== =============== ==================
Setup, SS             +93.2 ps        +133.6 ps       +101.3, +93.0 ps
Hold, FF              +10.4 ps        +9.8 ps         +8.7, +9.8 ps
Hold of scan_en, FF   +20.0 ps        +22.2 ps        not timed
Setup of scan_en, SS  +4,336.4 ps     +3,969.6 ps     not timed
===================== =============== =============== ==================

The ``scan_en`` figures were read in sign-off's own shift-mode timing
session of run 047, with ``report_checks -from [get_ports scan_en]``. Its
ends are the SE pins of the scan flops and of the 75 functional clock
gates, the enables of the OCCs' ``scan_clk`` gates and of the ring capture
gate, the D pin of OCC A's trigger flop and the enables of the two fast
gates (block specification, section 8.4).

The first clean ``make signoff`` of the changes, on commit 0d3ff72, failed
sign-off's crossing check in shift mode at both parts. With ``scan_en``
free there, the paths from TEST_CONTROL to the OCCs' pulse counts were no
longer cut by constants:

.. code-block:: text

   scafell_tce: FAIL  crossings    16 of 17 items passed, 351 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry:
           u_reg_ring.test_control_q[0] (scan_clk) to u_occ_trc.pulses_left (clk_trc),
           u_reg_ring.test_control_q[1] (scan_clk) to u_occ_noc.pulses_left (clk_noc).

In shift ``scan_en`` is high, which holds each OCC's capture request at 0,
so the pulse count is held at 0 and never loaded while TEST_CONTROL
shifts. Commit 37f4cca lists the crossing for shift mode with that reason.
The run was stopped after the failure, and ``signoff run --only
crossings`` then passed on both parts (18 of 18 items). The whole sign-off
of commit 37f4cca is run 047.
