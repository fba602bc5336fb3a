.. ------------------------------------------------------------------
.. bench_mutants.rst    Mutants, coverage and the surviving five
.. ------------------------------------------------------------------

==========================================
Bench, coverage and mutants
==========================================

1 Runs
======

The sign-off function group ran on the RTL with the eight bench runs and
the memory-fault bench. All runs pass; together they take about 13 s in
the simulator after a build of about a minute.

.. table:: Function checks

   ==============  ====================  ====================  ==================
   Check           Bar                   Before (``38a7e21``)  After (``7209a96``)
   ==============  ====================  ====================  ==================
   Lines           90%                   98.8%                 99.05%
   Branches        90%                   95.1%                 95.49%
   Mutants, all    85% of 30             26 (86.7%)            27 (90%)
   Mutants, ctrl   70% of 20             16 (80%)              18 (90%)
   ==============  ====================  ====================  ==================

2 Survivors and their tests
===========================

Three survivors of the first draw got tests that catch them:

- ``mbist.sv:62``, the descending address end inverted: the test ended
  after about 6,220 cycles. Every memory test of the bench must now take
  10,244 cycles from its start, within the synchronizer stages.
- ``mac_engine.sv:183``, layer 4 counted in ``COLUMN_CYCLES``: the dense
  workload must give ``COLUMN_CYCLES`` at most six times ``COLUMNS``, and
  exactly that at rest; the mutant read 67,008 against 63,936.
- ``delta_encoder.sv:466``, the clear ending one word early: a sweep of
  history reads across the end of a clear must leave word 1023 at 0.

The five below change nothing that the interface defines at the pins,
so no test can tell them apart; each was run against the bench as a
scratch RTL copy and passed.

.. table:: Survivors without a test

   ===========================  =================================================================
   Mutant                       Why no pin shows it
   ===========================  =================================================================
   ``mac_engine.sv:570``        An extra response after an accumulator write; host requests are
                                32 cycles apart at the fastest SCK, so no read waits for it
   ``delta_encoder.sv:349``     ``compare_q`` is never read while it differs: replay and compare
                                jobs never start together
   ``kws_clock_gate.sv:12``     Staging of stream 2 written half a cycle early; nothing reads it
                                within 32 cycles of a write
   ``mac_engine.sv:285``        Port A enable without reset; the one read it can cause during
                                reset is never used
   ``mac_engine.sv:155``        The first row read one cycle late; results and counters stay the
                                same, and no frame length is specified to the cycle
   ===========================  =================================================================

3 Weaknesses
============

The clear sweep hits the end of the clear in one of its 25 steps; a
clear whose length moves by a dozen cycles keeps the check right but
would miss this mutant. The memory-test bound has the resolution of the
bench's polls, about 70 cycles. The exact ``HOST_SLOTS`` count takes
accumulator byte 3 as unmapped.
