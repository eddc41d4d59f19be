.. ===========================================================================
.. 036-mutant-12-proofs.rst
.. Proofs for the surviving mutant of bit 60 of a trc answer
.. ===========================================================================

=======================================================
Run 036: Proofs for Mutant 12 (Bit 60 of a trc Answer)
=======================================================

1 Purpose
=========

Mutant 12 of sign-off's draw holds bit 60 of the register of a trc answer at
0 (verification plan, section 10.6). Bit 60 can be 1 only in an INDEX entry,
as bit 12 of the offset of the segment's first restart or history record.
Release 3.1 listed the mutant as open: the largest offset in the twelve
bench runs of sign-off was 1,315 bits, and the bound under 4,096 bits rested
on reading the RTL. This run adds six proofs that together would show the
mutant equal at the ports for every entry written since power-up, each with
a planted copy of the RTL on which it must fail (verification plan, section
10.6.2).

2 Run
=====

``make mutant-tests`` on commit 603426c (the RTL of release 3.1), with
``MUTANT_BUILD`` in its own folder and up to six threads, took 42 min 56 s
(``/usr/bin/time``). The machine ran nothing else of the project's during
the run. It printed:

.. code-block:: text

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

The proof lines of mutant 12 were:

.. code-block:: text

   offset_rtl        PROOF PASS rtl: no index entry is written with bit 12 of its offset set (abc
        pdr, unbounded, invariant at frame 31)
   offset_planted    PROOF FAIL first_restart_lost: counterexample at step 76 (sby.log)
   overflow_rtl      PROOF FAIL rtl: undecided or not run within 1800 s (sby.log)
   overflow_planted  PROOF FAIL pause_at_120: counterexample at step 142 (sby.log)
   fill_rtl          PROOF FAIL rtl: undecided or not run within 1800 s (sby.log)
   fill_planted      PROOF FAIL ready_through_clear: counterexample at step 45 (sby.log)
   length_rtl        PROOF PASS rtl: every code length from the second cycle on is at most 66 bits
        (abc pdr, unbounded)
   length_planted    PROOF FAIL literal_67: counterexample at step 1 (sby.log)
   table_rtl         PROOF PASS rtl: every INDEX read of a page written since the start returns bit
        60 at 0 (abc pdr, unbounded)
   table_planted     PROOF FAIL index_write_misrouted: counterexample at step 4 (sby.log)
   ring_rtl          PROOF PASS trc_answer_bit60: register ring equal at its outputs (signal
        correspondence merges every register; dprove: equivalent)
   ring_planted      PROOF FAIL trc_answer_bit60: counterexample, Output 0 of miter "miter" was
        asserted in frame 108

3 Development Runs
==================

The proofs were also run while they were written, and section 10.6.2 of
the verification plan cites these runs. Their forms differ where the table
says so.

The table gives each development run of the three long proofs with its
wall time. "Killed" marks a run stopped by hand while still undecided. The
rule forms changed while the proofs were written: the first fill rule let
the fill rise by one word a cycle whatever the packer wrote, and had no
reset or clear-end parts and no write rule.

=================== ============================================ ========== ================================
Proof               Form                                         Time       Outcome
=================== ============================================ ========== ================================
offset              first fill rule, full packer                 9 min      proved, frame 30
offset              first fill rule, full packer                 27 min     proved, frame 28
offset              final rule (weaker form), full packer        13 min     proved, frame 34
offset              the same model                               50 min     killed, undecided at frame 46
offset              final rule, packer flags free (603426c)      3 min      proved, frame 29
fill                FIFO alone, read requests free               1 min      counterexample: a read of an
                                                                            empty FIFO (step 84)
fill                with the writer, writes free                 45 min     killed, undecided
fill                final rule and write rule                    32 min     undecided within 1800 s
fill                final rule and write rule                    1 h 45 min killed, undecided
fill                the same with the reset gap rule             2 h 0 min  undecided within 7200 s
overflow            final rule, first harness                    1 h 35 min killed, undecided
overflow            final rule and harness                       1 h 5 min  killed, undecided
overflow, planted   ``pause_at_120``, abc ``pdr``                20 min     killed, undecided
overflow, planted   ``pause_at_120``, abc ``bmc3``               3 min      counterexample at frame 142
=================== ============================================ ========== ================================

With the writes free, the fill rule is false: writes that never wait for
room lap the read pointer, and the fill, an 8-bit difference, then wraps.
That needs 256 writes, deeper than the prover reached, so it was found by
reading and not by a counterexample, and the write rule was added for it.
The offset proof on the identical model of the full packer took 13 minutes
in one run and stayed undecided after 50 in another, because the schedule
of abc ``pdr`` as SymbiYosys runs it gives each pass a time limit, which
depends on the machine's load. With the packer's flags free, the model
loses the packer's write side and closes in about 3 minutes.

4 What Stays Open
=================

Mutant 12 stays open. The offset proof shows that no index entry is written
with bit 12 of its offset set while the FIFO fill follows the fill rule, and
the code length, index table and register ring proofs carry that to the
ports for every page written since power-up. The fill rule itself rests on
the fill and overflow proofs, which the prover left undecided, and no
strengthening invariants were written for them. A page not written since
power-up holds the macro's power-up contents, which no specification
defines, and a read of it can differ between the mutant and the RTL.

Mutant 4 stays open as before: its only difference at the ports is when a
stalled clear ends, which no specification fixes. Sign-off was not run
again, since neither the RTL nor the testbench changed.
